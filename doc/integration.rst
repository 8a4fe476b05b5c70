Recife-SME integration notes
============================

Recife-SME is one flat hard block, 1.4 times as wide as it is tall, with six SRAM macros inside. It
takes range gates on a sample stream at its west edge, returns moments at its east edge, and is
configured over APB3 at its north edge. You place it as a macro, feed its TopMetal1 supply pins from
your TopMetal2 straps, drive its two clocks and two resets, and time its ports with the hand-off
views of release 1.3 (Hand-off views). The ports and registers are specified in the interface
document, and the floorplan, grid, clock tree and spare cells in the floorplan document.

These notes describe release 1.3, which has release 1.2's function on a new base layout in every
layer. The layout carries 63 groups of spare cells and a ``REVISION`` register whose value is set in
metal, so that a later change can be made in the metal layers alone. It is closed at 150 MHz
(6.667 ns), and the same layout is also signed off at 135 MHz (7.407 ns), so one block serves a chip
of either grade. You choose the grade by the clock that you drive and the constraints view that you
time with (Clocks). On main, ``make signoff`` builds the layout and then runs the sign-off of both
grades side by side. Release 1.2 is still built from its commit (``git checkout 00cd8a8``, then
``make signoff``).

Every figure of release 1.3 below comes from the release 1.3 working-build run (run record Release
1.3), called the release 1.3 run here. It is the first run of the release 1.3 base, made in the
working tree, and no run from a fresh clone has been made yet. In that run the sign-off passed at
both grades on the one final database, with 29 checks passed in each. After its sign-off, the 150 MHz line ran the
project's own checks. ``make scan-shift``, ``make clock-lead``, ``make rc-correlation`` and the
four-state reset check (``make xcheck``) passed. ``make clock-slew`` failed at the slow corner
(Clocks), and ``make own-checks`` stopped there, so ``make tm2-spacing``, ``make current-density`` and
``make spare-check`` were run one by one on the same layout afterwards, and passed. ``make idle-power``
was run again at the 150 MHz period after the line's own run had taken the testbench's default of
7.407 ns. ``make stage-margins`` failed on release 1.1's synthesis margin, and passed with the margins
derived from this run, a flow setting that does not reach the block's ports. The hand-off views and
their checks ended after these notes were written: ``make views-check`` passed 55 of 55 checks, the
135 MHz functional constraints view included, and ``make pin-table-check`` found the abstract's 208
pins and 276 shapes equal to release 1.2's, in the same order. The figures of the views are not copied
into these notes yet, so the tables below give no figure from the release 1.3 views. Figures of release
1.2 are given only beside those of release 1.3, for comparison, and are labelled as release 1.2's.
Where the release 1.3 run did not measure a figure, these notes say so. Figures marked *estimate*
rest on the typical corner alone or on the SRAMs' abstract views. Targets come from the
specification and are final.

Changes from release 1.2
------------------------

The function is release 1.2's. At the ports and registers, release 1.3 adds one register and a
faster grade, and its new layout moves the clock insertion delays and the port timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - core clock ``clk``
     - 135 MHz (7.407 ns)
     - 150 MHz (6.667 ns) or 135 MHz (7.407 ns), on the one layout
   * - functional constraints view
     - ``recife_sme_func.sdc`` at 7.407 ns
     - ``recife_sme_func.sdc`` at 6.667 ns and ``recife_sme_func_135.sdc`` at 7.407 ns
   * - ``REVISION`` at 0x050
     - none, a read returns 0 with ``apb_pslverr`` high
     - reads 0x13 in ``RELEASE`` [7:0], set in metal
   * - ``ID``
     - 0x534D4501
     - 0x534D4501, unchanged
   * - layout
     - release 1.1's layout with one functional ECO
     - a new layout in every layer, with 63 spare-cell groups and 16 revision tie cells
   * - standard cells
     - 58,164
     - 59,836, spare cells included
   * - scan chains 0 to 7
     - 669, 670, 669, 671, 670, 670, 670 and 282 flip-flops
     - 669, 669, 669, 672, 671, 669, 670 and 282 flip-flops
   * - scan flip-flops in all
     - 4,971
     - 4,971
   * - mean arrival of ``clk`` at its registers, slow corner
     - 2.111 ns
     - 2.234 ns
   * - insertion delay of ``clk`` in the timing model, slow corner, at most
     - 2.351 ns
     - not measured

