Cell count
==========

The plan estimates about 32,000 placed cells. The first synthesis of the complete RTL, with eight
whitener multipliers, came out far above that, and ``WHITEN_MULTIPLIERS`` was set to 5, the legal
value nearest the estimate. The design was then synthesized and placed again on eight pinned cores
(``make place``). Synthesized counts are read from ``synth_stat.txt`` and leave out the ABC buffers
that the floorplan step strips (``remove_buffers``, RSZ-0026). Placed counts are standard cells after
detailed placement, with scan flops, tie cells and repair buffers, and without the six SRAMs.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Synthesized
     - ABC buffers
     - Synthesized without ABC buffers
     - Flip-flops
     - Placed
     - Placed cell area (µm²)
   * - 8
     - 104,569
     - 54,178
     - 50,391
     - 5,039
     - 59,474
     - 808,547
   * - 5
     - 101,432
     - 52,535
     - 48,897
     - 4,982
     - 58,799
     - 799,891
   * - 5, trimmed ROMs
     - 102,249
     - 52,941
     - 49,308
     - 4,979
     - 59,143
     - 802,914

Going from eight multipliers to five removed 1,494 synthesized cells and 675 placed cells, about 1% of
the design. The third row is the RTL that was laid out, after the window and twiddle ROMs were cut
down to the entries the design reads. ABC maps the smaller tables no smaller, and the placed count
moves by less than 1%. The placed design stays at 1.85 times the estimate of 32,000. Sign-off's size
check takes 64,000 cells as the planned size and allows the synthesized netlist, buffers and ties
aside, 1.5 times that (96,000). The first full sign-off run counted 49,300 there (run record "First
full sign-off run"). Placement adds 9,835 cells to the synthesized netlist of the third row: 5,143 tie
cells, 4,327 of them on the reset pins of flops that have no reset in the RTL, 3,322 fanout repair
buffers, 186 port buffers, and the rest from setup repair and the scan ports.
