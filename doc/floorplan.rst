Recife-SME floorplan
====================

Recife-SME is one flat block with six SRAM macros. Its floorplan follows the data: samples enter on
the west edge, pass the whitener and the corner-turn pair, run through the FFT delay macros along the
north and south edges, and leave as moments on the east edge after the power banks. The flow builds
this floorplan from its own hook scripts on OpenROAD-flow-scripts, and every script finds the
objects it places by master and instance name.

Outline
-------

The outline is fixed from RTL freeze on, and it stands in the flow settings as a fixed die and core:
a die of 1,756.80 by 1,254.96 µm at 1.400:1, and a core of 1,736.64 by 1,232.28 µm (1.409:1) on
whole sites and rows inside it, at 53.2% utilization. Utilization here is the standard-cell area of
the synthesized netlist plus the area of the six macros, over the core area. The RTL at freeze
synthesizes to 655,301 µm² of cells. The power grid below is sized for a core of 1,800 by 1,290 µm,
which covers it.

Before freeze the pre-floorplan hook (``flow/scripts/floorplan.tcl``) sized the core as a rectangle
1.4 times as wide as it is tall for 53% utilization. It computes the utilization from the netlist
that synthesis hands over, after the ABC buffers are stripped, since the flow removes them at the
floorplan anyway. It rounded the width up to whole 0.48 µm sites and the height to whole 3.78 µm
rows, and left 21 sites and 3 rows between core and die for the pins' routing. The hook still writes
its figures to ``2_floorplan_outline.txt`` in the flow's report folder, and the floorplan check reads
them back.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Count
     - Area (µm²)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 × 136.97
     - 4
     - 385,066.5
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 × 118.78
     - 2
     - 98,977.0
   * - total
     -
     - 6
     - 484,043.5

With the planned 0.40 mm² of standard cells the core would have been about 1,530 by 1,090 µm.

Macros
------

The two-port strips lie along the north and south core edges, flush with the core corners, with
their pins facing the centre. The kit's macros have all signal pins on their south edge, so a north
strip is placed in R0 and a south strip in MX.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - ``fft_delay32``
     - north-west corner
     - R0
     - south
   * - ``fft_delay16``
     - south-west corner
     - MX
     - north
   * - ``psd_bank0``
     - north-east corner
     - R0
     - south
   * - ``psd_bank1``
     - south-east corner
     - MX
     - north
   * - ``ct_bank0``
     - middle of the band, west end, upper
     - R0
     - south
   * - ``ct_bank1``
     - middle of the band, west end, lower
     - MX
     - north

The corner-turn banks face each other across a channel of 18 rows (68.04 µm), centred on the
core's horizontal midline. Their west edges are 150 µm from the core's west edge. That strip holds
the sample port and the whitener: about 4,900 cells or 61,000 µm², which need about 122,000 µm² at
the placement density of 0.5, or 150 µm across the band. Both banks' pins open onto the channel, so
the corner-turn control, its address and ready registers and both banks' read registers lie within
one channel's height of every pin they serve. Inside its two 5 µm keep-outs the channel keeps 15
placeable rows. A channel of 14 rows routed in one run and overflowed by one track at three places
in another (24 horizontal routes for 23 tracks), so it was widened by four rows. The whitener and
the window are placed where the placer puts them, which
is north and east of the pair rather than strictly west and east of it. The first full
pass placed the pair back to back with the pins facing away from each other. Its read counter then
drove both banks' address registers, 241 µm apart, and sign-off found 1.135 ns of setup missing on
those paths (Recife-SME design review, A2).

The gap between the north strips is what remains of the core width after two strips, 331 µm.

Every macro is placed FIRM on the manufacturing grid by ``flow/scripts/macros.tcl``, which runs as
the flow's macro placement step, so the automatic macro placer finds nothing left to place.

Keep-outs
---------