Software tells release 1.3 from earlier releases by ``REVISION`` (Identification). ``ID`` is
unchanged, and releases 1.0 to 1.2 answer a read of 0x050 with 0 and ``apb_pslverr`` high, so
software that reads ``REVISION`` on an older block must accept that error.

The ports, the pins and their order, the outline and the supply pins are meant to be release
1.2's, and ``make pin-table-check`` compares the abstract with release 1.2's shape for shape
(Checking the views). It had not run in the release 1.3 run, so the pins of release 1.3 are not yet
checked against release 1.2's. The port budgets in nanoseconds, the modes, the resets, the corners and the OCV
derates are those of release 1.2.

The clock tree and the placement are new, so the clock arrivals and every arc of the timing models
have moved (Clocks, Port timing). A chip tree balanced to release 1.2's model must be balanced
again. Note that the name ``recife_sme_func.sdc`` now stands for the 150 MHz grade, so a 135 MHz
chip that timed with release 1.2's view must take ``recife_sme_func_135.sdc`` instead. Scan patterns
must be generated again on the release 1.3 netlist, because the chains were stitched again on the
new placement.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,756.80 × 1,254.96 µm, 1.400:1, origin at the lower left corner
   * - core, inside the die
     - 1,736.64 × 1,232.28 µm (1.409:1), 10.08 µm in from the west and east edges, 11.34 µm in
       from the south and north edges
   * - cells
     - 59,836 standard cells with 830,689 µm² of cell area (goal 870,000 µm²), and six SRAM
       macros. The number of fill cells was not measured.

The pin positions below are those of release 1.2's abstract. Release 1.3 is built to keep them,
but ``make pin-table-check`` had not compared its abstract with them in the release 1.3 run. Every signal pin sits on the die edge. The south edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch (µm)
   * - west, y = 597.24 to 657.72 µm, centred
     - 37: ``s_valid``, ``s_ready``, ``s_last``, ``s_window``, ``s_data``
     - Metal3
     - 1.68
   * - east, y = 572.88 to 682.08 µm, centred
     - 66: ``m_valid``, ``m_ready``, ``m_data``
     - Metal3
     - 1.68
   * - north, x = 798.72 to 896.64 µm, between the two north SRAM strips
     - 103: APB, ``apb_pclk``, ``apb_presetn``, ``clk`` (on Metal4, at x = 878.40 µm),
       ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2 and Metal4, alternating
     - 0.96

The block expects each input to be driven like ``sg13g2_buf_4`` and each output to carry 20 fF.

Power
-----

In release 1.2's abstract, which release 1.3 is built to keep, the supply pins are the block's
TopMetal1 straps: 35 for ``VDD`` and 35 for ``VSS``, each 4.0 µm
wide, running north to south from y = 11.12 µm to y = 1,243.84 µm. The seven ``VSS`` straps from
x = 736.675 µm to x = 1,041.335 µm reach a little further, from y = 10.71 µm to y = 1,244.25 µm. The
straps alternate, so each net has a strap every 50.11 µm and the two nets are 25.055 µm apart. The
first ``VDD`` strap is centred at x = 12.08 µm and the first ``VSS`` strap at x = 37.135 µm. The SRAM
array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block. The block draws nothing on
TopMetal2. ``make pin-table-check`` compares these pins too, and had not run
in the release 1.3 run.

Your TopMetal2 straps must run east to west across the block and drop TopVia2 arrays onto every
TopMetal1 pin they cross. The block's IR-drop figure assumes one strap for each net every 100.8 µm,
with ``VDD`` and ``VSS`` straps interleaved 50.4 µm apart and the first ``VDD`` strap centred 25.2 µm
above the core's bottom edge (y = 36.54 µm). The first ``VSS`` strap is then at y = 86.94 µm, and the
last straps at y = 1,145.34 µm (``VDD``) and y = 1,195.74 µm (``VSS``). Sign-off feeds the grid only at
those crossings, 12 straps by 35 pins, so 420 points for each net. The points stand in the ``[power]``
section of the sign-off configuration. If your straps lie elsewhere or further apart, the block's drop
must be worked out again (``make power-sources`` writes the points from the database).

