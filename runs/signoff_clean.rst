Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 3b440fd, with ``build/`` a link to an empty cache
folder and seven flow threads (``make signoff FLOW_CPUS=8-14 NUM_CORES=7 SIGNOFF_CORES=7``). It
rebuilt every stage from the committed files: synthesis, floorplan, placement, the tree, routing,
GDS, the post-route repair stage, ``signoff run`` and the project's own checks.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - placement, after repair
     - +0.021
     - n/a
     - 878 buffers split the nets over 300 µm; every floorplan check passes (``make check-floorplan``
       run afterwards on the placed database)
   * - clock tree, after the hook's repair
     - +0.029
     - +0.045
     - branches balanced to 2.970, 2.954 and 2.989 ns against 2.989 ns; SRAM leads 0.616 to 0.698 ns
   * - global route, after repair
     - +0.063
     - +0.050
     - no overflow in the 18-row channel or anywhere; 46 hold buffers
   * - detailed route
     - n/a
     - n/a
     - no violation; 2.23 m of wire
   * - post-route stage, extracted as sign-off does
     - +0.040
     - +0.026
     - no slew or capacitance miss, so no repair round: ``eco: clean after 0 rounds of repair``

The global-route estimate (+0.063 ns) and the extraction (+0.040 ns) of the same layout are 23 ps
apart at the slow corner. The stage figures in the table are the flow's own reports, timed with the
flow's SDC (``scan_en`` free) right after each stage's repair. ``make stage-margins`` times the
stage databases with sign-off's functional SDC instead, and reads -0.013 ns after placement and
+0.054 ns after the tree for the same layout.

Sign-off
--------

Sign-off's run inside ``make signoff`` read the pending list of its own checkout, which still named
the first pass's slack misses, and that checkout had no recorded figures. Every check of the layout
passed; ``slack`` failed only on those rows::

   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        39 of 46 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

A separate ``signoff run --record`` on the same database, from a checkout of ae6714c with the stale
rows removed (29 min 43 s with eight jobs), ended::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS recife_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote the figures that ``runs/signoff.csv`` now holds. The next ``make signoff`` from a clean
checkout, at the same seven flow threads, must reproduce them within 2%.

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the same checkout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, eight chains, 128 bits each, no mismatch
   * - four-state reset
     - pass, 555 samples, no unknown control output
   * - idle power
     - pass, 12.153 of 92.769 mW, 13.1%
   * - clock-path transition against the SDC's 0.20 ns
     - pass, 188.8 ps at worst at the slow corner, 154.7 ps at typical
   * - SRAM clock lead
     - pass, 0.601 to 0.698 ns at slow, 0.265 to 0.320 ns at fast
   * - TopMetal2
     - pass, none drawn
   * - current density
     - pass
   * - layer RC correlation
     - pass, wire capacitance -0.46% and worst setup slack +0.063 ns estimated against +0.040 ns
       signed off, 23 ps apart
   * - stage margins
     - fail with the first pass's margins, -777 to -973 ps from sign-off; the margins derived from
       this run are in the flow settings
   * - whitener regression
     - pass, 5 to 8 multipliers give identical outputs, 4 and 9 are rejected
   * - hand-off views
     - 50 of 50 checks pass

The whole command took 1 h 59 min and ended::

   signoff: failed: signoff-run stage-margins
   make signoff elapsed 1:59:17

Second clean checkout
---------------------

``make signoff`` from a fresh clone of 88a9df5, which holds those recorded figures and no stale
pending row, was started with the same seven flow threads on other cores
(``make signoff FLOW_CPUS=0-6 NUM_CORES=7 SIGNOFF_CORES=7``). It rebuilt the same layout: the
repair stage again read +0.040 ns and +0.026 ns and had nothing to repair. Its sign-off ended::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks gave the same results as the table above: scan shift, four-state reset, idle power,
clock-path transition, SRAM lead, TopMetal2, current density, layer RC correlation (-0.46%, 23 ps),
whitener regression and the views (50 of 50) pass. The stage margins failed again, this time with
the margins taken from run ``r3`` that this checkout held (+53 to +147 ps above sign-off). The
margins derived from the clean run were committed after it and have not been checked by a run.
The whole command took 2 h 09 min and ended::

   signoff: failed: stage-margins
   make signoff elapsed 2:09:15

Third clean checkout
--------------------

``make signoff`` from a fresh clone of f97b15a (``make signoff FLOW_CPUS=0-6 NUM_CORES=7
SIGNOFF_CORES=7 CORRELATION_CPUS=0-6``) is the run that the block is signed off and released from.
That commit holds the margins derived from the clean run of 3b440fd as predictors, with every stage
still repairing to 0.05 ns, and writes the timing models without the SDC's driving cells. The flow
rebuilt the same layout once more: the repair stage read ``eco: round 1 extracted, setup 0.040 ns,
hold 0.026 ns, 0 slew or capacitance misses`` and had nothing to repair. Sign-off ended::

   PASS  slack        39 of 39 items passed, 128 s
   PASS  drc          3 of 3 items passed, 1775 s
   SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, eight chains, 128 bits each, no mismatch
   * - four-state reset
     - pass, 555 samples, no unknown control output
   * - idle power
     - pass, 12.153 of 92.769 mW, 13.1%
   * - clock-path transition against the SDC's 0.20 ns
     - pass, 188.8 ps at worst at the slow corner (173.8 ps at a register clock pin), 154.7 ps at
       typical (138.8 ps at a register clock pin)
   * - SRAM clock lead
     - pass, 0.601 to 0.698 ns at slow, 0.265 to 0.320 ns at fast
   * - TopMetal2
     - pass, none drawn
   * - current density
     - pass, 27.2% of the Metal1 limit at worst, every other layer and via under 2%
   * - layer RC correlation
     - pass, wire capacitance -0.46%, worst setup slack +0.063 ns estimated against +0.040 ns
       signed off, 23 ps apart
   * - stage margins
     - pass, -145, -153, -146 and -147 ps from sign-off for synthesis, placement, the tree and
       global routing (window -300 to 0 ps)
   * - whitener regression
     - pass, 5 to 8 multipliers give identical outputs, 4 and 9 are rejected
   * - hand-off views
     - 50 of 50 checks pass, largest Liberty difference 2.2 ps

