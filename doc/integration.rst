Recife-SME integration notes
============================

Recife-SME is one flat hard block, 1.4 times as wide as it is tall, with six SRAM macros inside. It
takes range gates on a sample stream at its west edge, returns moments at its east edge, and is
configured over APB3 at its north edge. You place it as a macro, feed its TopMetal1 supply pins from
your TopMetal2 straps, drive its two clocks and two resets, and time its ports with the hand-off
views of release 1.3.1 (Hand-off views). The ports and registers are specified in the interface
document, and the floorplan, grid, clock tree and spare cells in the floorplan document.

These notes describe release 1.3.1, a new layout of the whole block in every layer. Its function is
release 1.3's apart from one repair of the sample stream's ``s_ready`` (Changes from release 1.3). The
layout carries 63 groups of spare cells and a ``REVISION`` register whose value is set in metal, so that
a later change can be made in the metal layers alone. It is closed at 150 MHz (6.667 ns), and the same
layout is also signed off at 135 MHz (7.407 ns), so one block serves a chip of either grade. You choose
the grade by the clock that you drive and the constraints view that you time with (Clocks). At commit
3970e12, ``make signoff`` builds the layout and then runs the sign-off of both grades side by side.
Release 1.3 is built from commit db813b3 and release 1.2 from commit 00cd8a8, each with ``make
signoff``.

