Sample port repair
==================

Release 1.3's sample port decided the registered ``s_ready`` for the next cycle as if sample 255
were taken in every cycle that waited for it, and as if every sample of a discarded run could be a
sample 0. With no corner-turn bank free, ``s_ready`` therefore fell before a sample 255 that came
after an idle cycle and stayed low through a discarded run, although neither sample needs a new
bank. The prediction now reads the sample taken in the cycle and its ``s_last`` (330f115, 634bbd5),
and the block was laid out again from the repaired RTL. The same run is the first in which the
layer RC correlation is judged on the routed database before post-route repair and the stage
margins on a run they were not derived from.

RTL and benches
---------------

The sample port's unit bench gained six cases at a dwell boundary with no bank free (304c20e,
Recife-SME verification plan, Unit benches). The bench of 304c20e, built with the runner's
Verilator options against release 1.3's ``rtl/sample_in.sv`` (eb94aa4), fails five of them with
each of the three seeds. Seed 1::

   ERROR cycle 12405: complete dwell, gap 1: s_ready low with sample 255 next, bank_ready 00
   ERROR cycle 13229: complete dwell, gap 12: s_ready low with sample 255 next, bank_ready 00
   ERROR cycle 14053: discarded run, gap 0: s_ready low with surplus sample 0 next, bank_ready 00
   ERROR cycle 14089: discarded run, gap 0: s_ready low with surplus sample 3 next, bank_ready 00
   ERROR cycle 15109: discarded run, gap 1: s_ready low with sample 255 next, bank_ready 00
   ERROR cycle 15145: discarded run, gap 1: s_ready low with surplus sample 2 next, bank_ready 00
   ERROR cycle 16166: discarded run, gap 12: s_ready low with sample 255 next, bank_ready 00
   ERROR cycle 16202: discarded run, gap 12: s_ready low with surplus sample 2 next, bank_ready 00
   FAIL sample_in_tb: 8 errors

Only sample 255 straight after sample 254 with ``s_last`` passes there. On the repaired RTL all six
pass with every seed, and the runner takes about 11 s.

A first form of the repair also looked at a sample held in the port register. A port register that
holds leaves no room in the skid buffer, so ``s_ready`` falls in the next cycle anyway, and the held
terms could never change it; they were removed before the layout run (634bbd5).

On 634bbd5, before the layout run: the locked testbench 16 of 16; ``make signoff-ci`` with
coverage 99.81% of lines and 99.83% of branches and mutants 29 of 30 and 19 of 20 (the known
survivors ``rtl/fft64.sv`` line 76 and ``rtl/moment.sv`` line 439); ``make unit`` and
``make unit-faults`` passed.

The layout run
--------------

``make signoff SIGNOFF_RECORD=--record`` started on 634bbd5 in the working tree (``build/`` linked to
a cache folder, emptied first) with the Makefile's defaults: seven flow threads on CPUs 0 to 6.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Took
   * - flow to ``base/6_final.odb``
     - 20:29
     - 79 min
   * - post-route stage (``final``), first form
     - 21:53
     - 20 min with report and GDS
   * - both grades' sign-off, stopped after the ``clocks`` miss below
     - 22:13
     - 18 min

Setup after the clock tree stage was -0.068 ns by placement estimate (release 1.3: -0.213 ns), and
+0.024 ns at global route. The first post-route stage was clean after one round: setup -0.188 ns
and hold +0.048 ns on the routed database's extraction, then +0.150 ns and +0.023 ns, branch means
0.047 ns apart and a least SRAM lead of 0.666 ns. Both grades' sign-off then failed ``clocks`` on one
pin, with every check that had ended by then passing (lock, design, size, structure, placement,
grid, antenna, equiv, crossings, electrical, parasitics, corners, slack, bench, coverage, macros,
constrained, exceptions, sdc, routing, power, gatesim)::

   150: FAIL  clocks       14 of 16 items passed, 547 s
   150:         fail slew/func/typ_1p20V_25C: 155.23 ps (at most 150), u_fft.memory_enable$_DFF_PN0_/CLK; 1 of 4971 pins over

That register and ``u_fft.stage1.out_im[9]`` hang directly on ``clknet_6_22_0_fft_clk_regs``, a
level-6 trunk net of the FFT register tree, 200 and 250 µm from its 8x driver, and read 0.245 and
0.226 ns at the slow corner, over the SDC's 0.20 ns clock-path limit as well. The post-route stage
now gives every register clock pin over 0.18 ns at the slow corner a 4x buffer of its own beside the
register, and is clean only when none is left (935caa7). The run was stopped, and the post-route
stage and both sign-off lines ran again on the same ``base/6_final.odb``.