Your straps must also keep the kit's TM2.bR rule: TopMetal2 lines at least 5 µm apart where one of
them is wider than 5 µm and they run side by side for over 50 µm. At the 50.4 µm interleave above, a
strap may be up to 45.4 µm wide. ``scripts/tm2_spacing.py`` measures the rule on a GDS.

The limit is 3% static drop on each rail, 36 mV at 1.2 V. Because the drops of the block and the
chip add, the block keeps its own within 1.5% (18 mV) and leaves the other 1.5% to your TopMetal2
straps and bumps.

The drop and the current density are worked out from the power at the typical corner, with each SRAM
as its abstract view, so they are estimates. The power figures are at the typical corner alone. Each
grade's sign-off runs the workload at its own clock period, so the power, and with it the drop,
differs between the grades on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz grade
     - 135 MHz grade
     - Measured by
   * - static IR drop, ``VDD``
     - 0.036% (0.427 mV), *estimate*
     - 0.032% (0.384 mV), *estimate*
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.058% (0.691 mV), *estimate*
     - 0.052% (0.622 mV), *estimate*
     - sign-off ``ir``
   * - block power over the workload run
     - 55.77 mW (goal 65.5 mW), *estimate*
     - 50.23 mW (goal 59.0 mW), *estimate*
     - sign-off ``power``

``make idle-power`` ran on the final netlist of the release 1.3 run with sign-off's typical
parasitics and the workload at 6.667 ns.

.. list-table::
   :header-rows: 1

   * - Figure, workload at 6.667 ns
     - Value
   * - standard-cell power at full load
     - 77.48 mW, *estimate*
   * - standard-cell power when idle
     - 8.84 mW, 11.4% of full load (at most 15%), *estimate*
   * - block power at full load, SRAMs included
     - 108.51 mW, of which 31.03 mW in the SRAMs, *estimate*

The grid current density is 26.5% of the Metal1 limit at worst (``make current-density``, typical-corner
currents, *estimate*), and nothing is drawn on TopMetal2 (``make tm2-spacing``).

Clocks
------

``clk`` runs at 150 MHz (6.667 ns) in a chip of the 150 MHz grade and at 135 MHz (7.407 ns) in a chip
of the 135 MHz grade. ``apb_pclk`` runs at 50 MHz in both. The two clocks are asynchronous, and the
block synchronizes every signal that crosses between them, so you need no relation between them. In
scan shift both run at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Functional constraints view
     - Shift constraints view
     - Sign-off configuration
   * - 150 MHz
     - 6.667 ns
     - ``recife_sme_func.sdc``
     - ``recife_sme_shift.sdc``
     - ``signoff/recife_sme_150.toml``
   * - 135 MHz
     - 7.407 ns
     - ``recife_sme_func_135.sdc``
     - ``recife_sme_shift.sdc``
     - ``signoff/recife_sme.toml``

Both grades use the same layout and the same LEF, GDS, netlist, SPEF and Liberty views. The Liberty
models hold setup, hold and clock-to-output arcs, which do not depend on the clock period, so one set
serves both grades. Only the functional constraints view differs.

Each clock has a buffered tree inside the block, and each clock pin drives only its own
``sg13g2_buf_8`` placed beside the pin, which feeds the root of the tree. For ``clk`` the three unit
clock gates and the root of the free-running registers are placed near the centre of the registers
that they reach. Below them the tree has 16x roots, 8x levels every 200 µm and 4x leaves on up to
eight sinks, with no dummy loads or delay chains. The four branches are balanced once the tree is
built and again after routing, on the extracted parasitics. In the release 1.3 run their mean arrivals at the slow corner lie 0.035 ns
apart, against the plan's 0.08 ns (0.015 ns at the fast corner, ``make clock-lead``). The floorplan document
gives the tree in full (Recife-SME floorplan, Clock tree).

The SRAM clock pins are moved up the tree on purpose, so that each macro is clocked at least 0.6 ns
before its read registers at the slow corner and 0.2 ns at the fast one, and they set the smallest
insertion delay of ``clk``. In the release 1.3 run the leads are 0.629 to 0.826 ns at the slow corner and
0.253 to 0.323 ns at the fast one (``make clock-lead``).

