First routed run
================

The RTL with five whitener multipliers and the trimmed ROMs was taken from synthesis to GDS on eight
pinned cores (``make place``, ``make cts``, ``make orfs-grt``, ``make gds``). The clock tree, its
timing repair and global routing each took several tries, recorded below. Placement met setup with
ideal clocks at +0.259 ns (TNS 0), with 59,143 cells.

Clock tree
----------

The post-tree hook reads ``flow/sdc/recife_sme_flow.sdc``, which leaves ``scan_en`` free so that hold
repair covers the shift paths. The first tries broke on that net:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup WNS after the tree (ns)
     - Cause
   * - 1
     - ``scan_en`` freed
     - -54.548 on 4,983 endpoints
     - ``scan_en`` drove 4,983 scan enables unbuffered, since it was constant through placement
   * - 2
     - ``repair_design`` in the hook
     - -4.985
     - 895 buffers on ``scan_en``, but an APB-clock input delay of 9 ns on it met the 7.407 ns
       crossing bound into the core flops
   * - 3
     - APB input delay on ``scan_en`` dropped
     - -3.707 on 4,485 endpoints
     - the core clock's 3.3 ns input delay leaves too little for a 5,000-load tree
   * - 4
     - ``set_false_path -setup -from scan_en``
     - +0.109
     - setup from ``scan_en`` is timed by the shift constraints at 25 MHz, in sign-off

Setup repair gave up on try 1, and tries 2 and 3 were stopped during setup repair. ``scan_en`` only switches in test mode, so its setup
is left to the shift mode. Its hold, and the hold of every scan data input, stay in the flow.

The fourth try built the tree in 14 s. The hook then buffered ``scan_en``, moved the SRAM clock pins
(below), repaired setup (no violations left) and hold (504 endpoints, 123 hold buffers, most on the
write data of ``fft_delay16``), and ended at +0.109 ns setup and +0.050 ns hold over both corners.

The hook moved each SRAM's read clock pin 5 to 7 tree buffers up its branch, until it led its
earliest read register by 0.45 ns at the slow corner. ``make clock-report`` on ``4_cts.odb``
(placement parasitics, one corner a session) read:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Lead before the move (ns, slow)
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - ``u_corner_turn.ct_bank0.macro/A_CLK``
     - -0.145
     - 0.460
     - 0.226
   * - ``u_corner_turn.ct_bank1.macro/A_CLK``
     - -0.010
     - 0.486
     - 0.241
   * - ``u_fft.fft_delay16.macro/B_CLK``
     - -0.086
     - 0.468
     - 0.185
   * - ``u_fft.fft_delay32.macro/B_CLK``
     - -0.015
     - 0.498
     - 0.273
   * - ``u_periodogram.banks[0].psd_bank.macro/A_CLK``
     - -0.062
     - 0.509
     - 0.238
   * - ``u_periodogram.banks[1].psd_bank.macro/A_CLK``
     - -0.207
     - 0.538
     - 0.248

``fft_delay16`` leads by only 0.185 ns at the fast corner, against the 0.2 ns required, and
``make clock-report`` fails on it. The lead shrinks with the cell delays, to about 40% of the slow
corner's, so the hook's target of 0.45 ns at the slow corner is too small. Write ports were not moved.

Insertion delay and skew of the registers, macros left out, from late arrivals of the rising edge:

.. list-table::
   :header-rows: 1

   * - Clock and branch
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk``, all
     - 4,693
     - 2.440 to 3.088
     - 0.648
     - 1.169 to 1.479
     - 0.310
   * - ``clk``, ungated
     - 796
     - 2.768 to 3.088
     - 0.320
     - 1.257 to 1.479
     - 0.222
   * - ``clk``, ``gate_fft``
     - 1,461
     - 2.469 to 2.860
     - 0.391
     - 1.194 to 1.478
     - 0.283
   * - ``clk``, ``gate_front``
     - 1,181
     - 2.440 to 2.735
     - 0.295
     - 1.169 to 1.377
     - 0.208
   * - ``clk``, ``gate_spectrum``
     - 1,255
     - 2.907 to 3.067
     - 0.160
     - 1.378 to 1.459
     - 0.081
   * - ``apb_pclk``, all
     - 286
     - 1.175 to 1.216
     - 0.040
     - 0.528 to 0.569
     - 0.041

