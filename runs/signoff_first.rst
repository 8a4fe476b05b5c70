First full sign-off run
=======================

The routed design of the run record "First routed run" was signed off with every check, both modes
(func and shift) and the slow, typical and fast corners::

    signoff run signoff/recife_sme.toml --out build/signoff_full -j 8

The inputs were ``1_2_yosys.v``, ``6_final.odb`` and ``6_final.gds`` of the flow's base variant. The
configuration held the crossing entries below and 875 IR feed points written by ``make
power-sources``.

Verdict
-------

The run took 29 minutes, most of it in ``drc`` (1,742 s). It ended::

    SIGNOFF FAIL recife_sme (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure
     - pass
     - 49,300 cells, buffers and ties aside (at most 96,000)
   * - bench, coverage, mutants, gatesim
     - pass
     - lines and branches 100%; mutants 29 of 30
   * - equiv, rtl
     - pass
     - 4,982 and 4,997 registers proved; scan compared with ``scan_en`` and ``scan_mode`` at 0
   * - crossings
     - pass
     - 11 of 11 items; the shift-mode reset entry is taken on its reason
   * - placement, macros, grid
     - pass
     - check_placement clean; both supply nets fed
   * - routing, antenna
     - pass
     - 0 router violations, 0 opens, 0 shorts; 0 antenna nets
   * - corners, parasitics
     - pass
     - slow and fast RC are the nominal extraction times 1.12 and 0.88
   * - slack
     - fail
     - setup -1.135 ns; hold -0.070 ns (below)
   * - clocks
     - pass
     - port skew 0.285 ns at slow (at most 0.5); clock slew 141 ps at typical (at most 150)
   * - electrical
     - pass
     - worst capacitance 63.74 fF on a psd_bank0 data output (at most 64)
   * - sdc, constrained, exceptions
     - pass
     - 17 exceptions, each with its reason
   * - power
     - pass
     - 65.3 mW on the workload run at the typical corner
   * - ir
     - pass
     - 0.050% on VDD (0.595 mV), 0.057% on VSS (0.683 mV)
   * - drc
     - pass
     - 862 KLayout rules, no marker; density not checked
   * - lvs
     - pass
     - 150,360 instances, 62,878 nets, 208 ports
   * - goals
     - pass
     - 256 cycles a gate, latency 488 cycles
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet

Timing
------

Apart from ``record``, ``slack`` is the only check that failed. Its lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.135 ns (at least 0), u_corner_turn.read_count[1]$_DFF_PN0_/Q to u_corner_turn.bank_address[0][1]$_DFFE_PP_/D; 5 of 10226 endpoints miss, by 4.739 ns in all
   fail hold/func/slow_1p08V_125C: -0.037357 ns (at least 0), u_whitener.active_coef[21]$_DFFE_PP_/Q to u_sample_in.dwell_coef[37]$_DFFE_PN0P_/SCD; 8 of 10214 endpoints miss, by 0.1432 ns in all
   fail hold/func/typ_1p20V_25C: -0.036645 ns (at least 0), u_whitener.active_coef[21]$_DFFE_PP_/Q to u_sample_in.dwell_coef[37]$_DFFE_PN0P_/SCD; 14 of 10214 endpoints miss, by 0.28 ns in all
   fail hold/func/fast_1p32V_m40C: -0.069927 ns (at least 0), u_corner_turn.tag_spectrum[0][5]$_DFFE_PP_/Q to u_config.working_spectrum[6]$_DFFE_PN0P_/SCD; 63 of 10214 endpoints miss, by 2.273 ns in all
   fail hold/shift/slow_1p08V_125C: -0.037357 ns (at least 0), u_whitener.active_coef[21]$_DFFE_PP_/Q to u_sample_in.dwell_coef[37]$_DFFE_PN0P_/SCD; 8 of 15197 endpoints miss, by 0.1432 ns in all
   fail hold/shift/typ_1p20V_25C: -0.036683 ns (at least 0), u_whitener.active_coef[21]$_DFFE_PP_/Q to u_sample_in.dwell_coef[37]$_DFFE_PN0P_/SCD; 14 of 15197 endpoints miss, by 0.2804 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.06994 ns (at least 0), u_corner_turn.tag_spectrum[0][5]$_DFFE_PP_/Q to u_config.working_spectrum[6]$_DFFE_PN0P_/SCD; 63 of 15197 endpoints miss, by 2.273 ns in all

The five setup misses are all in ``u_corner_turn``: ``bank_address[0][1..3]`` and
``bank_ready[0..1]``. Their paths run from the read counter to registers at the corner-turn macro
pins, and cross the core on nets that placement buffered with ``sg13g2_buf_1`` cells. On the path
to ``bank_address[0][2]`` sign-off's slow corner reads 172 fF on two such buffers (0.79 and 0.88 ns
each) and 74 fF on the ``nand3_1`` before the register. The same path read +0.041 ns with global-route parasitics, -0.595 ns with the flow's
own extraction, and -1.135 ns at sign-off, whose slow corner scales the extracted capacitance by
1.12.