The port budgets count from the mean clock arrival at the block's registers. The table gives the
insertion delay that the timing model carries (its clock tree path arcs, rising edge) and the spread
of clock arrival at the registers and clock gates on port paths, both from the clock pin with no
driving cell, and the mean arrival as sign-off measures it, with the constraints' ``sg13g2_buf_4``
at the clock pin. None of them has OCV derate. The last column is sign-off's skew of the port
registers against that mean, which may be at most 0.5 ns for ``clk`` and 0.6 ns for ``apb_pclk``.
The mean arrival and the skew are the same at both grades, since the clock period does not enter
them. The insertion delay, the spread at the port endpoints and the pin capacitance come from the timing
models and their check, which had not been made in the release 1.3 run, so they were not measured.
The mean arrival and the skew are sign-off's in the release 1.3 run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max (ns)
     - Port endpoints (ns)
     - Mean arrival (ns)
     - Pin capacitance (pF)
     - Port skew (ns)
   * - ``clk``
     - slow
     - not measured
     - not measured
     - 2.234
     - not measured
     - 0.217
   * - ``clk``
     - typical
     - not measured
     - not measured
     - 1.391
     - not measured
     - 0.133
   * - ``clk``
     - fast
     - not measured
     - not measured
     - 0.929
     - not measured
     - 0.077
   * - ``apb_pclk``
     - slow
     - not measured
     - not measured
     - 1.091
     - not measured
     - 0.016
   * - ``apb_pclk``
     - typical
     - not measured
     - not measured
     - 0.691
     - not measured
     - 0.008
   * - ``apb_pclk``
     - fast
     - not measured
     - not measured
     - 0.471
     - not measured
     - 0.006

Over all of its registers, ``clk`` spreads by 0.548 ns at the slow corner (sign-off).

Balance your tree to the block's clock pins with this insertion delay, so that the port budgets
below hold at your registers too. ``clk`` enters at the north edge at the die's centre line.
Because the tree is new, a chip tree balanced to release 1.2's model must be balanced again to release
1.3's. The mean arrival of ``clk`` at its registers moved from release 1.2's 2.111 ns to 2.234 ns at
the slow corner (sign-off, release 1.3 run), 0.12 ns later.

With the ``sg13g2_buf_4`` drive that the constraints assume, each clock pin sees up to 36.0 ps of
transition at the slow corner. Inside the block, five clock-path pins exceed the constraints' 0.20 ns
limit at the slow corner, by up to 22.4 ps: the inputs of two buffers of SRAM clock branches
(``clkmacro_1721787`` and ``clkmacro_1921789``, 222.4 ps), of ``clkbuf_0_spectrum_clk`` (221.1 ps) and
of ``clkbuf_regs_3_`` (219.9 ps), and the output of ``clkgate_421774`` (219.6 ps). ``make clock-slew``
therefore failed in the release 1.3 run. At the slow corner the clock pins of the registers see at
most 113.0 ps and those of the SRAMs 85.2 ps, within the 0.2 ns at which the SRAM read budget takes
the macros' clock-to-output. The worst clock-path transition is 142.6 ps at the typical corner and
93.7 ps at the fast one. Sign-off's own slew check, at the typical corner alone, read 81.28 ps against 150 ps on
the clock pins of the registers.

Latency
-------

The datapath is release 1.2's, so the latency in cycles of ``clk`` is unchanged and its time scales
with the grade's period. It is counted from the handshake of a gate's last sample to the handshake
of the gate's moment word, with ``m_ready`` held high. The testbench runs ``clk`` at 6.667 ns in
both grades' sign-off, and the cycle counts below are its figures in the release 1.3 run. A gate
leaves every 256 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles of ``clk``
     - 150 MHz grade (ns)
     - 135 MHz grade (ns)
   * - latency, worst gate in the testbench
     - 488
     - 3,253.5
     - 3,614.6
   * - latency budget
     - 640
     - 4,266.9
     - 4,740.5
   * - one gate
     - 256
     - 1,706.8
     - 1,896.2

Port timing
-----------

