Recife-SME integration notes
============================

Recife-SME is one flat hard block, 1.4 times as wide as it is tall, with six SRAM macros inside. It
takes range gates on a sample stream at its west edge, returns moments at its east edge, and is
configured over APB3 at its north edge. You place it as a macro, feed its TopMetal1 supply pins from
your TopMetal2 straps, drive its two clocks and two resets, and time its ports with the hand-off
views of release 1.2 (Hand-off views). The ports and registers are specified in the interface
document, and the floorplan, grid and clock tree in the floorplan document.

These notes describe release 1.2, which is built from its commit (``git checkout 00cd8a8``, then
``make signoff``). Main holds release 1.3, a 150 MHz grade of the same function on a new base layout.
Release 1.3 is work in progress and not signed off, and these notes move to it once it is. Release 1.2
is release 1.1's layout with one functional ECO, which makes window code 3 a rectangular window and
retires ``STATUS`` bit 2 (Recife-SME specification, Release 1.2 change). The ECO removed 18 cells,
the eight registers of the retired status event and ten cells that served only them. It added three
(two tie cells and an AO21 on bit 15 of the window ROM output) and moved none, so the outline, the pins, the supply pins and the clock tree are those of release 1.1.
Release 1.1 itself has release 1.0's RTL, outline, pins, modes and port budgets, with a new clock tree,
shared tie cells, a new layer RC fit and a branch balance after routing.

Every figure below comes from the release 1.2 ECO layout and its views (run record Release 1.2),
built in the release 1.2 run, unless it says otherwise. The ECO's sign-off passed on that layout. So
did the project's own checks of the layout (scan shift, idle power, clock-path transition, TopMetal2
spacing, current density, clock branch balance and SRAM lead, and the check of the views) and the
four-state reset check on the release 1.2 RTL. Figures marked *estimate* rest on the typical corner
alone or on the SRAMs' abstract views. Targets come from the specification and are final. Where a
figure names a check such as ``make idle-power``, the release 1.2 run made it on the ECO layout
through the ``window-`` targets of 00cd8a8.

Changes from release 1.1
------------------------

Only the window code 3 behaviour, one status bit and three scan chains change at the block's ports
and registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - window code 3 on ``s_window``
     - processed with the Hann table, and sets ``STATUS.RESERVED_WINDOW``
     - processed with a rectangular table at half gain (``W[n]`` = 32768 for every ``n``)
   * - ``STATUS`` bit 2
     - ``RESERVED_WINDOW``, write 1 to clear
     - reads 0 and ignores writes
   * - ``ID``
     - 0x534D4501
     - 0x534D4501, unchanged
   * - scan chains 3, 4 and 7
     - 673, 672 and 286 flip-flops
     - 671, 670 and 282 flip-flops
   * - scan flip-flops in all
     - 4,979
     - 4,971

The noise that reaches each bin depends on the window table. For white noise it scales with the
table's noise gain, which is 23.63 for Hann (code 0), 25.04 for Hamming (code 1), 19.19 for Blackman
(code 2) and 16.00 for the rectangular table (code 3). ``NOISE`` changes only with an apply, while the
code comes with every dwell, so a ``NOISE`` level set for one code is wrong for another. A level set for
Hann is 1.48 times too high for code 3. When the stream changes code, software must apply ``NOISE``
again, scaled by the ratio of the two gains, or accept the difference.

Software that polled ``RESERVED_WINDOW`` to catch code 3 now always reads 0 there. Because the
block's ``ID`` is unchanged, it cannot tell release 1.1 from release 1.2, and software must take the
release from the chip's own identification. From release 1.3 on, the ``REVISION`` register tells
releases apart (Recife-SME interface, Release number). Scan patterns must be generated again on the
release 1.2 netlist, because chains 3, 4 and 7 are shorter.