Every figure of release 1.3.1 below comes from the release 1.3.1 run (run record "Sample port
repair"). ``make signoff SIGNOFF_RECORD=--record`` in the working tree at commit 634bbd5 built the
flow databases from the repaired RTL. The post-route stage and both sign-off lines then ran at commit
3970e12 on the same flow databases (``make eco ECO_VARIANT=final2``, with its result folders renamed
to ``final``, then ``make signoff-lines SIGNOFF_RECORD=--record``), and that pass gave the final
database, its sign-off and its views. Both grades gave SIGNOFF PASS, with 29 checks passed in each,
none failed, and frozen, rebuilt, levels, faults and record not applicable. The 135 MHz line then
passed the four-state reset check (``make xcheck``) and the whitener regression. The 150 MHz line
passed every check of ``make own-checks``: scan shift and idle power at 6.667 ns, the clock transition
(Clocks), TopMetal2 spacing, current density and the spare cells. The line went on to pass ``make
clock-lead`` and ``make stage-margins``, and ``make rc-correlation`` reported the layer RC correlation
as open. There the global-route estimate of the worst setup slack lies 212 ps from sign-off's
extraction of the routed database before post-route repair, against a limit of 150 ps, while the wire
capacitance agrees within 0.13%. The line wrote the hand-off views, ``make views-check`` passed 55 of
55 checks, and ``make pin-table-check`` passed. Each line ended with ``signoff: every step passed``,
and so did the whole command, with exit status 0. The RC correlation stands open in the project's list
of pending items, which is why ``make rc-correlation`` does not fail the line. Release 1.3.1 therefore
passes sign-off at both grades and every check of the project except that one.

Figures of releases 1.2 and 1.3 are given only beside those of release 1.3.1, for comparison, and
are labelled as theirs. Where the release 1.3.1 run did not measure a figure, these notes say so.
Figures marked *estimate* rest on the typical corner alone or on the SRAMs' abstract views. Targets
come from the specification and are final.

Changes from release 1.3
------------------------

Release 1.3.1 repairs the sample stream's ``s_ready``. Everything else at the ports and registers is
release 1.3's, and the new layout moves the clock insertion delays and the port timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.3.1
   * - ``s_ready``
     - can be held low before a sample 255 offered after an idle cycle, and through a discarded run,
       while no corner-turn bank is free
     - stays high there, and falls only before a sample 0 that no bank can take (Recife-SME
       interface, section Sample stream)
   * - ``REVISION`` at 0x050
     - reads 0x13
     - reads 0x13, unchanged
   * - layout
     - a new layout in every layer, with 63 spare-cell groups and 16 revision tie cells
     - a new layout in every layer, with the same outline, pins, spare-cell groups and revision tie
       cells
   * - standard cells
     - 59,836, spare cells included
     - 60,071, spare cells included
   * - scan chains 0 to 7
     - 669, 669, 669, 672, 671, 669, 670 and 282 flip-flops
     - the same lengths, stitched again on the new placement
   * - mean arrival of ``clk`` at its registers, slow corner
     - 2.221 ns
     - 2.106 ns
   * - insertion delay of ``clk`` in the timing model, slow corner, at most
     - 2.460 ns
     - 2.324 ns
   * - moment stream in the timing model, slow corner, largest clock to output and largest hold
     - 4.141 ns (``m_valid``) and 1.572 ns (``m_ready``)
     - 3.289 ns (``m_valid``) and 1.320 ns (``m_ready``)
   * - sample stream in the timing model, slow corner, largest setup, hold and clock to output
     - -0.513 ns, 1.231 ns and 3.761 ns
     - 0.131 ns (``s_valid``), 1.100 ns (``s_last``) and 3.448 ns (``s_ready``)

``REVISION`` cannot tell release 1.3.1 from release 1.3 (Recife-SME interface, section Release
number). The outline, the pins and their order, the supply pins, the port budgets, the modes, the
corners and the OCV derates are release 1.3's. The clock tree and the placement are new, so a chip
tree balanced to release 1.3's model must be balanced again to release 1.3.1's, and scan patterns
must be generated again on the release 1.3.1 netlist. Note that the sample stream's largest setup
figure is now positive, so ``s_valid`` must reach the block's pin 0.131 ns before the clock edge at
the slow corner, where release 1.3 accepted it after the edge.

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
     - 2.221 ns
   * - insertion delay of ``clk`` in the timing model, slow corner, at most
     - 2.351 ns
     - 2.460 ns
   * - moment stream in the timing model, slow corner, largest clock to output and largest hold
     - 3.537 ns and 1.066 ns
     - 4.141 ns (``m_valid``) and 1.572 ns (``m_ready``)

Releases 1.0 to 1.2 answer a read of 0x050 with 0 and ``apb_pslverr`` high, so software that reads
``REVISION`` on an older block must accept that error. ``ID`` is unchanged. The ports, the pins and
their order, the outline, the supply pins, the port budgets in nanoseconds, the modes, the resets,
the corners and the OCV derates of release 1.3 are release 1.2's. Its new clock tree moved the port
timing, most of all on the moment stream, whose largest clock to output was 0.60 ns later than
release 1.2's at the slow corner, with 0.51 ns more hold on ``m_ready``. Note that the name
``recife_sme_func.sdc`` stands for the 150 MHz grade from release 1.3 on, so a 135 MHz chip that
timed with release 1.2's view must take ``recife_sme_func_135.sdc`` instead.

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
     - 60,071 standard cells with 835,428 µm² of cell area (goal 870,000 µm²), six SRAM macros,
       and 88,394 fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells), counted in
       the release 1.3.1 run's final database

The pin positions below are those of the release 1.3.1 run's abstract, which ``make pin-table-check``
found equal to release 1.2's. Every signal pin sits on the die edge. The south edge has none.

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

The supply pins are the block's TopMetal1 straps, 35 for ``VDD`` and 35 for ``VSS``, each 4.0 µm
wide, running north to south from y = 11.12 µm to y = 1,243.84 µm. The seven ``VSS`` straps from
x = 736.675 µm to x = 1,041.335 µm reach a little further, from y = 10.71 µm to y = 1,244.25 µm. The
straps alternate, so each net has a strap every 50.11 µm and the two nets are 25.055 µm apart. The
first ``VDD`` strap is centred at x = 12.08 µm and the first ``VSS`` strap at x = 37.135 µm. The SRAM
array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block. The block draws nothing on
TopMetal2. ``make pin-table-check`` compares these pins too, and in the release 1.3.1 run found
them equal to release 1.2's.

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
     - 0.035% (0.421 mV), *estimate*
     - 0.032% (0.379 mV), *estimate*
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.038% (0.453 mV), *estimate*
     - 0.034% (0.408 mV), *estimate*
     - sign-off ``ir``
   * - block power over the workload run
     - 56.03 mW (goal 65.5 mW), *estimate*
     - 50.46 mW (goal 59.0 mW), *estimate*
     - sign-off ``power``