Each port budget counts from the mean clock arrival at the block's registers. Every output comes
straight from a register, and every input reaches a register through at most one level of logic.
The budgets are the same in nanoseconds at both grades, because they are the chip's share of each
port path in wire and clock-to-output, which does not scale with the clock. The 150 MHz grade
therefore leaves the block 0.74 ns less inside each port path of ``clk`` than the 135 MHz grade.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, at most (ns)
     - Output delay, at most (ns)
   * - sample stream (``s_*``)
     - ``clk``
     - 3.3
     - 3.0 (``s_ready``)
   * - moment stream (``m_*``)
     - ``clk``
     - 3.3 (``m_ready``)
     - 3.0
   * - APB
     - ``apb_pclk``
     - 9.0
     - 9.0
   * - scan chains 0 to 6, ``scan_en``
     - ``clk``
     - 3.3 (10.0 in shift)
     - 3.0 (10.0 in shift)
   * - scan chain 7
     - ``apb_pclk``
     - 9.0 (10.0 in shift)
     - 9.0 (10.0 in shift)

At 150 MHz the worst setup path of the block is a port path. It runs from ``m_ready`` to the output
register ``m_data[38]`` and keeps +0.112 ns at the slow corner with the full 3.3 ns input budget
(sign-off, release 1.3 run), and +0.852 ns at 135 MHz. Keep ``m_ready`` within its budget, since
the block has little to give on that path at 150 MHz.

The timing model states the same ports against the block's clock pins. Its setup, hold and
clock-to-output figures by interface were not measured in the release 1.3 run, because the models
had not been written.

.. list-table:: Worst slack of the block, over the three corners (ns)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - functional, 150 MHz
     - +0.112
     - +0.053
   * - functional, 135 MHz
     - +0.852
     - +0.053
   * - shift
     - +2.768
     - +0.053

Each grade's figures come from its own sign-off configuration in the release 1.3 run. The slack read
with the SDC, netlist and SPEF views of release 1.3 was not measured.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``apb_presetn`` for
``apb_pclk``. Each is asserted asynchronously and must be held low for at least 100 ns, which covers
five ``apb_pclk`` periods, so that the other domain's synchronizer always sees it. Both are released
through two-stage synchronizers inside the block, so you need no reset synchronizer of your own.

Assert both at power-up. You can release them in either order, and either can later be asserted
alone. While a domain is in reset, or its release is still in the synchronizer, its ports accept
nothing (``s_ready``, ``m_valid`` and ``apb_pready`` are low). A core reset alone drops an apply that
was pending, so software must apply the configuration again afterwards. The specification gives what
each reset alone clears.

The resets carry no clock. The model gives each of them a setup arc for its rising edge, the
release, which comes from its bound in the block's constraints (3.3 ns for ``rst_n`` and 9 ns for
``apb_presetn`` in the functional mode of both grades) and not from a port budget. The model has no
hold arc for either.

Identification
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reads
     - Set by
   * - 0x000
     - ``ID``
     - 0x534D4501 in every release
     - the RTL
   * - 0x050
     - ``REVISION``
     - ``RELEASE`` [7:0] = 0x13 in release 1.3, other bits 0
     - one tie cell pair a bit, in metal

``ID`` names the block and stays 0x534D4501 in every release, so it cannot tell releases apart.
``REVISION.RELEASE`` carries the major release number in bits [7:4] and the minor in bits [3:0].
Both registers are read only, and a write to either completes with ``apb_pslverr`` high. Releases
1.0 to 1.2 have no ``REVISION``, and there a read of 0x050 returns 0 with ``apb_pslverr`` high.

Each bit of ``RELEASE`` reads one of two tie cells placed side by side, an ``sg13g2_tiehi`` and an
``sg13g2_tielo``. A later metal-only release moves the bit's connection to the other cell of its pair,
so ``REVISION`` always names the metal set of the block that you hold. ``REVISION`` adds no
flip-flop, since the field feeds the read multiplexer of ``apb_prdata``, which is registered as
before. In the release 1.3 run, sign-off's equivalence checks proved the outputs and register next states
of the final netlist equal to those of the RTL, which wires ``RELEASE`` to 0x13. The check of the
tie pairs on the layout (``make spare-check``) did not run.

Scan
----

Every flip-flop of the design is a scan flip-flop on one of eight chains, 4,971 in all. The spare
flip-flops are not (Spare cells). Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, each through
one buffer, and no chain crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 669
   * - 1
     - ``clk``
     - 669
   * - 2
     - ``clk``
     - 669
   * - 3
     - ``clk``
     - 672
   * - 4
     - ``clk``
     - 671
   * - 5
     - ``clk``
     - 669
   * - 6
     - ``clk``
     - 670
   * - 7
     - ``apb_pclk``
     - 282