The ``gate_spectrum`` branch runs about 0.4 ns later than ``gate_fft`` and ``gate_front`` at the
slow corner (means 3.036, 2.625 and 2.620 ns). The tree builder balances the gated branches against
the free one only coarsely, and half the core clock's skew lies between branches.

Global routing
--------------

Global routing on Metal2 to Metal5 ended without overflow. Usage was 46% on Metal2, 45% on Metal3,
8% on Metal4 and 4% on Metal5, for 3.12 m of wire. With global-route parasitics, setup read -0.572
ns (TNS -38.4 ns on 363 endpoints) before repair. Repair added 32 buffers, resized 29 cells and
inserted 72 hold buffers, and left +0.041 ns setup and +0.050 ns hold, with 62,479 cells. Antenna
repair found 63 violations, then 20, then none, with 21 diodes.

Detailed routing and the final stage
------------------------------------

Detailed routing took 18 minutes and ended with no violations after four optimization passes
(10,182 markers after the first pass, 6,002 after the second). Antenna repair after routing found 11
violations, inserted 31 diodes and routed again without violations, and ``check_antennas`` then
found none. The rows were filled with plain fill cells, and the final stage wrote ``6_final.odb``
and ``6_final.gds``. ``make layout-image-routed`` drew the routed block (density map, Metal5 and
TopMetal1). The picture in ``runs/layout_routed.png`` has since been replaced by one of a later run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, without fill
     - 62,510
   * - cell area
     - 887,165 µm², 53.2% of the core
   * - wire length
     - 2.26 m (Metal2 0.75, Metal3 1.14, Metal4 0.23, Metal5 0.13)
   * - router violations
     - 0
   * - antenna violations
     - 0, with 21 diodes from global routing and 31 from detailed routing
   * - setup WNS, TNS (flow's extraction)
     - -0.595 ns, -2.028 ns on 5 endpoints
   * - hold WNS, TNS (flow's extraction)
     - -0.069 ns, -1.826 ns on 59 endpoints
   * - power (flow's estimate)
     - 505 mW

Timing fell by 0.64 ns from global routing to the final extraction. The misses and their cause are
in the run record "First full sign-off run".

``make clock-report`` on ``6_final.odb`` with the flow's extracted parasitics (``RECIFE_PARASITICS=spef``)
read a core-clock register skew of 0.643 ns at the slow corner (2.275 to 2.919 ns) and 0.309 ns at
the fast corner, and 0.028 ns and 0.025 ns on ``apb_pclk``. Every macro led its read registers by
0.451 to 0.529 ns at the slow corner. At the fast corner ``fft_delay16`` led by 0.195 ns, 5 ps short
of the 0.2 ns required, and the other five by 0.208 to 0.255 ns.

Open
----

* Setup and hold after extraction, see the run record "First full sign-off run".
* ``fft_delay16``'s read clock leads by 0.195 ns at the fast corner. The hook's target of 0.45 ns at
  the slow corner should rise to about 0.55 ns, or be judged at the fast corner.
* The tree builder balanced latency with 54 delay buffers on ``clk`` and 5 on ``apb_pclk``
  (CTS-0036). Thirteen of them stand in series ahead of the ungated register tree
  (``delaybuf_41_clk`` to ``delaybuf_53_clk``, 1.4 ns), to match the gated branches. That delay is
  common to most paths, but it lengthens the core clock's insertion to 2.3 to 2.9 ns.

The first two items were closed by later runs. Run ``r3`` met sign-off's setup and hold (run record
"Closure: the second full pass"). The SRAM lead target is now 0.6 ns at the slow corner
(Recife-SME specification, Clock tree and gating). In the clean run of 3b440fd every macro led its
read registers by 0.601 to 0.698 ns at the slow corner and 0.265 to 0.320 ns at the fast one (run
record "Sign-off from a clean checkout").