Everything else at the ports is unchanged. The pins, outline, abstract, supply pins, port budgets,
modes and resets are those of release 1.1, and the LEF view is the same file as release 1.1's, byte for
byte. No arc of the timing models moved by more than 8.4 ps from release 1.1's (the clock to output of
``apb_prdata[23]`` at the slow corner), and the insertion delays moved by 3.3 ps at most.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the LEF ``SIZE``)
     - 1,756.80 × 1,254.96 µm, 1.400:1, origin at the lower left corner
   * - core, inside the die
     - 1,736.64 × 1,232.28 µm (1.409:1), 10.08 µm in from the west and east edges, 11.34 µm in
       from the south and north edges
   * - cells
     - 58,164 standard cells and six SRAM macros, with 89,512 fill cells

Every signal pin sits on the die edge. The south edge has none.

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

The supply pins are the block's TopMetal1 straps: 35 for ``VDD`` and 35 for ``VSS``, each 4.0 µm
wide, running north to south from y = 11.12 µm to y = 1,243.84 µm. The seven ``VSS`` straps from
x = 736.675 µm to x = 1,041.335 µm reach a little further, from y = 10.71 µm to y = 1,244.25 µm. The
straps alternate, so each net has a strap every 50.11 µm and the two nets are 25.055 µm apart. The
first ``VDD`` strap is centred at x = 12.08 µm and the first ``VSS`` strap at x = 37.135 µm. The SRAM
array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block. The block draws nothing on
TopMetal2.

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
as its abstract view, so they are estimates. The power figures are at the typical corner alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Measured by
   * - static IR drop, ``VDD``
     - 0.030% (0.355 mV), *estimate*
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.037% (0.439 mV), *estimate*
     - sign-off ``ir``
   * - worst grid current density
     - 0.255 mA/µm on Metal1 (``VSS``), 25.5% of the kit's DC limit, *estimate*
     - ``make current-density``
   * - standard-cell power at full load
     - 69.33 mW, *estimate*
     - ``make idle-power``
   * - standard-cell power when idle
     - 8.06 mW, 11.6% of full load (at most 15%), *estimate*
     - ``make idle-power``
   * - block power at full load, SRAMs included
     - 97.26 mW, of which 27.93 mW in the SRAMs, *estimate*
     - ``make idle-power``
   * - block power over the workload run
     - 50.01 mW, *estimate*
     - sign-off ``power``

Clocks
------

``clk`` runs at 135 MHz (7.407 ns) and ``apb_pclk`` at 50 MHz. The two are asynchronous, and the
block synchronizes every signal that crosses between them, so you need no relation between them. In
scan shift both run at 25 MHz.

Each clock has a buffered tree inside the block, and each clock pin drives only its own
``sg13g2_buf_8`` placed beside the pin, which feeds the root of the tree. For ``clk`` the root is a
16x buffer near the centre of the registers that ``clk`` reaches (about 918, 650 µm), where the three
unit clock gates and the root of the free-running registers also sit. Below them the tree has 16x
roots, 8x levels every 200 µm and 4x leaves on up to eight sinks, with no dummy loads or delay
chains. The four branches are balanced once the tree is built and trimmed again after routing, on
the extracted parasitics. Their mean arrivals at the slow corner lie 0.031 ns
apart, against the plan's 0.08 ns (0.014 ns at the fast corner). The ECO left the tree as it was,
apart from the eight clock sinks of the removed registers. The floorplan document gives the
tree in full (Recife-SME floorplan, Clock tree).

The SRAM clock pins are moved up the tree on purpose, so that each macro is clocked at least 0.6 ns
before its read registers at the slow corner and 0.2 ns at the fast one, and they set the smallest
insertion delay of ``clk``. The leads are 0.668 to 0.824 ns at the slow corner and 0.273 to 0.330 ns
at the fast one (``make clock-lead``).

