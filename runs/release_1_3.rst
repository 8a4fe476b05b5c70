Release 1.3
===========

Release 1.3 is the first all-layer layout since release 1.1: release 1.2's function with the
``REVISION`` register, 63 spare-cell groups and protected revision ties, closed at 150 MHz and judged
at 150 and 135 MHz on the one layout. This record covers the working build's run, the first run of
the release 1.3 base, the post-route changes that it asked for, and the release run from a fresh
clone of db813b3.

Working build
-------------

``make signoff`` ran on the working build (``build/`` a link to a cache folder, emptied of earlier
flow results) from commit 882eb1b, at the pinned defaults of seven flow threads on CPUs 0 to 6 and
seven sign-off jobs a line. The flow stages took 71 min to ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (flow's own figures, slow corner unless named)
   * - synthesis, floorplan
     - 2 min 20 s
     - 16 revision tie cells marked dont_touch; 63 spare groups (630 cells, 189 tie cells) placed before
       global placement, 16 of them moved 50 to 63 µm off their grid point by the macros
   * - placement
     - 12 min 14 s
     - 57,547 standard cells, 798,543 µm², -0.193 ns
   * - clock tree
     - 13 min 18 s
     - branch means 2.462 to 2.528 ns after balancing; -0.149 ns and -9.46 ns total after the
       stage's repair (whitener, periodogram and the ``m_ready`` path into ``m_data``)
   * - global route
     - 6 min 48 s
     - +0.053 ns setup, +0.052 ns hold after the stage's repair, no overflow
   * - detailed route
     - 31 min 15 s
     - no violation after the fifth iteration
   * - finish
     - 4 min 58 s
     - +0.008 ns setup, +0.002 ns hold, 59,833 cells, 829,910 µm²

The post-route stage then stopped. Its first extraction read -0.361 ns (470 endpoints) and branch
means 0.179 ns apart, since routing had sped up the spectrum branch by 0.30 ns and the free-running
one by 0.16 ns. The worst path ran from ``u_corner_turn.read_count[2]`` to
``u_corner_turn.gate_spectrum_cfg[6]``, both on the front-end branch, through a chain of six 1x repair
buffers of 0.30 to 0.53 ns each on a long wire. ``repair_timing -setup`` then failed with RSZ-0074 while
it buffered a net that the incremental global route held no route for. Setup repair in the stage now
sizes cells only (6192183), and a second ``make signoff`` ran the stage again on the same
``6_final.odb``: round 1 sized or moved 273 cells and balanced the branches, and round 2 read
+0.112 ns setup, +0.051 ns hold, branch means 0.036 ns apart and a least SRAM lead of 0.628 ns.

Sign-off of that layout failed one check in both grades: ``parasitics``, "1 of 59463 loaded nets have
no or partial parasitics", ``net500``, a shared ``sg13g2_tielo`` on eight address and BIST pins of the
first periodogram bank. Its route reached ``A_ADDR[6]`` and ``A_BIST_ADDR[6]`` only through the shape
of a neighbouring pin, which the extraction does not follow, so those two pins had no resistor in the
SPEF. The base route had left it so. Every other check passed in the 150 MHz run, with the record
failing only for want of a first row. The post-route stage now counts such nets as not clean and
routes them again (2e9239a). Run again on the same ``6_final.odb`` (28 min 14 s,
beside two sign-off runs), its round 1 found ``net500`` and cleared it with the 634 nets of its own
changes, and round 2 found no net without full parasitics, +0.112 ns setup and +0.051 ns hold.

Sign-off
~~~~~~~~

``make signoff-lines SIGNOFF_RECORD=--record`` then ran both lines on that layout (seven sign-off jobs
each, side by side, 43 min to the two verdicts)::

    135: SIGNOFF PASS recife_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    150: SIGNOFF PASS recife_sme_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record check renews the rows of ``runs/signoff.csv`` instead of judging them, so
it is not applicable in these runs. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz configuration
     - 135 MHz configuration
   * - setup slack, func, slow corner
     - +0.112 ns
     - +0.852 ns
   * - setup slack, shift (25 MHz), slow corner
     - +2.768 ns
     - +2.768 ns
   * - hold slack, fast corner
     - +0.053 ns
     - +0.053 ns
   * - ``power_mw`` (goal)
     - 55.77 (65.5)
     - 50.23 (59.0)
   * - clock, sequential, combinational, SRAM power (mW)
     - 11.99, 25.01, 12.21, 6.57
     - 10.80, 22.52, 10.99, 5.91
   * - ``cell_area_um2`` (goal 870,000)
     - 830,689
     - 830,689
   * - static IR drop
     - 0.058% (0.69 mV)
     - 0.052% (0.62 mV)
   * - clock-pin slew, typical corner
     - 81.3 ps
     - 81.3 ps
   * - coverage, lines and branches
     - 99.81%, 99.83%
     - the same runs
   * - mutants
     - 29 of 30, 19 of 20
     - the same draw

Coverage misses only the ``REVISION`` read (``rtl/apb_regs.sv`` lines 201 and 202): the locked
testbench never reads 0x050. The ``apb_regs`` unit bench reads it, but sign-off does not run unit
benches. The mutant survivors are the two known ones (``rtl/fft64.sv`` line 76, ``rtl/moment.sv``
line 439).

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS: eight chains of 669, 669, 669, 672, 671, 669, 670 and 282 flops, 128 bits each, no mismatch
   * - clock-path transition (``make clock-slew``)
     - **FAIL**: five pins over 0.20 ns at the slow corner, 219.6 to 222.4 ps, all on the net that the
       spectrum gate's root load drives (``clkgate_421774``, the loads ``clkmacro_1721787``,
       ``clkmacro_1921789``, ``clkbuf_regs_3_`` and ``clkbuf_0_spectrum_clk``). 142.6 ps at worst at
       the typical corner and 93.7 ps at the fast one.
   * - TopMetal2, grid current density
     - PASS: nothing drawn on TopMetal2; Metal1 at 26.5% of its limit at worst, *estimate*
   * - spare cells and revision ties (``make spare-check``)
     - PASS: 63 groups of the mix, 630 cells (1.05%), 130.9 µm at worst, 8 revision pairs adjacent
       and wired to 0x13
   * - branch balance and SRAM lead (``make clock-lead``)
     - PASS: branch means 0.035 ns apart at slow and 0.015 ns at fast; least lead 0.629 ns at slow
       and 0.253 ns at fast
   * - idle power (``make idle-power``)
     - PASS: 11.4% (8.84 of 77.48 mW of standard-cell power), *estimate* at the typical corner, with
       the workload at 6.667 ns. The line's own run had taken the bench's default period of 7.407 ns
       (12.4%, 8.77 of 70.54 mW); ``scripts/idle_power.sh`` now passes design.json's period (e55bf92)
       and was run again on the same layout
   * - four-state reset (``make xcheck``)
     - PASS: 555 samples, none unknown
   * - layer RC correlation (``make rc-correlation``)
     - PASS: wire capacitance +0.43%, slack -58 ps, with release 1.1's fit unchanged
   * - whitener regression
     - PASS: 5 to 8 multipliers give identical outputs, 4 and 9 are rejected
   * - hand-off views (``make views``, ``make views-check``)
     - PASS: 55 of 55 checks, the 135 MHz functional constraints view (``recife_sme_func_135.sdc``,
       ``clk`` at 7.407 ns) included
   * - pins against release 1.2 (``make pin-table-check``)
     - PASS: outline 1,756.80 × 1,254.96 µm, 208 pins and 276 shapes equal, in the same order

