Release 1.2
===========

Release 1.2 makes window code 3 a rectangular window at half gain and retires ``STATUS`` bit 2, as a
functional ECO on release 1.1's signed-off layout (Recife-SME specification, Release 1.2 change;
Recife-SME late changes). Every run below started from ``final/6_final.odb`` of release 1.1, as
``make signoff`` builds it: the working build's copy of it is byte for byte the release 1.1 run's
(md5 ``9799896d2b3d9b8a48637253520e66bc``).

First ECO runs
--------------

The first run of ``eco/window_eco.tcl`` stopped after tying the sticky bit's read input low:

.. code-block:: text

   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
   Error: window_eco.tcl, 225 ODB-0369

No cell of the database is dont-touch. The script had listed the sticky bit's loads before the sweep
of dead logic, and one of them, the sticky bit's own next-state gate, was destroyed by the sweep, so
the script touched a freed object. The loads are now taken after the sweep, and the script requires
exactly one, the read multiplexer. The second run stopped in its own report (``STA-0100``,
``report_checks -through`` given a database instance instead of a pin). The third stopped while
tracing the chains for the scan report:

.. code-block:: text

   [ERROR FLW-0987] chain 0: 0 scan loads on u_window.in_phase.coefficient\[4\]

A repair buffer on that register's output drives both its functional loads and the next flop's scan
input, and the trace followed only buffers that serve scan inputs alone. The trace now follows any
buffer to the next scan input or to the chain's output port, and requires exactly one. The bridging
keeps the stricter rule, so that no functional load moves. The fourth run completed; the stage took
11 min 45 s, of which 7 min were the script, 3 min 50 s the flow's final report and 9 s the GDS.

The ECO run
-----------

.. code-block:: text

   window_eco: scan bridged around u_apb_regs.sticky[1]: u_apb_regs.sticky\[0\]$_DFF_PN0_/SCD now on next_coef\[39\]
   window_eco: dwell_tag[37]: _133478_/C tied high
   window_eco: dwell_tag[38]: _191851_/B tied high
   window_eco: u_window.operand_coefficient[15] takes bit 15 of table 3 through window_eco_table3
   window_eco: removed 18 cells
   window_eco: _131317_/B1 tied low
   window_eco: wires cleared on 37 nets
   window_eco: extracted, setup 0.145 ns, hold 0.034 ns, 0 slew or capacitance misses
   window_eco: chain 3, clk, 671 flops
   window_eco: chain 4, clk, 670 flops
   window_eco: chain 7, apb_pclk, 282 flops

Nothing missed on the ECO's own extraction, so no repair ran. The path through the new AO21 keeps
3.281 ns of setup slack at the slow corner. A second run of the script after a rewrite of its
legalization step gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - ECO run
   * - cells removed
     - 8 registers and about 10 cells
     - 18 (8 registers, 8 gates, 2 repair buffers)
   * - cells added
     - 3
     - 3 (``sg13g2_tielo``, ``sg13g2_tiehi``, ``sg13g2_a21o_1``)
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - about 40 cleared
     - 37 cleared; sign-off counts 110 whose wiring differs
   * - chains 3, 4 and 7
     - 671, 670 and 282 flops
     - 671, 670 and 282 flops

Sign-off of the ECO
-------------------

``signoff run signoff/recife_sme_eco.toml --record`` on the working build's ECO layout (31 min):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS recife_sme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proved the next state of all 5,011 registers of the layout against the patched RTL's
synthesis, although synthesis names the window tag bits and some FFT stage 3 registers differently
(design review, E2). ``frozen`` kept ports, pins, pin order, outline, placement and the clock tree,
less the 18 removed cells and the 8 removed clock sinks listed under ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - setup slack, func at slow (ns)
     - +0.1453
     - +0.1454
   * - setup slack, shift at slow (ns)
     - +3.151
     - +3.154
   * - hold slack, shift at fast (ns)
     - +0.0394
     - +0.0400
   * - ``power_mw``
     - 50.05
     - 50.01
   * - ``cell_area_um2``
     - 813,107
     - 812,545
   * - placed cells, registers
     - 58,179, 4,979
     - 58,164, 4,971
   * - wire length (µm), vias
     - 2,179,922, 371,864
     - 2,178,230, 371,721
   * - static IR drop
     - 0.037%
     - 0.037%