The port budgets count from the mean clock arrival at the block's registers. The table gives the
insertion delay that the timing model carries (its clock tree path arcs, rising edge) and the spread
of clock arrival at the registers and clock gates on port paths, both from the clock pin with no
driving cell, and the mean arrival as sign-off measures it, with the constraints' ``sg13g2_buf_4``
at the clock pin (about 40 ps more at the slow corner). None of them has OCV derate. The last column
is sign-off's skew of the port registers against that mean, which may be at most 0.5 ns for ``clk``
and 0.6 ns for ``apb_pclk``.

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
     - 1.181 to 2.351
     - 1.881 to 2.330
     - 2.111
     - 0.0103
     - 0.256
   * - ``clk``
     - typical
     - 0.757 to 1.464
     - 1.173 to 1.462
     - 1.316
     - 0.0106
     - 0.168
   * - ``clk``
     - fast
     - 0.523 to 0.979
     - 0.790 to 0.976
     - 0.880
     - 0.0110
     - 0.109
   * - ``apb_pclk``
     - slow
     - 0.998 to 1.090
     - 0.327 to 1.090
     - 1.104
     - 0.0112
     - 0.025
   * - ``apb_pclk``
     - typical
     - 0.641 to 0.696
     - 0.209 to 0.696
     - 0.701
     - 0.0114
     - 0.017
   * - ``apb_pclk``
     - fast
     - 0.450 to 0.477
     - 0.146 to 0.477
     - 0.480
     - 0.0117
     - 0.016

The earliest ``apb_pclk`` port endpoint is the APB clock gate, whose enable is ``apb_psel``. It sits
near the root of the tree, ahead of the APB registers. Over all of its registers, ``clk`` spreads by
0.511 ns at the slow corner.

Balance your tree to the block's clock pins with this insertion delay, so that the port budgets
below hold at your registers too. ``clk`` enters at the north edge at the die's centre line. Both
clocks' insertion delays lie within 3.3 ps of release 1.1's model at every corner (``clk`` 2.351
against 2.348 ns at most, slow corner), so a chip tree balanced to release 1.1 needs no change. The
insertion delay of ``clk`` is about 0.4 ns shorter than in release 1.0 (2.763 ns at most, slow corner),
so a chip tree balanced to the release 1.0 model must be balanced again.

With the ``sg13g2_buf_4`` drive that the constraints assume, each clock pin sees up to 36.3 ps of
transition at the slow corner. The worst transition on any clock path inside the block is 157.4 ps,
at the input of a buffer of the tree, against the constraints' 0.20 ns limit (107.2 ps at typical
and 78.9 ps at fast, ``make clock-slew``). Sign-off's own slew check, at the
typical corner alone, read 97.27 ps against 150 ps.

Port timing
-----------

Each port budget counts from the mean clock arrival at the block's registers. Every output comes
straight from a register, and every input reaches a register through at most one level of logic.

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

The timing model states the same ports against the block's clock pins. Its largest figures by
interface are below (ns). A setup or hold figure is the margin that the data needs at the port
before or after the clock edge at the clock pin, and a negative setup figure means that the data may
arrive after that edge. Clock to output is taken at the 20 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Clock to output, slow
     - Clock to output, fast
   * - sample stream
     - -0.432
     - 1.059
     - 0.443
     - 3.292
     - 1.293
   * - moment stream
     - 0.910
     - 1.066
     - 0.457
     - 3.537
     - 1.391
   * - APB
     - 0.473
     - 0.778
     - 0.340
     - 2.177
     - 0.868
   * - scan
     - -0.577
     - 1.315
     - 0.587
     - 3.748
     - 1.474

