Cell breakdown
==============

The design places 59,143 cells with ``WHITEN_MULTIPLIERS`` at 5, against the estimate of about 32,000.
``make cell-breakdown`` was run on commit c01ced2 with the cell breakdown scripts added, on the base
variant's ``3_place.odb`` (detailed placement, before the clock tree) and ``6_final.odb`` (routed,
with fill). Both databases come from the flow run at 8a0874f (run record "First routed run"), and
the RTL has not changed since. ``scripts/cell_breakdown.tcl`` reads each database in OpenROAD on one
thread, and ``scripts/cell_breakdown.py`` writes the tables below from its output. Each count agrees with the
flow's own metrics (59,143 in ``3_5_place_dp.json``, 62,510 in ``6_report.json``).

Placed cells are all instances except the six SRAMs and the fill, decap and tap cells, as in the
flow's count, so antenna diodes are included. Each cell falls in one class by its master and name.
XOR and XNOR are the only arithmetic cells that the master identifies. The clock tree is every clock
gate and every buffer or inverter on the nets from a clock port to the clock pins, with the tree's
dummy loads. Hold cells are the delay cells and the buffers named ``hold*``. The repair and port
buffers are the remaining buffers, and inverters inserted by the resizer.

The netlist is flat, so the units are an attribution by connectivity and not a synthesis hierarchy.
A register, tie cell, clock gate or SRAM is in the unit that its name begins with (``u_fft.stage2...``).
Any other cell is followed forward to the first registers, clock gates or SRAMs it reaches and is in
their unit. When they lie in more than one unit, the cell counts as shared. A cell that reaches none is
followed backward the same way, and counts as top when that finds none either. From the placed
database's report::

   attributed by fanin: 108
   attributed by fanout: 48421
   attributed by fanout, several units: 496
   attributed by name: 10118
   ties, tiehi SRAM pins: 330
   ties, tiehi flop reset pins: 3995
   ties, tiehi other: 2
   ties, tielo SRAM pins: 800
   ties, tielo other: 8

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - placed cells
     - placed area (µm²)
     - routed cells
     - routed area (µm²)
   * - scan flip-flops
     - 4,979
     - 316,186
     - 4,979
     - 316,197
   * - XOR and XNOR
     - 6,893
     - 100,053
     - 6,893
     - 100,053
   * - other logic
     - 37,424
     - 311,195
     - 37,424
     - 311,213
   * - tie cells
     - 5,135
     - 37,268
     - 5,135
     - 37,268
   * - repair and port buffers
     - 4,708
     - 38,088
     - 5,636
     - 44,986
   * - clock tree
     - 4
     - 123
     - 1,790
     - 68,004
   * - hold cells
     - 0
     - 0
     - 601
     - 9,161
   * - antenna diodes
     - 0
     - 0
     - 52
     - 283
   * - total
     - 59,143
     - 802,914
     - 62,510
     - 887,165
   * - fill, decap and tap (not counted)
     - 0
     - 0
     - 87,844
     - 741,984
   * - SRAM macros (not counted)
     - 6
     - 484,044
     - 6
     - 484,044

By unit
-------

The class columns are those of the placed database. The routed columns give each unit's total after
the clock tree, routing and fill.

.. list-table::
   :header-rows: 1

   * - Unit
     - scan flip-flops
     - XOR and XNOR
     - other logic
     - tie cells
     - repair and port buffers
     - clock tree
     - total
     - area (µm²)
     - routed total
     - routed area (µm²)
   * - ``u_fft``
     - 1,461
     - 3,059
     - 12,183
     - 1,816
     - 972
     - 0
     - 19,491
     - 254,918
     - 20,298
     - 277,326
   * - ``u_moment``
     - 847
     - 981
     - 9,675
     - 767
     - 798
     - 0
     - 13,068
     - 162,463
     - 13,437
     - 173,524
   * - ``u_whitener``
     - 672
     - 1,542
     - 6,762
     - 664
     - 1,662
     - 0
     - 11,302
     - 140,730
     - 11,442
     - 145,108
   * - ``u_periodogram``
     - 408
     - 650
     - 3,594
     - 848
     - 308
     - 0
     - 5,808
     - 73,558
     - 6,090
     - 80,235
   * - ``u_window``
     - 208
     - 600
     - 2,098
     - 202
     - 189
     - 0
     - 3,297
     - 42,067
     - 3,317
     - 42,822
   * - ``u_corner_turn``
     - 301
     - 5
     - 582
     - 462
     - 127
     - 0
     - 1,477
     - 28,426
     - 1,577
     - 30,943
   * - ``u_apb_regs``
     - 284
     - 0
     - 752
     - 47
     - 215
     - 0
     - 1,298
     - 26,390
     - 1,406
     - 29,460
   * - ``u_sample_in``
     - 287
     - 1
     - 648
     - 115
     - 137
     - 0
     - 1,188
     - 25,712
     - 1,319
     - 28,591
   * - ``u_config``
     - 395
     - 32
     - 486
     - 188
     - 81
     - 0
     - 1,182
     - 34,381
     - 1,266
     - 36,609
   * - ``u_moment_stream``
     - 109
     - 16
     - 252
     - 24
     - 103
     - 0
     - 504
     - 10,061
     - 533
     - 10,993
   * - ``u_clock_control``
     - 3
     - 0
     - 16
     - 0
     - 2
     - 4
     - 25
     - 466
     - 452
     - 7,704
   * - ``u_core_reset``
     - 2
     - 0
     - 0
     - 1
     - 1
     - 0
     - 4
     - 143
     - 23
     - 258
   * - ``u_apb_reset``
     - 2
     - 0
     - 0
     - 1
     - 0
     - 0
     - 3
     - 134
     - 3
     - 134
   * - shared
     - 0
     - 7
     - 376
     - 0
     - 113
     - 0
     - 496
     - 3,464
     - 1,293
     - 22,450
   * - top
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 54
     - 1,009
   * - all
     - 4,979
     - 6,893
     - 37,424
     - 5,135
     - 4,708
     - 4
     - 59,143
     - 802,914
     - 62,510
     - 887,165