The line ended ``150: signoff: failed: own-checks stage-margins`` after 74 min, and the 135 MHz line
``135: signoff: every step passed``.

The clock-slew miss comes from the post-route stage's branch trim. The stage balanced the spectrum
branch by swapping its root's 8x load for a 4x buffer, and that buffer drives two SRAM clock branches
and two register trunks. The stage's own count of slew misses read 0, since it does not count the
SDC's clock-path limit, so nothing stopped the swap. The own check ran from ``make own-checks``,
which stops at its first failing check, so TopMetal2, current density and the spare check were run
again one by one (``make -k tm2-spacing current-density spare-check``). The post-route stage's trim
now chooses a root load of 8x or 16x only (committed after this run, and not yet run). The tree stage's
own trim may still leave a 4x root load where the post-route stage finds the branches balanced and
trims nothing.

Stage margins
~~~~~~~~~~~~~

Release 1.1's margins left synthesis 1,016 ps under sign-off on this run, as the design review
foresaw (G3); placement, the tree and global route lay 195, 195 and 128 ps under it. The stage
estimates were -2.084, -0.193, -0.213 and +0.053 ns against sign-off's +0.112 ns at 150 MHz. The
margins centred in the window, -2.05, -0.15, -0.17 and +0.09 ns, are now the flow's settings, which
the flow's repairs do not read, and ``make stage-margins`` run again with them put every stage
inside the window: -146, -155, -155 and -148 ps from sign-off. The release run will judge them again
on a fresh build.