A hard placement blockage surrounds every macro: 10 µm on its short sides and 5 µm along its long
sides, clipped at the core edge. The 5 µm along the pin edge keeps the pin access free while the
read registers still sit at the pins. The channels between the two north strips and between the two south strips carry
soft blockages: global placement leaves them empty for the routes into the band, and detailed
placement may still put a cell there.

Registers at the pins
---------------------

Every flip-flop that an SRAM output drives directly is a read register, and it must sit at its pin.
The read budget of the design review's R7 was taken at a 28 fF load on the macro output. A read
register within 50 µm of its pin puts its D pin and at most 9 fF of wire on that output, so the
read path keeps its budget without a buffer. ``flow/scripts/anchors.tcl`` runs before global
placement. It puts each read register on the free site nearest its pin, in the first rows outside
the pin-edge keep-out, and the corner-turn control registers (``bank_address``, ``bank_ready``,
``read_count``, ``reading``, ``read_bank`` and ``full``) in the channel at the banks' address pins.
These registers stay fixed while global and detailed placement put the rest around them, and
``flow/scripts/release.tcl`` frees them after detailed placement, so that the later repairs may
resize them. ``make check-floorplan`` fails if any read register lies farther than 50 µm from its
pin.

Pins
----

``flow/scripts/pins.tcl`` places every port on the die edge in bus order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch (µm)
   * - west, centred
     - ``s_valid``, ``s_ready``, ``s_last``, ``s_window``, ``s_data``
     - Metal3
     - 1.68
   * - east, centred
     - ``m_valid``, ``m_ready``, ``m_data``
     - Metal3
     - 1.68
   * - north, between the strips
     - APB, ``apb_presetn``, ``apb_pclk``, ``clk`` (at the die's centre line), ``rst_n``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2 and Metal4, alternating
     - 0.96

The north group has 103 ports over 98 µm. Alternating the two vertical layers keeps each layer's
pins 1.92 µm apart. The script stops the flow if the north group would leave the gap.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps across the core, and TopMetal1 straps up and
down. The TopMetal1 straps are the block's supply pins. TopMetal2 stays with the chip. Each SRAM gets
its own Metal5 straps across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), tied up to
the TopMetal1 straps, and ``VDDARRAY!`` joins ``VDD``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (µm)
     - Pitch per net (µm)
   * - Metal1
     - rails on the row edges
     - 0.44
     - 7.56
   * - Metal5
     - core straps, along the middle of a row
     - 2.2
     - 75.6
   * - Metal5
     - SRAM straps
     - 2.2
     - 25.2
   * - TopMetal1
     - straps and supply pins
     - 4.0
     - about 50 (50.11 on the frozen core)

The Metal5 core straps run along the middle of a row. Over a rail they would block that rail's via
stack to TopMetal1, and the rails under each strap would float.

``flow/scripts/pdn.tcl`` spreads the TopMetal1 straps over the core's width, with a VDD strap at the
west end and a VSS strap at the east end, so that the pitch comes out near 50 µm. A rail beyond the
last strap of its net is fed from one side only, and these ends are where the drop peaks. With a
fixed pitch of 100.8 µm, rail ends up to 75 µm beyond the last strap dropped 30.8 mV on VDD and
36.4 mV on VSS (run ``place_rtl_1``, run record "Placement of the RTL").

Sizing
~~~~~~

The budget is 3% of the 1.2 V supply, 36 mV on each rail. Half of it, 18 mV, is given to the block's
own grid, and the other half to the chip's TopMetal2 straps and bumps, because the two drops add.
The placed design draws 140 to 162 mW at the typical corner with an input activity of 0.5
(``report_power``, ideal clocks, a figure from an earlier run, not repeated on the clean run). The
drop is worked out for 200 mA (240 mW), which leaves room for the clock tree and repair, and with a
local current density of three times the average. The chip's TopMetal2 straps are assumed to cross
the TopMetal1 pins every 100.8 µm.