To shift, hold ``scan_mode`` high for the whole test, raise ``scan_en``, and run both clocks at
25 MHz. ``scan_en`` selects shift and opens every clock gate, and ``scan_mode`` bypasses the reset
synchronizers, so both resets then reach every flip-flop directly and must be held inactive while you
shift and capture. In functional operation tie ``scan_mode`` and ``scan_en`` low. In the release 1.3
run, ``make scan-shift`` shifted 128 bits through each chain of the routed netlist without a
mismatch, and the chain lengths above are its own.

Spare cells
-----------

The block carries 63 groups of spare cells, one on each point of a grid of 9 columns by 7 rows over
the core, so that a later change that needs a few gates or a flip-flop can be made in the metal
layers alone. Every point of the standard-cell rows lies within 150 µm of the centre of a group.
Grid points that fell on a macro or its keep-out were moved to the nearest free sites, and two
groups stand in the corner-turn channel. Every group holds the same cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - two-input gates, and with an inverter AND and OR
   * - ``sg13g2_nor2_1``
     - 2
     - two-input gates of the other polarity
   * - ``sg13g2_inv_1``
     - 2
     - inversion
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR in one cell
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold
   * - ``sg13g2_buf_2``
     - 1
     - splitting a load or repairing a slow net
   * - ``sg13g2_dfrbp_1``
     - 1
     - a new register with reset, without scan
   * - ``sg13g2_tielo``
     - 3
     - hold the group's inputs low

The 63 groups hold 630 spare cells and 189 tie cells. Every input is tied low by a tie cell of its
own group and every output is left open, so a spare cell draws only leakage. A spare flip-flop's
clock, data and reset pins are tied low, so it is held in reset and is no sink of the clock tree.
The cells are fixed and marked dont_touch, and scan stitching, timing repair and power recovery leave
them alone. In the release 1.3 run the flow placed the 63 groups before global placement, 16 of them
moved 50 to 63 µm off their grid points by the macros. ``make spare-check``, which checks the groups,
their mix, their distance to every point of the rows and the revision pairs on the final layout, did
not run in that run, so none of these is measured on the final layout.

A metal-only change works on the routed database and changes only the wiring. It takes the spare
cells nearest the fix off their tie net, wires them into the logic, routes the changed nets again and
leaves the other cells of each group tied. A spare flip-flop that is used gets its clock from the
nearest leaf net of its branch and its reset from its domain's reset. To change the release number,
each ``REVISION`` bit that changes is moved to the other cell of its pair. No cell moves, so the
outline, the pins, the supply pins and the base layers stay as they are, and only the metal and via
masks change. The change's own sign-off and views then replace those of the base. The floorplan
document gives the grid, the names of the cells, the check and the steps of a change in full
(Recife-SME floorplan, Spare cells).

When you time the block flat with the netlist and SPEF views, OpenSTA lists the 63 clock pins of the
spare flip-flops as unclocked register pins. They are tied low on purpose.

SRAM test pins
--------------

The macros' BIST ports are tied inactive inside the block: ``A_BIST_EN``, ``B_BIST_EN``, the BIST
clocks, enables, addresses, data and masks are all 0. The bit masks ``A_BM`` and ``B_BM`` are all 1,
and ``A_DLY`` and ``B_DLY`` are 1, as the macro's datasheet asks. None of these pins reaches a block
port, so the chip cannot run the macros' BIST, and the SRAM arrays are tested only through the
functional ports. In the release 1.3 run, sign-off's equivalence check proved all 1,540 macro inputs
equal to the synthesized netlist.

Halos and keep-outs
-------------------

The abstract obstructs Metal1 to TopMetal1 over the outline. How much of the outline it covers in
release 1.3 was not measured, because the LEF view had not been written in the release 1.3 run. Any
strip of the outline that it leaves open holds no shape of the block, but keep your own wiring below
TopMetal2 out of it too, because the outline is the block's own. The strip below holds no shape of the block, but keep your own wiring below TopMetal2
out of it too, because the block's outline is its own. Keep your cells out of the outline. Leave room
outside the west, east and north edges for the wires into 37, 66 and 103 pins at the pitches above.
TopMetal2 over the block is yours, for the supply straps and for signals, within TM2.bR.