``make idle-power`` ran on the final netlist of the release 1.3.1 run with sign-off's typical
parasitics and the workload at 6.667 ns.

.. list-table::
   :header-rows: 1

   * - Figure, workload at 6.667 ns
     - Value
   * - standard-cell power at full load
     - 77.85 mW, *estimate*
   * - standard-cell power when idle
     - 8.93 mW, 11.5% of full load (at most 15%), *estimate*
   * - block power at full load, SRAMs included
     - 108.88 mW, of which 31.03 mW in the SRAMs, *estimate*

The grid current density is 18.4% of the Metal1 limit at worst (``make current-density``, typical-corner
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
eight sinks, with no dummy loads or delay chains. After routing, a slow buffer of the tree can be
sized up (below). The four branches are balanced once the tree is built and again after routing, on
the extracted parasitics. In the release 1.3.1 run their mean arrivals lie 0.046 ns apart at the
slow corner and 0.044 ns apart at the fast one, against the plan's 0.08 ns and the post-route
stage's aim of 0.06 ns (``make clock-lead``). The floorplan document gives the tree in full
(Recife-SME floorplan, Clock tree).

The SRAM clock pins are moved up the tree on purpose, so that each macro is clocked at least 0.6 ns
before its read registers at the slow corner and 0.2 ns at the fast one, and they set the smallest
insertion delay of ``clk``. In the release 1.3.1 run the leads are 0.659 to 0.795 ns at the slow
corner and 0.266 to 0.322 ns at the fast one (``make clock-lead``).

The port budgets count from the mean clock arrival at the block's registers. The table gives the
insertion delay that the timing model carries (its clock tree path arcs, rising edge) and the spread
of clock arrival at the registers and clock gates on port paths, both from the clock pin with no
driving cell, and the mean arrival as sign-off measures it, with the constraints' ``sg13g2_buf_4``
at the clock pin. None of them has OCV derate. The last column is sign-off's skew of the port
registers against that mean in the functional mode, which may be at most 0.5 ns for ``clk`` and
0.6 ns for ``apb_pclk``. The mean arrival and the skew are the same at both grades, since the clock
period does not enter them. The insertion delay, the spread at the port endpoints and the pin
capacitance are those of the release 1.3.1 run's timing models as ``make views-check`` read them,
and the mean arrival and the skew are sign-off's in that run.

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
     - 1.149 to 2.324
     - 2.033 to 2.284
     - 2.106
     - 0.0105
     - 0.216
   * - ``clk``
     - typical
     - 0.731 to 1.455
     - 1.261 to 1.422
     - 1.313
     - 0.0108
     - 0.130
   * - ``clk``
     - fast
     - 0.494 to 0.992
     - 0.845 to 0.934
     - 0.877
     - 0.0112
     - 0.070
   * - ``apb_pclk``
     - slow
     - 0.896 to 1.090
     - 0.326 to 1.090
     - 1.102
     - 0.0112
     - 0.028
   * - ``apb_pclk``
     - typical
     - 0.570 to 0.689
     - 0.207 to 0.689
     - 0.696
     - 0.0114
     - 0.015
   * - ``apb_pclk``
     - fast
     - 0.390 to 0.468
     - 0.144 to 0.467
     - 0.473
     - 0.0117
     - 0.007

The earliest ``apb_pclk`` port endpoint is the APB clock gate, whose enable is ``apb_psel``. It sits
near the root of the tree, ahead of the APB registers. Over all of its registers, ``clk`` spreads by
0.504 ns at the slow corner (sign-off).

Balance your tree to the block's clock pins with this insertion delay, so that the port budgets
below hold at your registers too. ``clk`` enters at the north edge at the die's centre line.
Because the tree is new, a chip tree balanced to release 1.3's model must be balanced again to
release 1.3.1's. At the slow corner the model's largest insertion delay of ``clk`` moved from
release 1.3's 2.460 ns to 2.324 ns, 0.136 ns earlier, and the mean arrival at its registers from
2.221 ns to 2.106 ns, 0.115 ns earlier.

The constraints limit the transition on clock paths to 0.20 ns. ``make clock-slew`` read it at every
pin of both trees (7,306 pins) in both modes at the three corners of the release 1.3.1 run, and every
pin is within the limit. The worst is the input of the tree buffer ``clkbuf_leaf_96_clk_free20925``,
at 150.4 ps at the slow corner. The table gives the worst pin of each kind, which is the same in both
modes. With the ``sg13g2_buf_4`` drive that the constraints assume, each clock pin sees up to 36.3 ps
at the slow corner.

.. list-table:: Worst clock-path transition, ``make clock-slew``, release 1.3.1 run (ps)
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - clock port
     - 36.3
     - 22.7
     - 15.1
   * - tree buffer input
     - 150.4
     - 108.9
     - 86.6
   * - tree buffer output
     - 148.7
     - 93.9
     - 60.7
   * - clock gate input
     - 97.8
     - 71.4
     - 55.7
   * - clock gate output
     - 75.2
     - 50.2
     - 34.3
   * - SRAM clock pin
     - 86.9
     - 55.9
     - 38.0
   * - register clock pin
     - 148.9
     - 90.2
     - 57.0
   * - antenna diode
     - 123.4
     - 86.5
     - 64.9

The post-route stage sizes the root load of each ``clk`` branch as a 4x, 8x or 16x buffer and takes no
size that drives the root net's pins over 0.18 ns at the slow corner (Recife-SME floorplan, Routing
layers). In the release 1.3.1 run the FFT branch has a 4x root load, whose root net's pins the stage
measured at 0.154 ns, and the spectrum and front branches each have an 8x one followed by one more 4x
buffer. The stage also moves each register clock pin that is over 0.18 ns at the slow corner to the
nearest leaf net of its own branch, and sizes up each tree buffer whose pins pass 0.18 ns. In this run
it moved two registers off the FFT trunk net ``clknet_6_22_0_fft_clk_regs``, whose clock pins read
0.246 and 0.227 ns in its first extraction. ``u_fft.memory_enable`` now hangs on
``clknet_leaf_174_fft_clk_regs``, 176.6 µm away, and ``u_fft.stage1.out_im[9]`` on
``clknet_leaf_27_fft_clk_regs``, 167.0 µm away. The stage also sized the trunk's driver,
``clkbuf_6_22_0_fft_clk_regs``, from 8x to 16x. The SRAM clock pins, at 86.9 ps, stay well within the
0.2 ns at which the SRAM read budget takes the macros' clock-to-output. Sign-off's own slew check, at
the typical corner alone, reads the clock pins of the registers and passes at 90.2 ps against 150 ps.

