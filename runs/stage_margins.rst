Stage setup margins
===================

Each stage before routing reads the worst setup slack from its own estimate. Its margin is the slack
that it must reach so that sign-off is met: a stage's slack less its margin must lie at or below the
sign-off slack and no more than 300 ps below it. ``make -j3 stage-margins`` reads ``1_synth.odb``,
``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` at the slow corner in the functional mode, with the
run-time ``setRC.tcl`` and no other RC. Synthesis has no wire estimate and no buffering yet, so its netlist is resized by
``repair_design`` first. Placement times ideal clocks, and the clock tree and global route propagated
ones. The sign-off figure is the slow functional setup slack in ``build/signoff_full/report.json``, and
the check fails when that report did not read the final database in hand.

The first run used the databases of one base run of the flow, from synthesis to ``6_final.odb``, copied
to ``build/`` as each appeared. It estimated every stage with the fitted layer RC unscaled. No
sign-off report existed, so the reference was the nominal extraction of ``6_final.odb``, -0.595 ns.
Each margin is centred in the window: the stage's slack less the reference, plus 150 ps, rounded to
10 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ns)
     - Margin (ns)
     - Slack less margin (ns)
     - From sign-off (ps)
   * - synthesis
     - -1.185
     - -0.44
     - -0.745
     - -150
   * - placement
     - +0.179
     - +0.92
     - -0.741
     - -146
   * - clock tree
     - +0.071
     - +0.82
     - -0.749
     - -154
   * - global route
     - +0.055
     - +0.80
     - -0.745
     - -150

With zero margins every stage read 590 to 774 ps above sign-off. The synthesis netlist reads slow
because its reset and enable nets are not yet buffered (the reset tree's buffer drives 744 pins). The
later stages read fast because of the corner-turn nets along the SRAM's pin edge that the layer RC
record describes, so most of the placement, clock tree and global route margins is that one
shortfall. Once those nets are estimated closely, these margins will shrink, and they must then be
derived again.

The flow reads each margin as the setup target of that stage's repair (``SETUP_SLACK_MARGIN`` at the
time of the call). With margins this large, the repair after placement works to +0.92 ns, which is likely
to cost area and run time. Because the margins come from one run, a run with them applied must be
checked again with ``make stage-margins`` before they are trusted. The synthesis margin has no repair to
steer. It is a bar for the synthesized netlist.

At sign-off's slow corner
-------------------------

The check now times each stage at a single scene named slow, whose capacitance the run-time
``setRC.tcl`` scales by 1.12, as the flow's own slow scene and sign-off's slow corner are scaled. The
reference is ``setup_slack_func_slow_1p08V_125C_ns`` in sign-off's report, which must be present and
must come from the final database in hand (``CORRELATION_FINAL_ODB``, by default the final variant's
``6_final.odb``). The final variant did not exist yet, so the check was run on the same base run
against ``build/signoff_full``, which read ``base/6_final.odb``::

    make -j3 stage-margins CORRELATION_DIR=$PWD/build/correlation_slow \
      CORRELATION_FINAL_ODB=$PWD/build/flow/results/ihp-sg13g2/recife_sme/base/6_final.odb

.. code-block:: text

   stage_margins: sign-off setup slack -1.1350 ns (setup_slack_func_slow_1p08V_125C_ns in build/signoff_full/report.json, of build/flow/results/ihp-sg13g2/recife_sme/base/6_final.odb)
   CHECK margin_synth: FAIL +390 ps from sign-off (window -300 to 0 ps)
   CHECK margin_place: FAIL +180 ps from sign-off (window -300 to 0 ps)
   CHECK margin_cts: FAIL +101 ps from sign-off (window -300 to 0 ps)
   CHECK margin_grt: PASS -147 ps from sign-off (window -300 to 0 ps)
   stage_margins: margins centred in the window: synth=0.10 place=1.25 cts=1.07 grt=0.80

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ns)
     - Margin (ns)
     - Slack less margin (ns)
     - From sign-off (ps)
     - Centred margin (ns)
   * - synthesis
     - -1.185
     - -0.44
     - -0.745
     - +390
     - 0.10
   * - placement
     - -0.035
     - +0.92
     - -0.956
     - +180
     - 1.25
   * - clock tree
     - -0.214
     - +0.82
     - -1.034
     - +101
     - 1.07
   * - global route
     - -0.482
     - +0.80
     - -1.282
     - -147
     - 0.80

Three stages fall outside the window because the margins were centred on the nominal extraction. The
scaled capacitance moves placement by 214 ps, the clock tree by 285 ps and global route by 537 ps,
and sign-off's figure moves by 540 ps. Synthesis has no wire estimate and does not move. The centred
margins are not yet in the flow's settings, and a run with them must be checked again.

Later runs
----------

Neither set of margins above is in the flow settings now. Run ``r3``, which used the fitted layer
RC, failed the check with the first pass's margins, and the margins centred on it were -1.30, -0.20,
-0.06 and -0.03 ns (run record "Closure: the second full pass", The project's own checks on ``r3``).
The clean run of 3b440fd also failed with the first pass's margins, -777 to -973 ps from sign-off,
and the margins now in the flow settings (-1.08, +0.10, +0.16 and +0.17 ns) were derived from that
run (Recife-SME specification, Timing margins). The clean run of 88a9df5 held the margins of ``r3``
and failed, +53 to +147 ps above sign-off (run record "Sign-off from a clean checkout", Second clean
checkout). Placement, the tree and global routing now repair setup to the margins derived from the
clean run of 3b440fd, and no run has checked them yet.

Not checked
-----------

- Up to the runs of this record, no run of the flow had used these margins or the fitted layer RC.
- The first table was judged against the nominal extraction, because no sign-off report existed then.
- The final variant did not exist, so the slow corner's run read ``base/6_final.odb`` in its place.
- ``make correlation-faults`` showed the check failing on margins 5 ns too low (every stage +4,950 to
  +6,100 ps from sign-off) and on a final database that the report did not read, and the stage script
  failing on constraints without a clock.