Timed with the SDC, netlist and SPEF views, the block reads a worst setup slack of +0.145 ns and a
worst hold slack of +0.040 ns over the three corners in the functional mode, the same as sign-off.
In the shift mode the views read +0.040 ns of hold slack, the same as sign-off, and +3.151 ns of
setup slack, 3 ps less than sign-off's +3.154 ns. The project's SDC, read with the same three
corners, gives the same +3.151 ns. The path starts at ``scan_en``, a port, so its budget counts from
a reference register, which a three-corner session fixes for all corners and sign-off picks at each
corner (Hand-off views). The 3 ps has not been traced further. On release 1.1's layout the views
read 5 ps more than sign-off on the same path.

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
``apb_presetn`` in the functional mode) and not from a port budget. The model has no hold arc for
either.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, 4,971 in all. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``, each through one buffer, and no chain crosses between the clocks.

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
     - 670
   * - 2
     - ``clk``
     - 669
   * - 3
     - ``clk``
     - 671
   * - 4
     - ``clk``
     - 670
   * - 5
     - ``clk``
     - 670
   * - 6
     - ``clk``
     - 670
   * - 7
     - ``apb_pclk``
     - 282

To shift, hold ``scan_mode`` high for the whole test, raise ``scan_en``, and run both clocks at
25 MHz. ``scan_en`` selects shift and opens every clock gate, and ``scan_mode`` bypasses the reset
synchronizers, so both resets then reach every flip-flop directly and must be held inactive while you
shift and capture. In functional operation tie ``scan_mode`` and ``scan_en`` low. ``make scan-shift``
shifts 128 bits through each chain of the routed netlist without a mismatch.

SRAM test pins
--------------

The macros' BIST ports are tied inactive inside the block: ``A_BIST_EN``, ``B_BIST_EN``, the BIST
clocks, enables, addresses, data and masks are all 0. The bit masks ``A_BM`` and ``B_BM`` are all 1,
and ``A_DLY`` and ``B_DLY`` are 1, as the macro's datasheet asks. None of these pins reaches a block
port, so the chip cannot run the macros' BIST, and the SRAM arrays are tested only through the
functional ports. Sign-off's equivalence check proved all 1,540 macro inputs equal to the release
1.2 RTL.

Halos and keep-outs
-------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline above y = 10.71 µm, 99.1% of it.
The strip below holds no shape of the block, but keep your own wiring below TopMetal2 out of it too,
because the block's outline is its own. Keep your cells out of the outline. Leave room outside the
west, east and north edges for the wires into 37, 66 and 103 pins at the pitches above. TopMetal2
over the block is yours, for the supply straps and for signals, within TM2.bR.

Inside the block every SRAM has a hard placement keep-out of 10 µm on its short sides and 5 µm along
its long sides, clipped at the core edge, and the channels between the two north strips and between
the two south strips carry soft blockages. The corner-turn banks face each other across a channel of
18 rows (68.04 µm), which was widened from 14 rows after a development run overflowed the narrower
channel in global routing. The channel lies inside the block and does not change the outline, the
pins or the abstract.