Why the count exceeds the estimate
----------------------------------

Flip-flops, logic and the four clock gates alone make 49,300 placed cells, 1.54 times the estimate.
That is about the synthesized netlist without its ABC buffers (49,308 cells in the
run record "Cell count"). The placed design adds 5,135 tie cells and 4,708 buffers, for 59,143, 1.85
times the estimate.

The arithmetic sets the size. The kit's Liberty files (all six corners, 84 cells each) contain no
full or half adder, and ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1`` are its only XOR cells. The whitener,
window and twiddle multipliers are radix-4 Booth multipliers in the RTL. They, the periodogram's
squares and the moment unit's products reduce their partial products in carry-save trees. Each
full-adder bit therefore becomes XOR or XNOR cells plus AND-OR gates for its carry, and every
carry-propagate adder is built the same way. The design holds 6,893 XOR and XNOR cells, and the
carry gates are counted in other logic. The FFT, moment unit, whitener and periodogram hold 41,834 of
the 49,300 cells of logic and flip-flops.

Every flip-flop in the kit has an asynchronous reset (``dfrbp``, ``dfrbpq``, ``sdfbbp``, ``sdfrbp``,
``sdfrbpq``), so each flip-flop without a reset in the RTL gets a ``sg13g2_tiehi`` on ``RESET_B``:
3,995 of the 4,979. Another 1,130 tie cells hold SRAM pins (BIST inputs, bit masks, delay selects
and unused address and enable bits), and 10 hold other pins. The run record "Cell count" gives 5,143
tie cells, 4,327 of them on flip-flop reset pins. This run finds 5,135 in the same 59,143 cells, and
4,327 is the count of every ``sg13g2_tiehi``, including the 330 on SRAM pins.

Scan adds area rather than cells. Every flip-flop is a ``sg13g2_sdfrbpq``, which takes the place of a
plain flip-flop one for one. It is 16.80 µm wide against 12.96 µm for ``sg13g2_dfrbpq_1`` (both
3.78 µm high in the kit's LEF), about 72,271 µm² over the 4,979 flip-flops. The 4,708 repair and port
buffers are 8% of the placed cells, and the whitener holds 1,662 of them.

Routing adds 3,367 cells: 1,786 in the clock tree, 601 hold cells, 928 repair buffers and 52 antenna
diodes. The clock tree's 1,790 cells match the flow's own classes in ``6_report.json`` (1,476 clock
buffers, 310 clock inverters and 4 clock gates).

Unchecked
---------

* The XOR and XNOR count is a lower bound on the arithmetic, because the carry gates of the adders
  cannot be told from other logic by their master.
* The units are an attribution. Cells that drive several units (496 placed, 1,293 routed, mostly
  reset, scan-enable and clock buffers in the routed database) are counted as shared, not split. The
  clock tree's dummy loads drive nothing, so they are followed back to their clock gate and most of
  ``u_clock_control``'s 430 routed clock-tree cells are such loads. The 54 top cells are dummy loads
  and antenna diodes on nets driven only by ports.
* ``make cell-breakdown-fault`` shows the script failing on a missing database, on the unplaced
  ``1_synth.odb`` and on a placed database checked against the routed stage's count. The checks that
  the classes and units add up to the placed count cannot be reached from an input and have not been
  seen to fail.
* Both databases predate the fixed outline of RTL freeze. A run with that outline can change the
  buffer, clock-tree and hold counts, while the logic, flip-flop and tie counts follow the netlist.