On the same layout: ``make window-xcheck`` (555 samples, none unknown), ``make scan-shift`` on the
ECO's chains (eight chains, 128 bits each, no mismatch, lengths as in the ECO's chain report) and
``make window-clock-lead`` (branch means 0.031 and 0.014 ns apart at slow and fast, least SRAM lead
0.668 and 0.273 ns) passed.
``make window-own-checks`` then passed on the same layout: idle standard-cell power 8.056 of 69.326 mW
(11.6%), clock-path transition 157.4 ps at worst (slow corner), no TopMetal2, grid current density 25.5%
of the Metal1 limit. ``make window-views`` wrote the views of the ECO layout and ``make
window-views-check`` passed 50 of 50 checks. ``make window-unit`` passed all twelve patched unit
runners. ``make window-faults`` caught every fault case on the ECO layout and its views: scan shift,
idle power, clock slew (on release 1.1's tree database, as for release 1.1), TopMetal2, current
density, the clock branch balance, and the eight damaged views.

The release run
---------------

A fresh clone of 00cd8a8 (``build/`` a link to an empty cache folder) ran plain ``make signoff`` with
the Makefile's defaults, seven flow threads and seven sign-off jobs, in 2 h 21 min. The flow databases
are byte for byte those of the release 1.1 run (``3_place.odb``, ``4_1_cts.odb``, ``base/6_final.odb``
and ``final/6_final.odb``, md5 ``9799896d2b3d9b8a48637253520e66bc``), and the ECO's layout is byte for
byte the working build's (``window_eco/6_final.odb``, md5 ``7550a314855c85bb72888ee88979e3b1``).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Took
   * - release 1.1 flow to GDS
     - 20:17
     - 63 min
   * - post-route stage (``final``)
     - 21:20
     - 22 min
   * - patched copy and its synthesis
     - 21:42
     - 1 min 37 s
   * - ECO stage (``window_eco``), beside release 1.1's sign-off
     - 21:44
     - 13 min 23 s (script 8 min 41 s)
   * - two lines of checks, side by side
     - 21:44
     - 60 min

.. code-block:: text

   1.1: SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   1.1: CHECK wire_cap: PASS -0.11% (limit 5%)
   1.1: CHECK setup_slack: PASS -87 ps (limit 150 ps)
   1.1: CHECK margin_synth: PASS -151 ps from sign-off (window -300 to 0 ps)
   1.1: CHECK margin_grt: PASS -157 ps from sign-off (window -300 to 0 ps)
   1.1: views-check: 50 passed, 0 failed
   1.2: SIGNOFF PASS recife_sme_eco: 31 passed; not applicable: rebuilt, levels, faults
   1.2: clock_report: CHECK branch_balance: PASS 0.031 (limit 0.08 ns)
   1.2: idle_power: PASS
   1.2: views-check: 50 passed, 0 failed
   signoff: every step passed

Every figure of the ECO's sign-off report equals the working build's but the bench's run time.

Release checks
--------------

On the same build, ``make faults`` ran every fault target of release 1.1's checks and ``make
window-faults`` the ECO's (39 min together). Every check failed on its fault cases as it must: the CI
flow checks (six cases), the floorplan check (five), scan shift, idle power, clock slew, TopMetal2,
current density, the correlation and stage-margin checks, the net correlation, the cell breakdown,
the views check (eight damaged views) and the eight unit runners; and on the ECO layout scan shift,
idle power, clock slew, TopMetal2, current density, the clock branch balance and the views check
(eight). One target did not reach its check:

.. code-block:: text

   faults: clock-balance-fault
   make[1]: *** No rule to make target '/work/rel12/build/flow/results/ihp-sg13g2/recife_sme//6_final.odb',
   needed by '/work/rel12/build/clock_balance_fault/weak_tree.odb'.  Stop.

The rule's prerequisite expands ``FINAL_ODB`` as make reads the Makefile, before ``ECO_VARIANT`` was
set further down, so the path lacked the variant. The variable is now set first (791f6cc, no flow
result changes), and on the same build ``make clock-balance-fault`` then caught the fault on release
1.1's layout:

.. code-block:: text

   clock_report: CHECK branch_balance: FAIL 0.663 (limit 0.08 ns)
   clock_balance: fault caught

``make window-faults`` passes ``FINAL_ODB`` itself, so its branch-balance case ran on the ECO layout
in the same pass.

Not checked
-----------

Density rules and metal fill, the SRAMs' insides (black boxes) and the kit's extra DRC rules, as in
earlier releases. Idle power, IR drop and current density are typical-corner estimates. The patched
bench runs code 3 only with ``m_ready`` high. The ECO script runs a full global route to get guides
before its incremental route; only the detailed route is incremental.