Resistances are the kit's: 0.135 Ω/□ on Metal1, 0.103 Ω/□ on Metal2 to Metal5, 0.021 Ω/□ on
TopMetal1, 20 Ω for each cut of Via1 to Via4 and 4 Ω for each TopVia1 cut.

* A core of about 1,800 by 1,290 µm has 170 VDD rails of 1,800 µm, 306,000 µm in all, so each µm of
  rail carries at most 200 mA / 306,000 µm × 3 = 2.0 µA.
* A rail is fed at every strap of its net, 50.4 µm apart. Its drop is i R L² / 8 with
  R = 0.135 / 0.44 = 0.31 Ω/µm, which gives 2.0 µA/µm × 0.31 Ω/µm × (50.4 µm)² / 8 = 0.20 mV. A rail
  end of up to 29 µm fed from one side drops i R L² / 2 = 0.26 mV.
* Each rail crossing feeds 50.4 µm of rail, 0.1 mA. Its via stack has 10 cuts on each of Via1 to
  Via4 (2.0 Ω a level) and 4 TopVia1 cuts (1.0 Ω), 9.0 Ω in all, which drops 0.9 mV.
* A TopMetal1 strap carries the current of 50.4 µm of core width, about 5.6 mA over 1,290 µm, fed
  every 100.8 µm. With 0.021 / 4.0 = 0.0053 Ω/µm its drop is 4.4 µA/µm × 0.0053 Ω/µm ×
  (100.8 µm)² / 8 = 0.03 mV.

By hand the block's own drop is about 1.2 mV. ``analyze_power_grid`` on the placed design, with the
kit's resistances, an input activity of 0.5 and every TopMetal1 shape as a source, reads a worst
drop of 7.4 mV on VDD and 8.1 mV on VSS (0.61% and 0.67%), with an average of 0.15 mV (run
``place_rtl_3``, run record "Placement of the RTL"). The worst points are local clusters of busy
cells, which the three-fold margin above does not cover, and they stay inside the 18 mV share. The
width of the TopMetal1 straps is set by the TopVia2 arrays that the chip drops onto the pins, not by
the drop.

The kit's DC limits (``DCCURRENTDENSITY`` in the technology LEF) are 1 mA/µm on Metal1, 2 mA/µm on
Metal2 to Metal5, 15 mA/µm on TopMetal1, 0.4 mA for each Via1 to Via4 cut and 1.4 mA for each
TopVia1 cut. The largest currents in the grid are well inside them:

.. list-table::
   :header-rows: 1

   * - Element
     - Current
     - Limit
   * - Metal1 rail next to a crossing
     - 0.05 mA
     - 0.44 mA (0.44 µm)
   * - Via1 cut in a rail stack
     - 0.01 mA
     - 0.4 mA
   * - TopMetal1 strap next to a feed
     - 0.22 mA
     - 60 mA (4.0 µm)
   * - Metal5 SRAM strap
     - 0.4 mA
     - 4.4 mA (2.2 µm)

The six SRAMs draw 7.6 to 13.4 mW together in the same estimate (a figure from an earlier run, not
repeated on the clean run), under 2 mA each, which each macro's five Metal5 straps for a net share.

The sign-off IR check feeds each net only where the chip's TopMetal2 straps will cross its TopMetal1
pins. Those straps are taken to run across the block every 100.8 µm for each net, VDD and VSS
interleaved 50.4 µm apart, with the first VDD strap 25.2 µm above the core's bottom edge. ``make
power-sources`` reads the pins from the floorplan database and writes one feed point at each
crossing into the sign-off configuration, between its marker comments. Run it again whenever the
outline or the grid changes.

Scan
----

Every flip-flop becomes a scan flip-flop (``scan_replace``) right after the floorplan, before the
grid exists, and every scan enable goes to ``scan_en``. After global placement,
``flow/scripts/stitch.tcl`` builds eight chains and rewires the RTL's ``scan_in`` and ``scan_out``
ports, which the RTL leaves tied low, through one buffer each.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Order
   * - 0 to 6
     - ``clk``
     - the core's flops cut into seven slices of equal count by x, each slice a loop down its west
       half and up its east half
   * - 7
     - ``apb_pclk``
     - the APB flops in one such loop