Post-route trim with a slew cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-route stage of 8ea21e4 offers 4x, 8x and 16x root loads again, but drops a size that drives
the root net's pins over 0.18 ns at the slow corner, and counts a root load over that as unbalanced.
It ran on the same ``6_final.odb`` into a variant of its own (``make eco ECO_VARIANT=final_slew
FLOW_CPUS=7-13``, seven threads), and was stopped in its fourth extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted setup, hold (ns)
     - Branch means apart (ns)
     - Root-load slews at 4x, 8x, 16x, spectrum branch (ns)
     - Trim chosen
   * - 1
     - -0.361, +0.049
     - 0.179
     - 0.209, 0.117, 0.072: 4x dropped
     - free-running 8x; front-end 8x and a 4x buffer; FFT 4x; spectrum 8x and a 4x buffer;
       0.051 ns expected
   * - 2
     - +0.131, +0.051
     - 0.058
     - 0.220, 0.122, 0.075
     - front-end 4x; FFT 8x and a 4x buffer; spectrum 16x and a 4x buffer; 0.045 ns expected
   * - 3
     - +0.046, +0.028
     - 0.056
     - 0.217, 0.125, 0.081
     - a 4x buffer added to every branch, 0.047 ns expected
   * - 4
     - stopped during routing
     -
     -
     -

The cap kept the spectrum branch off the 4x load in every round; the worst root load chosen drove
its pins at 0.146 ns (FFT, 4x). Each trim landed 0.007 to 0.013 ns from its expectation, so the rounds
aimed at the stage's 0.04 ns target did not reach it, and round 2's trim moved the branches against
each other and cost 0.085 ns of setup and 0.023 ns of hold. The stage now aims at 0.06 ns (db813b3),
three quarters of the plan's 0.08 ns: on this database it then stops after round 1, in round 2's state
above. That is what the release run builds, since its flow databases equal the working build's
(``3_place.odb`` and ``4_1_cts.odb`` compared by md5 in a clone of 8ea21e4 that was stopped after the tree
stage, when the target changed).

The release run
---------------

A fresh clone of db813b3 in a cache folder (``build/`` a plain folder inside it) ran
``make signoff SIGNOFF_RECORD=--record`` with the Makefile's defaults: seven flow threads on CPUs 0
to 6 and seven sign-off jobs a line. It took 2 h 29 min and ended ``signoff: every step passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Took
   * - flow to ``base/6_final.odb``
     - 07:04
     - 62 min
   * - post-route stage (``final``), report and GDS
     - 08:06
     - 24 min (the stage 20 min 30 s)
   * - both grades' sign-off, side by side
     - 08:30
     - 31 min
   * - the 150 MHz line's own checks, clock lead, correlation, margins, four-state reset, whitener
       regression, views and pin table
     - 09:01
     - 32 min