Every hold miss ends on a scan data input (``SCD``) or an SRAM data input, by at most 0.07 ns. The
flow repaired hold to +0.05 ns with global-route parasitics, and the extracted wires took up to
0.12 ns of it. Func mode counts these misses as well, because the kit's scan flops check ``SCD``
against the clock whatever ``SCE`` holds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - global route, after repair
     - global-route estimate
     - +0.041
     - +0.050
   * - final report of the flow
     - extracted, nominal, both corners
     - -0.595
     - -0.069
   * - sign-off
     - extracted, ×1.12 at slow and ×0.88 at fast
     - -1.135
     - -0.070

Repair after routing
--------------------

``make eco`` (``flow/scripts/eco_repair.tcl``) was tried on ``6_final.odb`` with sign-off's own
parasitics for the slow and fast corners, which reproduced sign-off's -1.135 ns and -0.070 ns
exactly. Setup repair resized 7 cells, and hold repair added 65 hold buffers. Detailed placement
then moved 609 cells, and the wires of their 1,117 nets were routed again without violations.
Sign-off's ``timing``, ``routing``, ``antenna``, ``placement`` and ``grid`` checks on the result
(variant ``eco1``) read:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ``eco1``
   * - setup, func, slow
     - -1.135 ns, 5 endpoints
     - -0.063 ns, 1 endpoint (``u_periodogram.write_data[6]`` to ``peak_value[4]``)
   * - hold, worst of both modes and three corners
     - -0.070 ns, 63 endpoints
     - +0.018 ns
   * - capacitance, slow
     - 63.74 fF
     - 64.38 fF on ``psd_bank0`` ``A_DOUT[4]`` (at most 64)
   * - antenna
     - 0 nets
     - 1 net on Metal4 into ``psd_bank0`` ``B_ADDR[2]`` (ratio 264.6, at most 200)

The rerouted nets broke one antenna rule, so antenna repair and another detailed route were added
to the script before fill. The new setup miss and the capacitance miss are on nets that were
rerouted because a neighbouring cell moved, so a second round from the patched database's own
parasitics is needed.

The second try (variant ``eco2``) ran the same repair with antenna repair after routing. One diode
was added, and the antenna loop then routed twice more although ``repair_antennas`` found nothing,
so the script now loops on ``check_antennas``, as the flow's own routing step does. The script was
changed while the session still read it, and the session stopped with a Tcl error after it had
written ``6_1_fill.odb``. The final stage and the GDS were then made with ``make orfs-do-6_report``
and ``make orfs-do-gds``. The same checks on ``eco2`` read:

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco2``
   * - setup, func, slow
     - -0.045 ns, 1 endpoint (``u_periodogram.write_data[6]`` to ``peak_value[4]``)
   * - hold, worst of both modes and three corners
     - +0.018 ns
   * - capacitance, slow
     - 64.39 fF on ``psd_bank0`` ``A_DOUT[4]`` (at most 64)
   * - antenna, routing, placement, grid
     - pass
   * - cells, wire
     - 62,736 cells, 890,867 µm², 2.26 m

``eco2`` was not put through the full run, and ``drc``, ``lvs``, ``equiv`` and the rest were not run
on it. A further round from ``eco2`` with its own parasitics, and with ``repair_design`` for the
macro output's load, is the next step.

Open items
----------

Each failing item of the base run has a row in ``signoff/pending``. The ``record`` row stays until
a run meets timing and is recorded with ``--record``. The base layout was not changed, and
``[files]`` still names it.