Latency
-------

The datapath is release 1.2's, so the latency in cycles of ``clk`` is unchanged and its time scales with
the grade's period. It is counted from the handshake of a gate's last sample to the handshake of the
gate's moment word, with ``m_ready`` held high from the gate's first sample until its word leaves. After
a stall that fills the pipeline, the worst latency seen is 553 cycles. The testbench runs ``clk`` at
6.667 ns in both grades' sign-off, and the cycle counts below are its figures in the release 1.3.1 run.
A gate leaves every 256 cycles.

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
straight from a register. What lies before each input's first register is listed in the interface
(Recife-SME interface, section Ports). The budgets are the same in nanoseconds at both grades, because
they are the chip's share of each port path in wire and clock-to-output, which does not scale with the
clock. The 150 MHz grade therefore leaves the block 0.74 ns less inside each port path of ``clk`` than
the 135 MHz grade.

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
register ``m_data[26]`` and keeps +0.140 ns at the slow corner with the full 3.3 ns input budget
(sign-off, release 1.3.1 run), and +0.880 ns at 135 MHz. Keep ``m_ready`` within its budget, since the
block has little to give on that path at 150 MHz.

.. list-table:: Worst slack of the block, over the three corners (ns)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - functional, 150 MHz
     - +0.140
     - +0.023
   * - functional, 135 MHz
     - +0.880
     - +0.023
   * - shift
     - +2.533
     - +0.023