Inside the block every SRAM has a hard placement keep-out of 10 µm on its short sides and 5 µm along
its long sides, clipped at the core edge, and the channels between the two north strips and between
the two south strips carry soft blockages. The corner-turn banks face each other across a channel of
18 rows (68.04 µm). The channel lies inside the block and does not change the outline, the pins or
the abstract.

The abstract carries no antenna figures. In the release 1.3 run, sign-off found no net inside the
block that breaks an antenna rule. Put an antenna diode (``sg13g2_antennanp``) beside every gate that
a block output drives and at each block input that a long net reaches, and check antennas on the
chip's GDS, where the block's own wires are visible.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the database named by ``FINAL_ODB``, the
``6_final.odb`` of the post-route repair variant (``ECO_VARIANT``, by default ``final``), and
``make views-check`` checks them. Both run in the 150 MHz line of ``make signoff``, after the
project's own checks. Release 1.2's views come from the ECO's database at commit 00cd8a8, where
``make window-views`` writes them into ``build/views_window/``. The views are built, never committed.
In the release 1.3 run the views had not been written when these notes were taken from it, so the
figures that would come from them are given as not measured. The standard cells are timed with the run-time platform's Liberty, which is the one the
flow and sign-off use.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``recife_sme.gds``
     - the routed block as streamed by the flow, top cell ``recife_sme``, with the fill cells and the
       spare cells. The SRAMs are placed as cells under the kit's names
       (``RM_IHPSG13_1P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``) with their
       layouts inside. No metal density fill is drawn.
   * - ``recife_sme.lef``
     - the abstract: outline, pins with their layers, and obstructions on Metal1 to TopMetal1 over
       the outline. The TopMetal1 obstruction covers the supply pins too, so connect them from
       TopMetal2 with TopVia2 (in OpenROAD, a macro grid with ``add_pdn_connect`` only).
   * - ``recife_sme_slow_1p08V_125C.lib``, ``recife_sme_typ_1p20V_25C.lib``,
       ``recife_sme_fast_1p32V_m40C.lib``
     - the timing model of the functional mode at each corner, for both grades (the fast corner's
       SRAM view is the kit's -55 C one)
   * - ``recife_sme.v``, ``recife_sme_pg.v``
     - the gate netlist without and with supply pins. Fill cells, which have no signal pin, are left
       out of both, as in sign-off's own export.
   * - ``recife_sme_slow_1p08V_125C.spef``, ``recife_sme_typ_1p20V_25C.spef``,
       ``recife_sme_fast_1p32V_m40C.spef``
     - the parasitics of sign-off's three corners: one OpenRCX extraction with the kit's rules and
       sign-off's cut resistances, with the capacitance scaled by 1.12 at slow and 0.88 at fast
       (``*C_UNIT``)
   * - ``recife_sme_func.sdc``
     - the functional constraints of the 150 MHz grade (``clk`` at 6.667 ns), as the timer holds them
   * - ``recife_sme_func_135.sdc``
     - the functional constraints of the 135 MHz grade (``clk`` at 7.407 ns), as the timer holds them
   * - ``recife_sme_shift.sdc``
     - the shift constraints of both grades (both clocks at 40 ns), as the timer holds them

The parasitics are taken from the 150 MHz sign-off run's ``parasitics`` folder (``VIEWS_PARASITICS``)
only when that run read the same database, which is judged by the database's SHA-256 in the run's
report. Otherwise the views extract their own in the same way. ``logs/parasitics.log`` says which.
The 135 MHz sign-off reads the same database and extracts it in the same way.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session that holds only its
own corner, because with several corners loaded the fast model takes the slow clock-to-output
delays, which would hide hold misses at the chip. The session reads the 150 MHz constraints, and the
arcs that it writes do not depend on the period. Use the models with propagated clocks. The model
carries the insertion delay as clock tree path arcs. With ideal clocks OpenSTA takes that delay out
of the clock-to-output arcs, and your ideal latency stands in for it. Note these conditions of the
model:

* The model has no OCV derate, because ``write_timing_model`` sets the constraints' derates aside.
  Apply your own derate to the block's instance.
* The model is written without the constraints' driving cells, so its arcs start at the block's
  pins with an ideal input transition. Your timer adds your own drivers' delay and transition, and
  the clock pin's driver is not counted twice in every arc.
* The clock-to-output tables are indexed by the total capacitance of your net. Each output pin's own
  capacitance in the model is the block's internal wire from its output buffer to the pin, and your
  timer adds it to the net.
* ``scan_mode`` and ``scan_en`` are held at 0, so they have no arcs.

The project's SDC files source a helper of the sign-off tool that finds, at each corner, the register
nearest the mean clock arrival and counts every port budget from that register's clock pin
(``-reference_pin``). The SDC views need no helper, because they are written by ``write_sdc`` from a
session that read the project's SDC with the tree built and with all three corners loaded. Each
budget therefore counts from one register for all corners, the one nearest the mean at all three at
once, while sign-off picks a register at each corner, so port paths timed with the views can read a
few picoseconds apart from sign-off's. How far the reference registers of the release 1.3 views lie from
the mean arrival was not measured. The SDC views name the block's own pins, so
use them with the netlist and SPEF views, for example to time the block flat inside the chip. The
reason for each exception is given in the project's SDC file that each view names in its header.

Checking the views
------------------

``make views-check`` compares every view with the database that it came from and exits nonzero on
any miss, or when a view is missing or cannot be read. It runs twelve OpenROAD sessions, three at a
time.

* LEF: the size equals the die, the aspect ratio is within 0.01 of 1.4, every signal pin has its
  port's name, direction, layer and edge, ``VDD`` and ``VSS`` lie on TopMetal1 shape for shape,
  Metal1 to Metal5 are obstructed, and nothing lies on TopMetal2.
* GDS: one top cell ``recife_sme``, each SRAM macro and each fill cell placed as often as in the
  database, every master's instance count equal, the bounding box equal to the die, and no TopMetal2
  shape anywhere.
* Netlists: each is read back and linked by OpenROAD, has the database's instances less the fill
  cells, and has the database's supply connections (or none).
* SPEF: three files with ``*C_UNIT`` 1.12, 1 and 0.88 PF, identical apart from that line, each with
  one net for every routed signal net of the database.
* Liberty: the model of each corner is read by OpenSTA, and its setup and hold at every data input,
  clock to output at every output, clock pin capacitance and insertion delay are compared with the
  block's own timing on the database with that corner's SPEF, in a session of their own at the
  model's conditions (no derate, no port delays, the SDC's output load). Times must agree within
  20 ps and capacitance within 3%. The two are computed the same way, so only the Liberty file's
  five digits and the linear interpolation of the output tables part them. 20 ps is well below the
  difference between corners, and it fails a fast model written with the SPEF read before the SDC,
  whose clock-to-output delays count the 20 fF output load twice. The largest difference on the release 1.3 views was not measured.