A synchronizer's first stage is followed in its chain by its own second stage, so its output feeds
nothing else, and no chain ends on a first stage. The script finds first stages by their name
(``first_stage``) and the clock of each flop by tracing its clock pin back to a port.

Tie cells
---------

The floorplan step gives every tied pin a tie cell of its own: the reset pins of the flip-flops
that the RTL leaves without a reset, and the unused SRAM pins. Once global placement has put the
loads down, ``flow/scripts/ties.tcl`` (sourced at the end of the stitch hook) groups the loads of
each tie cell type from west to east on a 30 µm grid, up to eight pins a group, keeps the tie cell
nearest each group's centre, moves it there and deletes the rest. Every load stays within 30 µm
of its tie cell, so a shared tie net stays near the block's mean placed net (29 µm of
half-perimeter). Eight is Liberty's fanout limit; the timer does not check fanout on tie cell
outputs, so the script holds the limit itself and stops on any tie net it cannot account for.

Clock tree
----------

Before the tree is built, ``flow/scripts/clock_roots.tcl`` moves the three unit gates of
``u_clock_control`` to the centre of the registers that ``clk`` reaches and roots the free-running
registers there on an ``sg13g2_buf_2`` (``clkfree_root``). It then lists every clock net for
``clock_tree_synthesis``: the ports, the gate outputs and the free-running root's output. The tree
builder skips a net whose driver is one of its own buffers, which is why that root is a 2x buffer,
and it does not balance listed nets against each other. The tree has 4x leaves on at most 8 sinks
(Liberty's fanout limit binds the tree too), 8x buffers every 200 µm above them, 16x roots and no
dummy loads. Its buffers are placed where the tree wants them and legalized afterwards, because
steering them round the SRAMs sent one branch on a 650 µm detour. The tree builder also moves each
gate and the free-running root to the centre of the bounding box of its sinks. The plan gives the
structure, the reason the move is kept and the budgets (Clock tree and gating).

After the tree, ``flow/scripts/post_cts.tcl`` reads the constraints again with the tree built, so
that the port budgets count from the mean clock arrival, and repairs setup and then hold at the slow
and fast corners together. From here on the flow reads ``flow/sdc/recife_sme_flow.sdc``. It is the
functional constraint set with ``scan_en`` left free, so that hold repair also covers the shift
paths from each scan flop to the next one's scan input. The functional set holds ``scan_en`` at 0,
which disables those arcs, and the shift set is not used for repair. Sign-off applies each mode's
own case analysis. Because ``scan_en`` was constant through placement, the hook buffers it first.

The kit's clock gates (``sg13g2_slgcp_1``) have drive strength 1, and a 16x root on the gate
output gave 0.26 ns of slew at the slow corner. The hook therefore gives every gate a single
``sg13g2_buf_8`` beside it, the free-running root the same, and each clock port too, since the
port's 4x driver took the two 16x root buffers to 0.215 ns. It hangs the SRAM clocks on their taps
(below) and removes the buffers of the macro subtrees that are left without loads. It then balances
the core clock's branches against the latest one by ``sg13g2_buf_4`` buffers between each root and
its 8x buffer, until each branch's mean arrival at the slow corner is within half a buffer's delay
(about 0.06 ns) of the latest, and trims what is left by sizing each branch's 8x buffer as a 4x,
8x or 16x buffer, choosing the sizes that leave the least spread.
The budgets are in the plan (Clock tree).

The read path of an SRAM needs the macro clocked at least 0.2 ns before its read registers at every
corner, and the fast corner keeps about half of the slow corner's lead. The tree builder
balances a macro's clock pin with the flops, so the hook takes each macro clock pin off its leaf and
gives it a branch of its own: an ``sg13g2_buf_4`` beside the pin, with an ``sg13g2_buf_8`` halfway
when the tap is more than 300 µm away. The tap is the lowest net above the read registers whose
arrival leaves a lead of 0.65 ns at the slow corner (the plan's 0.6 ns and 50 ps for routing),
and the hook moves one level up while the built branch leads by less.

``make clock-report`` measures insertion delay and skew for each clock and each gated branch, and the lead of every macro, at the slow and the fast corner in separate
sessions, and ``make clock-lead`` does the same on the signed-off layout with sign-off's
parasitics. Both also print the spread between the branch means of ``clk``, over its three gated
branches and the free-running one, as ``CHECK branch_balance``. The free-running branch includes
any buffers between the ``clk`` port and its registers, and the branches of ``apb_pclk`` are left
out. Each exits nonzero if any macro leads by less than the plan's 0.6 ns at the slow corner or
0.2 ns at the fast one, or if the spread is over the plan's 0.08 ns at the corner it times. ``make clock-balance-fault`` runs the
balance check on a copy of the signed-off layout with every tree buffer swapped for
``sg13g2_buf_1``, and fails unless the check fails.

Routing layers
--------------

Signals use Metal1 to Metal5. Global routing holds back 45% of Metal2, 35% of Metal3 and 10% of
Metal4 and Metal5. Metal2 carries every cell's pin escapes, and Metal1 to Metal4 stop at the SRAMs,
so Metal5 is the only layer that crosses them from west to east. The run-time platform sets tracks
every 0.48 µm across and 0.42 µm up on Metal1 to Metal5, which matches the site and the row.

Global routing is followed by one more round of setup and hold repair with global-route
parasitics, and by antenna repair with diodes. Detailed routing repairs antennas again where it
must. After routing, the rows are filled with plain ``sg13g2_fill`` cells. Decap cells are left out,
because they can break the kit's Metal1 spacing rule (M1.b) next to routed wires.

The extracted wires can still take timing below what the global-route estimate showed.
``make eco`` repairs the routed database in a flow variant of its own (``ECO_VARIANT``, by default
``final``), which the sign-off configuration reads. It extracts the layout as sign-off does, with
the kit's OpenRCX rules and sign-off's cut resistances, and times the slow and fast corners with the
capacitance scaled by 1.12 and 0.88. If any setup, hold, slew, capacitance or fanout check misses,
it repairs slew and capacitance, setup with a margin of 0.25 ns where setup misses, and hold with
a margin of 0.05 ns where hold misses, then slew once more, since the delay cells that hold repair
puts at SRAM inputs have slow edges. Setup repair with its margin on a layout that already meets
setup stopped once on a net it could not rebuild from the global routes (RSZ-0074), so each repair
runs only for what misses. A long net into an SRAM input stayed over the macro's slew limit once
(0.611 ns against 0.595 ns on ``ct_bank1`` ``A_DIN[20]``, driven by a 1x scan flip-flop 180 µm
away) when repair could not buffer it from the global routes, so any SRAM input still over its
limit after that repair gets a 4x buffer of its own beside the pin. It clears
the wires of every net
on a new, resized or moved cell, routes those nets again with antenna repair and fill, and extracts
again. It stops when nothing misses, when a round gains nothing on the one before, or after three
rounds. Repair only resizes cells and adds buffers, because removing a buffer or swapping pins would
change a net under cells that keep their place. ``make signoff`` runs it after the flow.

The same stage balances the core clock's branches on its extraction. The routed clock nets beat the
placement estimate by different amounts in different branches, so branches balanced at the tree
stage drifted 0.13 to 0.18 ns apart once routed. When the branch means lie more than 0.06 ns apart
(three quarters of the plan's 0.08 ns), the stage tries, for each branch, its root's load as a 4x,
8x or 16x buffer, each with and without one more 4x buffer after the root, measures each trial on
the extracted timing, keeps the combination that leaves the least spread, and reroutes those nets
in the same round. A size that drives the root net's pins over 0.18 ns at the slow corner is no
option (the constraints allow 0.20 ns on clock paths), and a root load over that counts as
unbalanced. A round that leaves the spread over 0.06 ns, or a root load over 0.18 ns, counts as not
clean. The target was 0.04 ns until release 1.3: on its layout each trim landed up to 0.013 ns from
its expected spread, and two rounds aimed at 0.04 ns from 0.058 ns ended at 0.056 ns with a 4x
buffer added on every branch and 0.085 ns less setup slack (run record "Release 1.3").

It also measures each SRAM's lead over its read registers. On the clean run of f9aa3ef routing
left ``ct_bank0``'s ``A_CLK`` 0.599 ns ahead at the slow corner, 1 ps under the plan's 0.6 ns,
against 0.693 ns at the tree stage. When a lead is under 0.62 ns, the stage tries every size
(4x, 8x, 16x) of the buffers on that macro's own clock branch and keeps the sizes that give the
most lead; there, an 8x buffer at the pin and a 16x repeater gave 0.667 ns once routed again.

A register can also hang on a long trunk net of the tree, far from the trunk's driver, where its clock
pin can pass sign-off's 150 ps limit at the typical corner. The stage moves each register clock pin
over 0.18 ns at the slow corner to the nearest leaf net of its own branch that drives fewer than eight
pins, and sizes up by one step, to 16x at most, each tree buffer whose pins pass 0.18 ns. A round that
leaves either counts as not clean. In the release 1.3.1 run two FFT registers on a level-6 net of the
FFT tree read 0.246 and 0.227 ns in the stage's first extraction. They moved to leaf nets 177 and
167 µm away, the trunk's driver became 16x, and none was over in the second extraction (run record
"Sample port repair"). A 4x buffer beside each register, tried first, left the trunk as long as
before, and its far pins then read up to 324 ps at the slow corner.

Spare cells
-----------

The base layout carries 63 groups of spare cells and the tie cells of the ``REVISION`` field, so that
a later change that needs a few gates, a flip-flop or a new release number can be made in the metal
layers alone. ``flow/scripts/spares.tcl`` places the groups before global placement, right after the
read registers are anchored (it sources ``flow/scripts/anchors.tcl`` first), so that the groups take
the free sites around those registers.

Grid
~~~~

The groups stand on a grid of 9 columns by 7 rows over the core. Each group is centred on the middle
of its grid cell of 192.96 by 176.04 µm, so a point of the rows lies at most half a cell's diagonal,
131 µm, from a grid point. That leaves 19 µm under the 150 µm limit for the groups that the macros
push aside. A grid point that falls on a macro or inside its hard keep-out moves to the nearest spot
where the whole group fits on free sites. Sixteen groups move this way, by 50 to 63 µm. Those of the
first and last grid rows in columns 0 to 2 and 6 to 8 go to the band's outer rows, and those of
columns 3 and 5 go into the strip channels, where the groups of column 4 already stand. Each strip
channel therefore holds three groups, about 1% of its area. Two groups (columns 1 and 2 of the middle
grid row) lie in the corner-turn channel.

The distance is counted in a straight line to the centre of a group's bounding box, which is
stricter than the distance to its nearest cell. No point is farther than 150 µm, so no group is added
off the grid. The middle of the corner-turn channel, (384, 616) µm, lies 85 µm from the group of
column 1.

Mix
~~~

Every group holds the same cells, packed from the west into two abutting rows 21.12 µm wide, with the
flip-flop first.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Name
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - ``nand2_0``, ``nand2_1``
     - two-input gates, and with an inverter AND and OR
   * - ``sg13g2_nor2_1``
     - 2
     - ``nor2_0``, ``nor2_1``
     - two-input gates of the other polarity
   * - ``sg13g2_inv_1``
     - 2
     - ``inv_0``, ``inv_1``
     - inversion, and a NAND or NOR turned into AND or OR
   * - ``sg13g2_a21oi_1``
     - 1
     - ``a21oi_0``
     - an AND-OR in one cell, for a gated or qualified term
   * - ``sg13g2_mux2_1``
     - 1
     - ``mux2_0``
     - a select or a hold
   * - ``sg13g2_buf_2``
     - 1
     - ``buf_0``
     - splitting a load or repairing a slow net
   * - ``sg13g2_dfrbp_1``
     - 1
     - ``flop_0``
     - a new register with reset
   * - ``sg13g2_tielo``
     - 3
     - ``tie_0`` to ``tie_2``
     - hold the 20 inputs low, eight to a cell (Liberty's fanout limit)

An instance is named ``spare_<column>_<row>_<name>`` (for example ``spare_4_3_mux2_0``), and a tie
net ``spare_<column>_<row>_low_<index>``. Column 0 is the west column and row 0 the south row.
Every input of a group hangs on one of its own tie cells, and every output is left open. The cells
are FIRM (FIXED in DEF) and dont_touch, and so are their tie nets, so that repair never buffers
them. The flip-flop is a plain ``sg13g2_dfrbp_1`` without scan pins, so ``flow/scripts/stitch.tcl``
never takes it into a chain. The tie sharing (``flow/scripts/ties.tcl``) and the post-tree hook's
removal of unloaded buffers pass over dont_touch cells, and ``repair_design``, ``repair_timing``
and power recovery leave them alone.

On the placed database of the release 1.3 flow (``3_5_place_dp.odb``, ``make place`` at four
threads), the groups hold 630 spare cells and 189 tie cells, 1.09% of the 57,547 placed standard
cells with the ties left out, and about 9,500 µm² of cell area. No row point lies farther than
130.9 µm from a group centre.

Note that ``global_connect`` passes over dont_touch cells (ODB-0383), so the hook connects the
supplies before it marks the groups dont_touch.

Spare flip-flop clock
~~~~~~~~~~~~~~~~~~~~~

A spare flip-flop's clock pin is tied low by its group's tie cell, together with its data and reset
inputs, so it is held in reset and is no clock sink. It therefore draws no clock power, adds no
unbalanced sink to a branch, and cannot stop the tree builder, which refuses a dont_touch sink
(ODB-0370). OpenSTA lists the 63 clock pins as unclocked register pins. ``make flow-ci`` lets that
warning through only when every pin that it lists is such a spare flip-flop's clock pin on a tie cell.

A change that uses the flip-flop moves its clock pin by metal onto the nearest leaf net of the branch
that the new logic belongs to, and its own sign-off then times that branch with the extra sink. A
leaf buffer drives at most eight sinks (Liberty's fanout limit), so the change takes a leaf that has
room. On release 1.2's final layout, 444 of the 811 leaf buffers had fewer than eight sinks, and from
each spare group's centre of this grid the nearest of them was 26 µm away at the median and 103 µm
at most. The free-running branch of ``clk`` has few leaves, and there the nearest leaf with room was
199 µm away at the median and 536 µm at most, so a change on that branch may need a long route. The
figures for release 1.3 follow from its own tree, which was not built when this was written.

Revision ties
~~~~~~~~~~~~~

Each bit of ``REVISION.RELEASE`` has a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` under
``u_apb_regs.u_revision`` (``bit_cell[N].tie_high`` and ``bit_cell[N].tie_low``), and the bit reads
the one that the RTL wires (Recife-SME interface, Release number). Synthesis keeps all 16 cells.
``flow/scripts/revision_keep.tcl`` marks them dont_touch in the synthesized database, because the
floorplan step's dead-logic removal and its tie fanout repair would otherwise delete the unused cell
of each pair and replace the wired one with a new cell.

After global placement, ``flow/scripts/revision_place.tcl`` puts each pair side by side on the free
sites nearest the gate that reads the bit, fixes it, connects its supplies and marks its nets
dont_touch, and then sources ``flow/scripts/stitch.tcl``. The nets are protected only then, because
the floorplan step's buffer removal keeps the synthesis buffer after a dont_touch tie net. The wired
cell drives that one gate input and the other cell's output is open. On the placed database the eight pairs abut, each load lies within 6.7 µm of its tie cell,
and the wiring reads 0x13.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change runs on the routed database as the ECO scripts do (Recife-SME late changes,
Writing the ECO script). For each spare cell that you use, lift dont_touch from the cell and from
its tie net first, since OpenROAD refuses to reconnect a dont_touch cell (ODB-0369). Disconnect its
inputs from the tie net and connect them and its output to the logic, and leave the other cells of
the group tied. For a spare flip-flop, connect its clock pin to the leaf net as above and its reset
pin to the reset of that domain. To change a revision bit, move the load pin from the wired cell's
net onto a new net on the other cell's output. Then destroy the wires of every net whose pins
changed, route incrementally, and set dont_touch again on what you left unused. No cell moves, so
the base layers stay as they are.

Check
~~~~~

``make spare-check`` runs ``scripts/spare_check.tcl`` on the final layout and prints one line a
check. It exits nonzero on any miss, or when it cannot read the database.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``groups``
     - all 63 groups of the 9 by 7 grid are present, and no spare cell is misnamed
   * - ``mix``
     - every group holds exactly the cells of the mix above
   * - ``share``
     - the spare cells, ties left out, are 0.8% to 1.5% of the placed standard cells
   * - ``fixed``
     - every spare and group tie cell is FIRM or LOCKED and dont_touch
   * - ``inputs_tied``, ``outputs_open``, ``group_ties``
     - every input is on a tie cell of its own group, no output has a load, and no tie cell holds more
       than eight pins or a pin outside its group
   * - ``off_chains``
     - one spare flip-flop a group, none with scan pins
   * - ``distance``
     - no point of the rows outside the macros and hard keep-outs, sampled every 5 µm along each row,
       lies farther than 150 µm from a group centre
   * - ``revision_pairs``
     - each bit's two cells are fixed, dont_touch, in one row and at most four sites apart
   * - ``revision_wiring``
     - exactly one cell of each pair drives exactly one load, within 50 µm, and the other is open

``make spare-check-fault`` makes two damaged copies of the database with
``tests/cases/spare_fault.tcl``. One lacks the group at column 4, row 3, and the check must fail
``groups`` on it. The other lacks the unused tie cell of revision bit 3, as the floorplan step left
the field before its cells were protected, and the check must fail ``revision_pairs``. On the placed
database the first copy also failed ``distance`` (176.5 µm).

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database. It prints one
line for each check and exits nonzero on any miss, or when it cannot read its inputs:

* utilization within one point of 53%, the core matching the floorplan record, and the die's aspect
  ratio within 0.005 of 1.4;
* each macro in its corner and orientation, and the corner-turn pair facing its channel;
* every read register within 50 µm of its macro pin;
* a hard blockage around every macro, soft blockages in both strip channels, and no cell inside a
  hard blockage;
* every port on its edge, and the north group inside the gap;
* eight chains from ``scan_in`` to ``scan_out``, seven on ``clk`` and one on ``apb_pclk``, every
  scan flop on exactly one, none ending on a first stage;
* signal layers up to Metal5, supply wires up to TopMetal1 with the supply pins on TopMetal1, and
  nothing on TopMetal2;
* ``check_power_grid`` clean on ``VDD`` and ``VSS``.

``make flow-ci`` runs the flow through global placement and then ``flow/scripts/ci_checks.tcl``,
which fails on a name in the SDC that matches nothing, an unconstrained endpoint or input, a macro
outside the die, overlapping another or off the grid, and a supply pin on no supply net.
``make flow-ci-faults`` damages a copy of the database or the SDC in each of these ways, and
``make check-floorplan-faults`` turns a macro, moves a port, breaks a chain, drops a keep-out and moves a read register in a
copy of the placed database. Both fail unless every fault is caught; the cases are in
``tests/cases``.