``base/6_final.odb`` is byte for byte the working build's (md5 ``c0ae0f2f074756a2776ee6dc0d3f4932``),
and the post-route stage went as the slew-capped trial's first two rounds: round 2 read +0.131 ns
setup, +0.051 ns hold, branch means 0.058 ns apart (target 0.06 ns), no root load over the slew cap
and a least SRAM lead of 0.629 ns, and the stage ended ``eco: clean after 1 rounds of repair``
(``final/6_final.odb``, md5 ``25f342b37e7ea8cf629de0e836c2c850``).

.. code-block:: text

   135: SIGNOFF PASS recife_sme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   135: signoff: every step passed
   150: SIGNOFF PASS recife_sme_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   150: clock_slew: func slow_1p08V_125C (...): 7318 pins, worst ps: antenna 93.3, buffer 177.2,
        buffer_output 165.4, gate 82.6, gate_output 77.2, macro 85.0, port 36.0, register 113.0
   150: clock_slew: PASS
   150: clock_report: CHECK branch_balance: PASS 0.058 (limit 0.08 ns)
   150: clock_report: CHECK branch_balance: PASS 0.029 (limit 0.08 ns)
   150: CHECK wire_cap: PASS +0.43% (limit 5%)
   150: CHECK setup_slack: PASS -71 ps (limit 150 ps)
   150: CHECK margin_synth: PASS -159 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_place: PASS -168 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_cts: PASS -168 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_grt: PASS -161 ps from sign-off (window -300 to 0 ps)
   150: views-check: 55 passed, 0 failed
   150: pin_table: PASS .../build/views/recife_sme.lef against .../tests/cases/pins_release_1_2.csv
   150: signoff: every step passed
   signoff: every step passed

The clone has no locked copy beside it, so ``lock`` was not applicable there; ``signoff lock`` in the
working tree, whose locked files equal the clone's, printed ``LOCK PASS`` (74 files). With
``--record`` the record check renewed both rows instead of judging them (5f0e4d9).

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz configuration
     - 135 MHz configuration
   * - setup slack, func, slow corner
     - +0.125 ns
     - +0.865 ns
   * - setup slack, shift, slow corner
     - +2.782 ns
     - +2.782 ns
   * - hold slack, fast corner, both modes
     - +0.053 ns
     - +0.053 ns
   * - ``power_mw`` (workload energy)
     - 55.77 mW (3.382 µJ)
     - 50.23 mW (3.383 µJ)
   * - ``cell_area_um2``, placed cells, registers
     - 830,689 µm², 59,836, 4,971
     - the same
   * - wire length, vias
     - 2,179,013 µm, 376,509
     - the same
   * - static IR drop
     - 0.058% (0.69 mV)
     - 0.052% (0.62 mV)
   * - clock-pin slew, typical corner
     - 81.3 ps
     - 81.3 ps
   * - ``clk`` at the slow corner: mean arrival; skew over all registers; port-register skew in
       func (limit 0.5 ns) and in shift (limit 1.2 ns)
     - 2.221 ns, 0.548 ns, 0.205 ns, 0.278 ns
     - the same

The own checks of the 150 MHz line on the release layout: eight scan chains shift 128 bits each with
no mismatch (669, 669, 669, 672, 671, 669, 670 and 282 flops); idle standard-cell power 8.84 of
77.48 mW (11.4%, typical corner, workload at 6.667 ns); clock-path transition 177.2 ps at worst
(``clkbuf_5_8_0_fft_clk_regs/A``, slow corner), against 222.4 ps in the working build; no TopMetal2;
grid current density 26.5% of the Metal1 limit at worst; every spare-group and revision-tie check
(63 groups, 630 spare cells, 1.05% of 59,811 placed standard cells, 130.9 µm at worst, ``REVISION`` wired to 0x13).
``make clock-lead`` put the SRAMs 0.629 to 0.826 ns ahead of their read registers at the slow corner
and 0.255 to 0.323 ns at the fast one. The layer RC correlation held release 1.1's fit (+0.43%,
-71 ps), and the stage margins derived from the working build left every stage 159 to 168 ps under
sign-off.