The whole command took 2 h 08 min and ended::

   signoff: every step passed

Because the layout is the one the margins were derived from, the stage margins pass here on their
own data. The next section checks them on a run that they were not derived from.

Margins as repair targets
-------------------------

``make signoff`` from a fresh clone of ec1ee6d ran beside the third clean checkout, on cores 7 to 13
at the same seven threads. That commit differs from f97b15a only in its repair targets: placement,
the tree and global routing repaired setup to their own margins (+0.10, +0.16 and +0.17 ns) in
place of 0.05 ns. Each stage's slack rose, but sign-off's did not:

.. list-table::
   :header-rows: 1

   * - Stage (``make stage-margins``, slow scene)
     - f97b15a (ns)
     - ec1ee6d (ns)
   * - synthesis
     - -1.185
     - -1.185
   * - placement
     - -0.013
     - +0.066
   * - clock tree
     - +0.054
     - -0.049
   * - global route
     - +0.063
     - +0.198
   * - sign-off, setup and hold
     - +0.040 and +0.026
     - +0.029 and +0.028

The stage margins all held on this run, at -135, -64, -238 and -1 ps from sign-off. The global-route
estimate, however, lay 169 ps above sign-off, and the layer RC correlation failed::

   CHECK wire_cap: PASS -0.60% (limit 5%)
   CHECK setup_slack: FAIL +169 ps (limit 150 ps)

Sign-off passed every check but the record, which holds the figures of the other layout::

   FAIL  record       20 of 21 items passed, 0 s
         excepted_endpoints: 12740, recorded as 12744 (within 0.02)

The path that binds at sign-off on this layout,
``u_whitener.lane_gen[2].part_gen[1].late_gen.enable`` to ``u_whitener.wht_data[10]``, read +0.461
ns at global route and +0.029 ns extracted. Most of the 0.43 ns lies on two nets: the net of
``place16824`` (``sg13g2_buf_1``, six loads) grew from 54 to 73 fF, and the net of ``_111852_`` into
``wire17874`` from 49 to 81 fF. On the layout of f97b15a the same path reads +0.388 ns at global
route and +0.050 ns extracted, and the same two nets grow from 49 to 66 fF and from 50 to 80 fF, so
the error belongs to those nets and not to the repair. Repairing the estimate to a higher target
therefore worked on paths that were not the ones sign-off binds on. The flow keeps the 0.05 ns
targets (148ae34 reverts ec1ee6d), and the margins stay predictors.

Its other own checks passed: scan shift, four-state reset, idle power, clock-path transition, SRAM
lead (0.597 to 0.699 ns at slow, 0.265 to 0.318 ns at fast), TopMetal2, current density, whitener
regression and the views. The whole command took 2 h 13 min and ended::

   signoff: failed: signoff-run rc-correlation

The two nets were then read in sign-off's DEF of f97b15a. ``_021676_`` (``_111852_`` to
``wire17874``, one load) runs 251 µm on Metal5 and 49 µm on Metal4, and ``net16824`` (six loads)
109 µm on Metal2 and 145 µm on Metal3. The fitted layer RC gives Metal5 0.156 fF/µm and Metal2
0.084 fF/µm before the slow corner's factor of 1.12, while the first net extracts at about
0.22 fF/µm before that factor, once its pin is taken off. The fit is an average over every wire of a
layer, most of them short, and long wires with neighbours on both sides carry more coupling than
that average. A fit by wire length, or a coupling term for long nets, was not tried, and no
neighbour of either net was read.

Release checks
--------------

After the third clean checkout ended, ``signoff run signoff/recife_sme.toml --release`` ran on the
same build with the checkout at 55020c4, which empties ``signoff/pending`` and changes no design,
constraint or flow setting against f97b15a (10 min 38 s, eight jobs)::

   PASS  drc          3 of 3 items passed, 586 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report holds ``"release": true`` and names no check as not run. With the checkout at ac36d48,
``make own-checks xcheck`` passed on the same layout, since the scan-shift and idle-power scripts
had moved their clock-gate model to ``tests/cases/``. ``make faults`` then ran every fault target.
Two did not reach their checks, and both were repaired and run again:

.. list-table::
   :header-rows: 1

   * - Target
     - First result
     - Cause and repair
     - Result after the repair
   * - ``flow-ci-faults``
     - five of six caught, ``macro_overlap`` missed
     - the case looked for ``psd_bank1``, a name the power banks lost when they became an array, so
       it wrote no database; it now matches ``banks[1]`` and stops when an SRAM is not found
     - six of six caught
   * - ``net-correlation-fault``
     - stopped: no paths to rename
     - the renamed-nets case copies the paths of ``make net-correlation``, which had not run; the
       target now builds them first, from the post-route database that sign-off's SPEF belongs to
     - three of three caught

Every other target caught each of its faults: ``check-floorplan-faults`` (five checks),
``scan-shift-fault``, ``idle-power-fault``, ``clock-slew-fault``, ``tm2-spacing-fault``,
``current-density-fault``, ``correlation-faults``, ``cell-breakdown-fault``, ``views-check-faults``
(eight views) and ``unit-faults`` (eight benches). The flow and floorplan fault cases now also run in
``make ci``, so that a renamed instance cannot break them unseen again.