Each grade's figures come from its own sign-off configuration in the release 1.3.1 run. The worst
hold path is the same in every mode, inside the block from ``u_sample_in.smp_data[6]`` to the scan
data input of ``u_whitener.issue_sample[4]`` at the fast corner.

The timing model states the same ports against the block's clock pins. Its largest figures by
interface are below (ns), as ``make views-check`` read them from the release 1.3.1 run's models. A setup
or hold figure is the margin that the data needs at the port before or after the clock edge at the
clock pin, and a negative setup figure means that the data may arrive after that edge. Clock to
output is taken at the 20 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Clock to output, slow
     - Clock to output, fast
   * - sample stream
     - 0.131
     - 1.100
     - 0.499
     - 3.448
     - 1.355
   * - moment stream
     - 0.529
     - 1.320
     - 0.555
     - 3.289
     - 1.298
   * - APB
     - 0.289
     - 0.766
     - 0.330
     - 2.129
     - 0.853
   * - scan
     - -0.496
     - 1.194
     - 0.568
     - 3.796
     - 1.483

The largest clock to output of the moment stream is that of ``m_valid``, about 0.38 ns later than
the latest ``m_data`` bit (``m_data[57]``, 2.9085 ns at the slow corner).

Timed with the SDC, netlist and SPEF views, the block reads 0.2 ps more setup slack than sign-off
in every mode, so the figures round to sign-off's (+0.140 ns at 150 MHz, +0.880 ns at 135 MHz
and +2.533 ns in shift), and the project's SDC read with the same three corners gives the same
figures. Both read sign-off's +0.023 ns of hold slack in every mode. The worst setup path starts at
a port (``m_ready``, or ``scan_en`` in shift), so its budget counts from a reference register, which
a three-corner session fixes for all corners and sign-off picks at each corner (Hand-off views).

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
     - ``RELEASE`` [7:0] = 0x13 in releases 1.3 and 1.3.1, other bits 0
     - one tie cell pair a bit, in metal

``ID`` names the block and stays 0x534D4501 in every release, so it cannot tell releases apart.
``REVISION.RELEASE`` carries the major release number in bits [7:4] and the minor in bits [3:0].
Both registers are read only, and a write to either completes with ``apb_pslverr`` high. Releases
1.0 to 1.2 have no ``REVISION``, and there a read of 0x050 returns 0 with ``apb_pslverr`` high.

Each bit of ``RELEASE`` reads one of two tie cells placed side by side, an ``sg13g2_tiehi`` and an
``sg13g2_tielo``. A later metal-only release moves the bit's connection to the other cell of its pair,
so ``REVISION`` always names the metal set of the block that you hold. ``REVISION`` adds no
flip-flop, since the field feeds the read multiplexer of ``apb_prdata``, which is registered as
before. In the release 1.3.1 run, sign-off's equivalence checks proved the outputs and register next
states of the final netlist equal to those of the RTL, which wires ``RELEASE`` to 0x13. On the final
layout ``make spare-check`` found the eight pairs fixed and dont_touch, each in one row with its
cells at most four sites apart, and exactly one cell of each pair wired to its load, which reads
0x13.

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
shift and capture. In functional operation tie ``scan_mode`` and ``scan_en`` low. In the release
1.3.1 run, ``make scan-shift`` shifted 128 bits through each chain of the routed netlist without a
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
them alone. The flow places the 63 groups before global placement. In release 1.3, 16 of them stood
50 to 63 µm off their grid points because of the macros, and the release 1.3.1 run did not report
that figure again. In the release 1.3.1 run ``make spare-check`` passed on the final layout as part
of ``make own-checks``. It found all 63 groups with the mix above, 630 spare cells and 189 tie cells
(1.05% of the 60,033 placed standard cells that it counts), every cell fixed and dont_touch, every
input on its group's tie cell, every output open, and no spare flip-flop on a scan chain. The point
of the rows farthest from a group centre lies 130.9 µm from it, against the 150 µm limit.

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
functional ports. In the release 1.3.1 run, sign-off's equivalence check proved all 1,540 macro inputs
equal to the synthesized netlist.