The RTL change of release 1.3 is the ``REVISION`` register alone. Its size was measured apart from the
flow, by synthesizing ``apb_regs`` with ``metal_revision`` and ``sync_cell`` in Yosys (``synth
-flatten``, ``dfflibmap`` and ``abc`` on the kit's typical Liberty of the flow's platform) at db813b3
and at the commit before the register (8d40e0a's parent): 781 cells and 19,796 µm² before, 818 cells
and 20,132 µm² after, 16 of the 37 new cells tie cells, and 280 flip-flops in both. The block's
registers stay at 4,971 in both grades' sign-off.

Release checks
~~~~~~~~~~~~~~

A second clone, of 5f0e4d9 (the release commit with the renewed records), was made beside the
locked copy with its ``build/`` a link to the release run's build, and ``signoff run
signoff/recife_sme_150.toml --release`` ran there on the same layout (15 min 10 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recife_sme_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

On the release run's build, ``make faults FLOW_CPUS=7-13`` ran every fault target in 30 min 15 s,
beside the ``--release`` run, and ended ``faults: every target passed``. Each check failed on its
fault cases as it must: the CI flow checks (six cases), the floorplan check (five), scan shift, idle
power, clock slew, TopMetal2, current density, the spare check (a group removed, a revision tie
removed), the clock branch balance, the correlation and stage-margin checks, the net correlation,
the cell breakdown, the views check (eight damaged views of the release run), the pin table (a moved
pin) and the nine unit runners, the code-3 back-pressure runner included.

CI
--

``.ci/run`` passed from a fresh clone of 4c05813 with an empty home folder in 24 min 53 s, the flow on
CPUs 0 to 6 beside the 150 MHz line's views and the idle-power run. The flow line then ran its
fault cases beside placement and its early sign-off beside the floorplan and spare checks
(8679740). ``.ci/run`` passed from a fresh clone of db813b3 with an empty home folder, pinned to the
eight CPUs 7 to 14 beside the release run's flow, in 15 min 3 s. From a fresh clone of 54f6a50 (the
release commit's documents) with an empty home folder, alone on the machine's 15 cores, it passed in
15 min 29 s.

Not run or not checked
----------------------

* The working build had no ``--release`` run and no ``make faults``; both ran on the release run's
  build (Release checks).
* In the release run the clone had no locked copy beside it, so its two sign-off runs did not compare
  the lock; ``--release`` and ``signoff lock`` in the working tree did.
* The 8x/16x-only trim (e52b71d) was started once on the same ``6_final.odb`` into a variant of its
  own (``make eco ECO_VARIANT=final_trim``) and stopped unfinished: it expected 0.059 ns after
  round 1, measured 0.054 ns in round 2 against its 0.04 ns target, and was trimming a third time,
  adding a 4x buffer to every branch. It was replaced by the slew-capped trim above. Neither variant
  had a sign-off or clock-slew run.
* The layout picture is of the release run's layout.
* The post-route stage's branch balance of 0.058 ns at the slow corner meets its 0.06 ns aim with
  2 ps to spare, and the plan's 0.08 ns with 22 ps; a trim round landed up to 13 ps from its
  expectation on this layout.
* The moment stream's clock to output moved most against release 1.2 (``m_valid`` 4.141 ns at the
  slow corner in the timing model, 0.60 ns later), and ``m_ready`` needs 0.51 ns more hold. Both are
  within the port budgets that sign-off judged.
* Density is not checked by sign-off and no metal fill is drawn; the SRAMs are black boxes in DRC and
  LVS. IR drop, idle power and current density are typical-corner estimates.
* The locked testbench never reads ``REVISION``, so its read is the only uncovered code, and a mutant
  there would survive if drawn.
* The ``m_ready`` path into the 64 ``m_data`` registers needed repair at each stage at 6.667 ns
  (-0.213 ns after the tree stage, by placement estimate); it closed, but with little room.
