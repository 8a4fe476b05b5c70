Trial at 150 MHz
================

Release 1.2's RTL (the fold of commit 2ce28b2, before the ``REVISION`` register) was synthesized and
placed at 6.667 ns with the release 1.1 flow unchanged apart from the period: ABC aims at 6,667 ps,
and the flow's constraints are the 150 MHz functional SDC with scan flip-flops, the clock gates, 5% OCV
derates and 0.22 ns setup uncertainty. ``make place`` and ``make timing-place`` ran on seven pinned
threads in a copy of the tree with a build folder of its own (run ``trial_150_place``). Synthesis took
1 min 16 s, global placement 3 min 14 s and the resize stage with its repair 4 min 4 s.

The placed timing by unit, at the slow corner with ideal clocks and placement parasitics
(``unit_timing.log``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ns)
     - Failing endpoints
     - Worst path
   * - ``u_whitener``
     - -0.042
     - 8
     - ``issue_valid`` to a multiplier's partial-product row register (``lane_gen[2].multiplier.sum_row[15]``)
   * - ``u_moment``
     - -0.038
     - 5
     - ``filtered_distance[2]`` to ``second_sum[13]``
   * - ``u_moment_stream``
     - -0.015
     - 2
     - ``m_ready`` (3.3 ns input budget) to the output register ``m_data[9]``
   * - ``u_periodogram``
     - +0.045
     - 0
     - read register to ``write_data[20]``
   * - ``u_config``, ``u_sample_in``
     - +0.052, +0.182
     - 0
     - dwell count to the working coefficients and the dwell tag
   * - ``u_fft``, ``u_corner_turn``, ``u_window``
     - +0.431, +0.717, +1.236
     - 0
     -
   * - ports, clock control, resets, APB
     - +1.873 and more
     - 0
     -

The stage ended at -0.049 ns worst and -0.243 ns total after its repair, with 57,038 standard cells
and 794,722 µm² of them, against -0.114 ns, 55,956 cells and 782,616 µm² for release 1.1 at 7.407 ns.
Every miss is under 1% of the period and lies in a path that the later stages repair (the flow's
margins put sign-off about 0.26 ns above the placement figure), so the report asks for no RTL change.
No pipeline register, split adder or registered port was added, and the latency stays 488 cycles at
worst with one gate every 256 cycles.

The SRAM paths with ideal clocks (the SRAM part of ``make timing-place``, run again on the same database):

.. list-table::
   :header-rows: 1

   * - Macros
     - Read data to read register (ns)
     - Registers to macro inputs (ns)
   * - corner turn, two single-port
     - +0.717
     - +5.195 and +5.364
   * - FFT delay lines, two dual-port
     - +0.585
     - +3.584 and +4.033
   * - periodogram banks, two dual-port
     - +0.585
     - +2.857 and +3.744

The read paths keep 0.585 ns before any clock lead, and the inputs have at least 2.86 ns to give, so
the release 1.1 lead budget (0.6 ns at the slow corner, 0.2 ns at every corner) holds at 6.667 ns.

The tree stage of the same copy (``make gds``, seven threads) traced why the tree builder moves the
roots, which release 1.1 left open. ``flow/scripts/clock_roots.tcl`` placed the three gates and the
free-running root beside the registers' centre, (908.2, 647.9) µm. After the tree, each sat at the
centre of the bounding box of its own sinks on the placed database, within one row:

.. list-table::
   :header-rows: 1

   * - Root
     - Sinks
     - Bounding-box centre of the sinks (µm)
     - After the tree (µm)
   * - ``gate_fft``
     - 1,465
     - (698.4, 627.5)
     - (698.4, 635.0)
   * - ``gate_front``
     - 1,183
     - (752.2, 808.9)
     - (752.2, 812.7)
   * - ``gate_spectrum``
     - 1,259
     - (1,389.8, 627.5)
     - (1,387.2, 631.3)
   * - ``gate_apb``
     - 236
     - (922.6, 1,035.7)
     - (922.6, 1,031.9)
   * - free-running root
     - 792
     - (878.4, 812.7)
     - (878.4, 808.9)

The tree builder moves each clock gate, and the 2x buffer that roots the free-running registers, to
the centre of its output net's box, and the legalization after the tree moves it by up to a row. The
positions were read from the trial's ``3_place.odb`` and ``4_1_cts.odb``, not traced inside the tool. The plan keeps that (Recife-SME
specification, Tree structure). The post-tree hook then balanced the four branch means to 2.367 to
2.384 ns at the slow corner, each SRAM led its read registers by 0.649 to 0.789 ns, and the stage
ended at +0.002 ns setup (with the 0.05 ns margin) and +0.049 ns hold.

The same copy ran on through routing and the post-route stage (``make gds``, ``make eco``), and
sign-off judged its layout with ``signoff/recife_sme_150.toml`` (four jobs). It had no spare cells and
no ``REVISION`` register, so it is a trial, not release 1.3. The verdict was ``SIGNOFF FAIL
recife_sme_150: 29 passed; failed: record``, the record failing only because ``runs/signoff.csv`` had
no row for the new configuration yet. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial at 6.667 ns
   * - setup slack, func, slow corner
     - +0.153 ns (shift at 40 ns: +1.829 ns)
   * - hold slack, fast corner
     - +0.033 ns
   * - ``power_mw``
     - 55.70 (goal 65.5)
   * - ``cell_area_um2``
     - 823,883 (goal 870,000)
   * - clock-pin slew, typical corner
     - 140.4 ps
   * - static IR drop
     - 0.049%
   * - mutants
     - the two known survivors only (``rtl/fft64.sv`` line 76, ``rtl/moment.sv`` line 439)

The flow's own figures were +0.030 ns after global routing and +0.104 ns after the finish stage. The
trial therefore met 150 MHz with the release 1.1 flow, and the plan's RTL needs no timing change.