Second post-route stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 935caa7, ``make eco`` and then ``make signoff-lines SIGNOFF_RECORD=--record`` ran in the same
working tree on the same ``base/6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Took
   * - post-route stage (``final``), report and GDS
     - 22:35
     - 33 min
   * - both grades' sign-off, side by side
     - 23:08
     - 56 min (the kit's DRC deck alone 49 min in each)
   * - the 150 MHz line's own checks, clock lead, correlation, margins, views and pin table
     - 00:04
     - 23 min

The post-route stage found the two register clock pins at 0.246 and 0.227 ns in its first
extraction, buffered them beside their registers together with the setup, hold and branch repairs,
and was clean after one round: setup +0.149 ns, hold +0.023 ns, branch means 0.047 ns apart, least
SRAM lead 0.666 ns and no register clock pin over 0.18 ns.

.. code-block:: text

   150: SIGNOFF PASS recife_sme_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   135: SIGNOFF PASS recife_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   135: xcheck: 555 samples, 0 with an unknown control output
   135: signoff: every step passed
   150: scan_shift: PASS
   150: idle_power: idle 8.930 mW against full load 77.862 mW: 11.5% (limit 15%)
   150: clock_slew: func slow_1p08V_125C: 5 pins over 200.0 ps
   150: clock_slew: FAIL 4 corner and mode pairs over the limit
   150: clock_report: CHECK branch_balance: PASS 0.047 (limit 0.08 ns)
   150: clock_report: CHECK branch_balance: PASS 0.044 (limit 0.08 ns)
   150: CHECK wire_cap: PASS -0.13% (limit 5%)
   150: CHECK setup_slack: FAIL +212 ps (limit 150 ps)
   150: rc_correlation: OPEN, listed in tb/pending
   150: CHECK margin_synth: PASS -156 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_place: PASS -48 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_cts: PASS -218 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_grt: PASS -206 ps from sign-off (window -300 to 0 ps)
   150: views-check: 55 passed, 0 failed
   150: pin_table: PASS .../build/views/recife_sme.lef against .../tests/cases/pins_release_1_2.csv
   150: signoff: failed: own-checks
   signoff: failed, see the lines above that start 150: signoff: failed or 135: signoff: failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz configuration
     - 135 MHz configuration
   * - setup slack, func, slow corner
     - +0.141 ns (``m_ready`` to ``u_moment_stream.m_data[26]``)
     - +0.881 ns
   * - setup slack, shift, slow corner
     - +2.534 ns
     - +2.534 ns
   * - hold slack, fast corner, both modes
     - +0.023 ns (``u_sample_in.smp_data[6]`` to a whitener scan input)
     - +0.023 ns
   * - ``power_mw`` (workload)
     - 56.04 mW
     - 50.47 mW
   * - ``cell_area_um2``, placed cells, registers
     - 835,457 µm², 60,077, 4,971
     - the same
   * - wire length, vias
     - 2,224,501 µm, 377,893
     - the same
   * - static IR drop
     - 0.038% (0.453 mV)
     - 0.034% (0.407 mV)
   * - clock-pin slew, typical corner
     - 90.2 ps
     - 90.2 ps
   * - ``clk`` at the slow corner: mean arrival; skew over all registers; port-register skew in
       func (limit 0.5 ns) and in shift (limit 1.2 ns)
     - 2.106 ns, 0.677 ns, 0.197 ns, 0.429 ns
     - the same

``make clock-slew`` stopped ``make own-checks`` before its last three checks. ``make tm2-spacing
current-density spare-check`` then ran by hand on the same database: no TopMetal2, grid current
density 17.7% of the Metal1 limit at worst, and every spare-group and revision-tie check passed (63
groups, 630 spare cells, 1.05% of 60,035 placed standard cells, 130.9 µm at worst, ``REVISION``
wired to 0x13). ``make clock-lead`` put the SRAMs 0.666 to 0.795 ns ahead of their read registers at
the slow corner and 0.266 to 0.324 ns at the fast one.

The clock-slew miss
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   150: clock_slew: func slow_1p08V_125C clkbuf_6_22_0_fft_clk_regs/X (buffer_output) 263.7 ps, over 200.0
   150: clock_slew: func slow_1p08V_125C clkpin_eco22017/A (buffer) 264.0 ps, over 200.0
   150: clock_slew: func slow_1p08V_125C clkpin_eco22016/A (buffer) 304.1 ps, over 200.0
   150: clock_slew: func slow_1p08V_125C clkbuf_leaf_33_fft_clk_regs/A (buffer) 264.3 ps, over 200.0
   150: clock_slew: func slow_1p08V_125C clkbuf_leaf_18_fft_clk_regs/A (buffer) 324.3 ps, over 200.0

All five pins are on ``clknet_6_22_0_fft_clk_regs``: an 8x driver at (322, 790) µm with leaf buffers
at (395, 1085) and (352, 465), 300 µm each way, and the two buffers that the post-route stage put
beside the registers at (219, 903) and (522, 616). The net carries 313 fF of wire at the slow corner.
The new buffers took the registers' pins out of sign-off's view (its ``clocks`` check reads register
clock pins at the typical corner, 90.2 ps now) but left the trunk as long as before. The second
buffer's input reads 304.1 ps, where the register's pin had read 0.246 ns in the stage's first
extraction, since the rerouted net runs longer. 3970e12 moves such a register pin to the nearest
leaf net of its branch instead and sizes up any tree buffer whose pins pass 0.18 ns at the slow
corner. A trial session on ``base/6_final.odb`` with sign-off's parasitics of that database moved the
two registers 177 and 167 µm to leaf nets and sized the trunk driver to 16x.

Third post-route stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 3970e12, ``make eco ECO_VARIANT=final2`` ran on the same ``base/6_final.odb`` beside the second
run's last steps (20 min with report and GDS). Its first extraction found the two register pins and
the trunk driver, and the stage was clean after one round::

   eco: clock buffer clkbuf_6_22_0_fft_clk_regs (sg13g2_buf_8) drives its pins at 0.246 ns (cap 0.18 ns)
   eco: round 1, 2 register clock pins and 1 tree nets over 0.18 ns
   eco: clock pin u_fft.memory_enable$_DFF_PN0_/CLK moved from clknet_6_22_0_fft_clk_regs to clknet_leaf_174_fft_clk_regs, 176.6 um away
   eco: clock pin u_fft.stage1.out_im[9]$_DFF_P_/CLK moved from clknet_6_22_0_fft_clk_regs to clknet_leaf_27_fft_clk_regs, 167.0 um away
   eco: round 2 extracted, setup 0.149 ns, hold 0.023 ns, 0 slew or capacitance misses
   eco: round 2, branch means 0.046 ns apart (target 0.06 ns), 0 root loads over the slew cap
   eco: round 2, least SRAM lead 0.659 ns (target 0.62 ns)
   eco: round 2, 0 register clock pins and 0 tree nets over 0.18 ns
   eco: clean after 1 rounds of repair

The second run's ``final`` folders (results, logs, reports) were renamed ``final_935caa7`` and the new
variant's ``final``, so that both configurations and the own checks read it under the default name;
``make signoff`` at 3970e12 builds the same database in ``final`` directly. ``make signoff-lines
SIGNOFF_RECORD=--record`` then ran (00:50, both sign-offs 47 min, own checks, correlation, margins and views 30 min):

.. code-block:: text

   135: SIGNOFF PASS recife_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   135: xcheck: PASS
   135: signoff: every step passed
   150: SIGNOFF PASS recife_sme_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   150: scan_shift: PASS
   150: idle_power: idle 8.931 mW against full load 77.851 mW: 11.5% (limit 15%)
   150: clock_slew: PASS
   150: tm2_spacing: PASS, 0 violations
   150: current_density: PASS
   150: spare_check: PASS
   150: clock_report: CHECK branch_balance: PASS 0.046 (limit 0.08 ns)
   150: clock_report: CHECK branch_balance: PASS 0.044 (limit 0.08 ns)
   150: CHECK wire_cap: PASS -0.13% (limit 5%)
   150: CHECK setup_slack: FAIL +212 ps (limit 150 ps)
   150: rc_correlation: OPEN, listed in tb/pending
   150: CHECK margin_synth: PASS -156 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_place: PASS -48 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_cts: PASS -217 ps from sign-off (window -300 to 0 ps)
   150: CHECK margin_grt: PASS -206 ps from sign-off (window -300 to 0 ps)
   150: views-check: 55 passed, 0 failed
   150: pin_table: PASS .../build/views/recife_sme.lef against .../tests/cases/pins_release_1_2.csv
   150: signoff: every step passed
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz configuration
     - 135 MHz configuration
   * - setup slack, func, slow corner
     - +0.140 ns (``m_ready`` to ``u_moment_stream.m_data[26]``)
     - +0.880 ns
   * - setup slack, shift, slow corner
     - +2.533 ns
     - +2.533 ns
   * - hold slack, fast corner, both modes
     - +0.023 ns (``u_sample_in.smp_data[6]`` to a whitener scan input)
     - +0.023 ns
   * - ``power_mw`` (workload)
     - 56.03 mW
     - 50.46 mW
   * - ``cell_area_um2``, placed cells, registers
     - 835,428 µm², 60,071, 4,971
     - the same
   * - wire length, vias
     - 2,224,327 µm, 377,871
     - the same
   * - static IR drop
     - 0.038% (0.453 mV)
     - 0.034% (0.408 mV)
   * - clock-pin slew, typical corner
     - 90.2 ps
     - 90.2 ps
   * - ``clk`` at the slow corner: mean arrival; skew over all registers; port-register skew in
       func (limit 0.5 ns) and in shift (limit 1.2 ns)
     - 2.106 ns, 0.504 ns, 0.216 ns, 0.256 ns
     - the same

``make clock-slew`` read 7,306 pins in both modes at the three corners, 150.4 ps at worst at the slow
corner (a tree buffer input), against 324.3 ps in the second run. Grid current density is 18.4% of
the Metal1 limit at worst, and the spare check counted 630 spare cells among 60,033 placed standard
cells (1.05%, 130.9 µm at worst, ``REVISION`` wired to 0x13). ``make clock-lead`` put the SRAMs 0.659
to 0.795 ns ahead of their read registers at the slow corner and 0.266 to 0.322 ns at the fast one.
The layer RC correlation is that of the routed database, which the post-route stage does not
change, so it reads as in the second run. The stage margins read -156, -48, -217 and -206 ps from
sign-off's +0.140 ns, all inside the window. ``tb/pending`` lists only ``rc_correlation``.


Layer RC correlation
--------------------

``make rc-correlation`` now compares the global route estimate with sign-off's own extraction and
timing of ``base/6_final.odb``, the routed database before post-route repair (``make signoff-routed``:
``signoff run --only parasitics,slack -D variant=base``)::

   rc_correlation: wire capacitance 394.11 pF estimated on 59676 nets, 394.62 pF in sign-off's extraction on 59676 nets
   rc_correlation: worst setup slack 0.0243 ns estimated, -0.1880 ns in sign-off (setup_slack_func_slow_1p08V_125C_ns)
   CHECK wire_cap: PASS -0.13% (limit 5%)
   CHECK setup_slack: FAIL +212 ps (limit 150 ps)

The capacitance agrees and the slack misses by 62 ps. ``make net-correlation`` on the same two
databases puts the worst extracted path (``u_whitener.defer_index[1]`` to a multiplier sum row of lane
4) 362 ps below its estimate: +7 ps at launch, +295 ps in its stages and +60 ps at capture. Over the
200 worst paths the mean is 165 ps, 135 ps of it on short nets and 103 ps on nets routed in Metal2 and
Metal3. The nets that cost most are short nets of 1x drivers that the extraction gives 20 to 40% more
capacitance than the estimate, most of it coupling (``_092619_``: 43.9 fF with 21.3 fF of coupling
against 35.4 fF estimated, 190 µm, a ``sg13g2_nor2_1``), while the total over every net agrees
within 0.13%. The fitted layer RC is a mean over all nets, and the nets of the dense whitener
multipliers run among more neighbours than the mean. Closing it would need an estimate that sees the
local wiring density, and a new layout run to judge it. The miss stands in ``tb/pending`` with its
figure and cause, and ``make rc-correlation`` reports it as open.

Release 1.3's own figures were judged against the post-route repair's database (+0.43% and -71 ps);
like for like its global route and routed database were 414 ps apart.

Not run or not checked
----------------------

* The layout run was made in the working tree, with ``build/`` emptied first, not in a fresh clone.
  The first post-route stage's layout had only the part of its sign-off listed above. No
  ``--release`` run was made. On the third run's build, ``make faults FLOW_CPUS=0-6
  CORRELATION_CPUS=4-6`` ran every fault target in 28 min and ended ``faults: every target passed``,
  with the two new correlation cases (the routed report named with the post-route repair's database,
  and a copy of it whose ``parasitics`` check is marked failed). The tb/pending rule of ``make
  rc-correlation`` (a listed miss reads open, an unreadable input and a listed check that passes
  fail) was tried by hand in a scratch makefile, not as a fault target.
* The second run's layout (935caa7) has the sign-off and own checks above but is not the release;
  the release is the third run's layout (3970e12).
* The s_ready repair is checked at the sample port's unit bench. The locked top-level bench passes
  on it, but none of its runs offers sample 255 after an idle cycle or a discarded run while no
  bank is free. The new unit cases drop ``bank_ready`` at sample 128, and try neither
  ``bank_ready`` falling close to the final ``s_last`` nor ``marker_room`` low with no bank free.
  The unit bench still skips its bank check for a sample 0 right after an early ``s_last``, which
  release 1.3's port needed and the repaired one passes without.
* Hold is +0.023 ns at the fast corner, 30 ps less than release 1.3's, on a whitener scan input.
* ``REVISION`` reads 0x13 as in release 1.3.
* Density is not checked by sign-off and no metal fill is drawn; the SRAMs are black boxes in DRC
  and LVS. IR drop, idle power and current density are typical-corner estimates.

CI
--

``.ci/run`` passed from a fresh clone of 935caa7 with an empty home folder and a bare environment,
pinned to CPUs 7-14 (``FLOW_CPUS=7-13``) beside the second post-route stage, in 23 min 50 s, and from
a fresh clone of d0c5fa3 the same way beside ``make faults``, in 20 min 7 s.