Halos and keep-outs
-------------------

The abstract of the release 1.3.1 run obstructs Metal1 to TopMetal1 over the whole outline above
y = 10.71 µm, 99.1% of it. The strip below holds no shape of the block, but keep your own wiring
below TopMetal2 out of it too, because the block's outline is its own. Keep your cells out of the
outline. Leave room outside the west, east and north edges for the wires into 37, 66 and 103 pins at
the pitches above. TopMetal2 over the block is yours, for the supply straps and for signals, within
TM2.bR.

Inside the block every SRAM has a hard placement keep-out of 10 µm on its short sides and 5 µm along
its long sides, clipped at the core edge, and the channels between the two north strips and between
the two south strips carry soft blockages. The corner-turn banks face each other across a channel of
18 rows (68.04 µm). The channel lies inside the block and does not change the outline, the pins or
the abstract.

The abstract carries no antenna figures. In the release 1.3.1 run, sign-off found no net inside the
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
The views of release 1.3.1 in these notes are those of the release 1.3.1 run. The standard cells are
timed with the run-time platform's Liberty, which is the one the flow and sign-off use.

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
few picoseconds apart from sign-off's. In the release 1.3.1 run's views ``clk`` counts from
``u_window.in_phase.carry_row[2]`` and ``apb_pclk`` from ``u_apb_regs.noise[12]``, whose clock pins
lie within 4 ps and 3 ps of the mean arrival at every corner. The SDC views name the block's own
pins, so use them with the netlist and SPEF views, for example to time the block flat inside the
chip. The reason for each exception is given in the project's SDC file that each view names in its
header.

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
  whose clock-to-output delays count the 20 fF output load twice. On the release 1.3.1 run's views the
  largest difference was 1.9 ps at the slow corner, 2.0 ps at typical and 1.9 ps at fast, over 200
  ports at each corner.
* SDC: each of the three views holds no helper call, names every signal port in a clock, delay,
  bound or case analysis, defines the mode's clocks (``clk`` at 6.667 ns in ``func``, 7.407 ns in
  ``func_135`` and 40 ns in ``shift``), and gives the same worst setup and hold slack over the three
  corners as the project's SDC read with the same three corners.

``make pin-table-check`` compares the LEF view with a table of release 1.2's abstract
(``tests/cases/pins_release_1_2.csv``, written by ``make pin-table``), shape for shape: the outline,
every pin's name, direction, use and layer, and every rectangle of every pin, supply pins included,
in order along each edge. It exits nonzero on any difference. In the release 1.3.1 run it found
the outline (1,756.80 × 1,254.96 µm), the 208 pins and their 276 shapes equal to the table.

``make views-check-faults`` damages a copy of the views eight ways (a narrower LEF outline, a LEF pin
removed, a LEF pin on another layer, a setup figure 0.5 ns off in the slow model, the GDS without
fill, a netlist without one cell, the fast SPEF missing, and the project's SDC in place of the func
view) and fails unless the check fails on each, on the item it aims at. The cases are written by
``tests/cases/views_fault.py``. It is not part of ``make signoff``. ``make faults`` runs it with the
project's other fault cases. It was not run on the release 1.3.1 run's views. On release 1.3's views
it caught all eight damaged copies.

The check does not run DRC or LVS on the GDS and does not compare the netlist with it. ``make views``
copies the GDS on which both grades' sign-off ran DRC and LVS, which has the same SHA-256 in both
reports of the release 1.3.1 run and in the views. The check does not time the model inside a chip
netlist. The models of the shift mode and a power model are not written.