* SDC: each of the three views holds no helper call, names every signal port in a clock, delay,
  bound or case analysis, defines the mode's clocks (``clk`` at 6.667 ns in ``func``, 7.407 ns in
  ``func_135`` and 40 ns in ``shift``), and gives the same worst setup and hold slack over the three
  corners as the project's SDC read with the same three corners.

``make pin-table-check`` compares the LEF view with a table of release 1.2's abstract
(``tests/cases/pins_release_1_2.csv``, written by ``make pin-table``), shape for shape: the outline,
every pin's name, direction, use and layer, and every rectangle of every pin, supply pins included,
in order along each edge. It exits nonzero on any difference. It had not run in the release 1.3 run when these notes were written.

``make views-check-faults`` damages a copy of the views eight ways (a narrower LEF outline, a LEF pin
removed, a LEF pin on another layer, a setup figure 0.5 ns off in the slow model, the GDS without
fill, a netlist without one cell, the fast SPEF missing, and the project's SDC in place of the func
view) and fails unless the check fails on each, on the item it aims at. The cases are written by
``tests/cases/views_fault.py``. It is not part of ``make signoff`` and was not run on the views of
the release 1.3 run.

The check does not run DRC or LVS on the GDS and does not compare the netlist with it. ``make views``
copies the GDS on which both grades' sign-off ran DRC and LVS, which has the same SHA-256 in both
reports of the release 1.3 run. The check does not time the
model inside a chip netlist. The models of the shift mode and a power model are not written.