The abstract carries no antenna figures. Sign-off found no antenna violation inside the block. Put an
antenna diode (``sg13g2_antennanp``) beside every gate that a block output drives and at each block
input that a long net reaches, and check antennas on the chip's GDS, where the block's own wires are
visible.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the database named by ``FINAL_ODB``, the
``6_final.odb`` of the post-route repair variant (``ECO_VARIANT``, by default ``final``), and
``make views-check`` checks them. On main that database is release 1.3's layout. Release 1.2's views
come from the ECO's database (the ``window_eco`` variant) at commit 00cd8a8, where
``make window-views`` writes them into ``build/views_window/`` with the parasitics of the ECO's
sign-off run and ``make window-views-check`` checks them. That commit's ``make signoff`` runs both.
The views are built, never committed, and the figures in these notes are those of the views that
``make window-views`` built from the ECO layout of the release 1.2 run. The standard cells are timed
with the run-time platform's Liberty, which is the one the flow and sign-off use. The kit's
``libs.ref`` holds a later revision, which timed the first pass's repaired database (``eco2``)
0.13 ns worse on its worst path. It has not been compared on the clean runs or on the release 1.2
views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``recife_sme.gds``
     - the routed block as streamed by the flow, top cell ``recife_sme``, with the fill cells. The
       SRAMs are placed as cells under the kit's names (``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
       ``RM_IHPSG13_2P_256x32_c2_bm_bist``) with their layouts inside. No metal density fill is
       drawn.
   * - ``recife_sme.lef``
     - the abstract: outline, pins with their layers, and obstructions on Metal1 to TopMetal1 over
       the outline. The TopMetal1 obstruction covers the supply pins too, so connect them from
       TopMetal2 with TopVia2 (in OpenROAD, a macro grid with ``add_pdn_connect`` only).
   * - ``recife_sme_slow_1p08V_125C.lib``, ``recife_sme_typ_1p20V_25C.lib``,
       ``recife_sme_fast_1p32V_m40C.lib``
     - the timing model of the functional mode at each corner (the fast corner's SRAM view is the
       kit's -55 C one)
   * - ``recife_sme.v``, ``recife_sme_pg.v``
     - the gate netlist without and with supply pins. Fill cells, which have no signal pin, are left
       out of both, as in sign-off's own export.
   * - ``recife_sme_slow_1p08V_125C.spef``, ``recife_sme_typ_1p20V_25C.spef``,
       ``recife_sme_fast_1p32V_m40C.spef``
     - the parasitics of sign-off's three corners: one OpenRCX extraction with the kit's rules and
       sign-off's cut resistances, with the capacitance scaled by 1.12 at slow and 0.88 at fast
       (``*C_UNIT``)
   * - ``recife_sme_func.sdc``, ``recife_sme_shift.sdc``
     - the block's constraints of each mode, as the timer holds them

The parasitics are taken from a sign-off run's ``parasitics`` folder (``VIEWS_PARASITICS``) only
when that run read the same database, which is judged by the database's SHA-256 in the run's
report. Otherwise the views extract their own in the same way. ``logs/parasitics.log`` says which.
In the release 1.2 run they are the ECO sign-off's own, byte for byte.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session that holds only its
own corner, because with several corners loaded the fast model takes the slow clock-to-output
delays, which would hide hold misses at the chip. Use the models with propagated clocks. The model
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
once. For ``clk`` that register lies within 2 ps of the mean at all three corners. For
``apb_pclk`` it lies 4 ps after the mean at the slow corner, and 1 and 4 ps before it at the typical
and fast corners. Sign-off picks a register at each corner, so the APB port paths can read a few
picoseconds apart from sign-off's.
The SDC views name the block's own pins, so use them with the netlist and SPEF views, for example to
time the block flat inside the chip. The reason for each exception is given in the project's SDC
file that each view names in its header.

Checking the views
------------------

``make views-check`` compares every view with the database that it came from and exits nonzero on
any miss, or when a view is missing or cannot be read. It runs ten OpenROAD sessions, three at a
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
  whose clock-to-output delays count the 20 fF output load twice (up to 41 ps too late when the
  check was brought up). The largest difference in the release 1.2 run was 2.1 ps, at the slow
  corner (1.9 ps at typical and fast).
* SDC: each view holds no helper call, names every signal port in a clock, delay, bound or case
  analysis, defines the mode's clocks, and gives the same worst setup and hold slack over the three
  corners as the project's SDC read with the same three corners.

``make views-check-faults`` damages a copy of the views eight ways (a narrower LEF outline, a LEF pin
removed, a LEF pin on another layer, a setup figure 0.5 ns off in the slow model, the GDS without
fill, a netlist without one cell, the fast SPEF missing, and the project's SDC in place of the func
view) and fails unless the check fails on each, on the item it aims at. The cases are written by
``tests/cases/views_fault.py``.

The check does not run DRC or LVS on the GDS and does not compare the netlist with it. The GDS view
of the release 1.2 run is the file that the ECO sign-off's DRC and LVS passed, with the same SHA-256.
The check does not time the model inside a chip netlist. The models of the shift mode and a power
model are not written.
