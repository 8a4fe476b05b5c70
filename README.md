# Recife-SME

Recife-SME is the spectral moment estimator of a phased-array weather-radar receiver. It takes each
range gate as a 64-pulse dwell of four range-oversampled complex samples, whitens each pulse, turns
the dwell around in two SRAM banks, windows and transforms each sub-gate with a 64-point FFT, sums
the periodograms, notches the clutter, and returns signal power, removed clutter power, mean velocity
and spectrum width for every gate. It runs at 135 MHz with one sample a cycle (release 1.3 adds a
150 MHz grade), is configured over APB3, and is built on IHP SG13G2 as one flat block with six SRAM
macros.

![Routed layout of release 1.3.1: cell density with Metal5 and TopMetal1 (release 1.3.1 run)](runs/layout_routed.png)

**Status: release 1.3.1 passes sign-off at both grades; one item open.** Main holds
release 1.3.1, release 1.3 with the sample port repaired: `s_ready` now waits for a free corner-turn
bank only before a sample 0, and no longer falls before a sample 255 that follows an idle cycle or
during a discarded run (Recife-SME interface, Sample stream). The block was laid out again from the
repaired RTL on release 1.3's outline, pins and grid, at 150 MHz (6.667 ns), and the same layout is
judged for the 135 MHz grade. `make signoff SIGNOFF_RECORD=--record` ran on 634bbd5, and the
post-route stage was then mended twice on the same flow databases, for the clock-pin slew of two
registers on a long trunk net of the FFT tree (935caa7, 3970e12). At 3970e12, `make eco` and
`make signoff-lines SIGNOFF_RECORD=--record` ended with `SIGNOFF PASS recife_sme_150: 29 passed` and
`SIGNOFF PASS recife_sme: 29 passed`, and every one of the project's own checks passed but one (run
record "Sample port repair"). The layer RC correlation, now judged on the routed database before
post-route repair, misses on slack by 62 ps (212 ps against 150 ps); the miss is listed in
`tb/pending` with its cause. `REVISION` still reads 0x13, so software cannot tell
release 1.3.1 from release 1.3.

Release 1.3, the release before, is a 150 MHz grade of release 1.2's function on a new base layout
that carries 63 spare-cell groups and a metal-set `REVISION` register (Recife-SME interface,
Release number). It is built from its own commit (`git checkout db813b3`, then `make signoff`),
where one `make signoff SIGNOFF_RECORD=--record` in a fresh clone ended `signoff: every step passed`
(run record "Release 1.3", The release run). Release 1.2 is release 1.1's layout with one
functional ECO: window code 3, which release 1.1 reserved, selects a rectangular window at half
gain, and `STATUS` bit 2 (`RESERVED_WINDOW`) is retired. It is built from its own commit
(`git checkout 00cd8a8`, then `make signoff`), where the RTL and testbench patches and the ECO script
are read (`git show 00cd8a8:eco/window_eco.tcl`, Recife-SME late changes). Releases 1.0 and 1.1 are
built from their own commits too (Releases).

**RTL freeze.** Releases 1.0 to 1.2 share the RTL frozen at commit 8a0874f and the outline fixed
from then on: die 1,756.80 × 1,254.96 µm (1.40:1), core 1,736.64 × 1,232.28 µm, sized for 53%
starting utilization of the frozen netlist (655,301 µm² of standard cells plus 484,043 µm² of SRAM).
Release 1.1 changed no RTL. Release 1.2 changed it by a patch that its build applied to a copy
(`git show 00cd8a8:eco/rtl.patch`), so that the frozen files still built release 1.1's layout. From
release 1.3 on, that change is part of `rtl/`, `tb/` and `model/`, and the flow builds the layout
from them. Release 1.3's RTL, which adds the `REVISION` register, was frozen at commit 32d5746 on the
same outline. Every RTL change after a freeze needs a reason from a report, a review or a failing test,
and a change to a signed-off layout is made as an ECO (Recife-SME late changes). Release 1.3.1
changes the sample port alone (634bbd5), for a unit-bench test that release 1.3 fails, and was laid
out anew by the flow rather than by ECO, so that the correlation and margin targets below are judged
on a run of their own.

The requirements name three window tables. Release 1.2 adds the fourth, rectangular one at the
system's request for elevations without ground clutter, as a change to those requirements (design
review, E5).

## Targets and results

**Release 1.3.1 figures, from the release 1.3.1 run** (run record "Sample port repair": the flow of
634bbd5, then the post-route stage and both sign-off lines of 3970e12 on the same flow databases).
Each is of the one release 1.3.1 layout. Release 1.3's figures are in its run record and at its
commit.

| Target | Specification | Result | Run, check |
|---|---|---|---|
| throughput | one gate every 256 cycles | 256 cycles (`bench_gate_cycles`) | release 1.3.1 run, both sign-off configurations |
| latency | 640 cycles at most | 488 cycles, worst gate of every run (3.25 µs at 150 MHz, 3.61 µs at 135 MHz) | same |
| testbench, gate-level simulation | every run passes | 16 of 16 on RTL, 24 of 24 on both netlists | same |
| sample port unit bench | `s_ready` high at sample 255 and through a discarded run | six dwell-boundary cases pass on the repaired RTL; release 1.3's RTL fails five of them | `make unit`, run record "Sample port repair" |
| coverage | 90% of lines and branches | 99.81% of lines, 99.83% of branches; the `REVISION` read (`rtl/apb_regs.sv` lines 201 and 202) is not reached, since the locked testbench never reads 0x050 (the `apb_regs` unit bench does) | release 1.3.1 run, both sign-off configurations |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors `rtl/fft64.sv` line 76, `rtl/moment.sv` line 439) | same |
| equivalence | every register of the layout against the RTL | `equiv` and `rtl` pass | same |
| setup, slow corner, 150 MHz | no negative slack | +0.140 ns (func, `m_ready` to `m_data[26]`), +2.533 ns (shift, 25 MHz) | same, `recife_sme_150` |
| setup, slow corner, 135 MHz | no negative slack | +0.880 ns (func) | same, `recife_sme` |
| hold, all corners and modes | no negative slack | +0.023 ns (fast corner, `u_sample_in.smp_data[6]` to a whitener scan input) | same, both |
| DRC, LVS | no marker | clean; density rules not checked by sign-off, no metal fill drawn, SRAMs checked as black boxes | same |
| static IR drop | 3% per rail, shared with the chip | 0.038% (0.453 mV) at 150 MHz, 0.034% at 135 MHz, *estimate*: typical-corner workload power, ideal feed points | same |
| die, pins, pin order | release 1.2's exactly | 1,756.80 × 1,254.96 µm; 208 pins and 276 shapes equal to release 1.2's abstract, in the same order on each edge | same, `make pin-table-check` |
| power at 150 MHz (goal) | at most 65.5 mW (`power_mw`) | 56.03 mW | same, `recife_sme_150` goal |
| power at 135 MHz (goal) | at most 59.0 mW (`power_mw`) | 50.46 mW | same, `recife_sme` goal |
| standard-cell area (goal) | at most 870,000 µm², spare cells included (`cell_area_um2`) | 835,428 µm² | same, both goals |
| spare cells | about 1%, no point of the rows farther than 150 µm from a group | 63 groups, 630 cells, 1.05% of 60,033 placed standard cells; 130.9 µm at worst | same, `make spare-check` |
| revision field | tells release 1.3 from 1.2, set by metal | `REVISION` = 0x13, as in release 1.3; 8 tie pairs adjacent, one cell of each wired | same, `make spare-check` |
| scan chains | eight, shifting | eight chains shift 128 bits each, no mismatch, at 669, 669, 669, 672, 671, 669, 670 and 282 flops | same, `make scan-shift` |
| clock-pin slew, typical corner | 150 ps (sign-off) | 90.2 ps | same, `clocks` |
| clock-path transition | 0.20 ns at every tree pin (SDC) | 150.4 ps at worst (slow corner, a tree buffer input); the first two forms of the post-route stage had left up to 324.3 ps on one FFT trunk net | same, `make clock-slew` |
| clock branch balance (plan) | branch means of `clk` within 0.08 ns | 0.046 ns at slow, 0.044 ns at fast | same, `make clock-lead` |
| SRAM clock lead (plan) | 0.6 ns at slow, 0.2 ns at every corner | 0.659 ns at slow, 0.266 ns at fast, at least | same |
| four-state reset | no unknown control output after reset | 555 samples, none unknown | same, `make xcheck` |
| TopMetal2 | none drawn | none | same, `make tm2-spacing` |
| grid current density | kit's DC limits | 18.4% of the Metal1 limit at worst, *estimate*: typical-corner currents | same, `make current-density` |
| idle standard-cell power | 15% of full load at most | 11.5% (8.93 of 77.85 mW) at 150 MHz, *estimate*: typical corner | same, `make idle-power` |
| layer RC correlation | capacitance within 5%, slack within 150 ps, both at global route against the routed database's extraction | -0.13% and +212 ps: the slack **misses** by 62 ps, open in `tb/pending` (cause: short Metal2 and Metal3 nets of 1x drivers on the whitener's worst path carry more coupling than the fitted layer RC gives); release 1.1's fit kept | same, `make rc-correlation` on `base/6_final.odb` |
| stage margins | each stage at or below sign-off, within 300 ps | -156, -48, -217 and -206 ps (synthesis, placement, tree, global route), with release 1.3's margins -2.05, -0.15, -0.17 and +0.09 ns, not derived again | same, `make stage-margins` |
| hand-off views | each checked against the database | 55 of 55 checks pass, the 135 MHz functional constraints view included | same, `make views-check` |

The timing figures of sign-off rest on the kit's SRAM Liberty views at each corner.

What release 1.3.1 leaves open, unchecked or thin: the layer RC correlation's slack misses (above).
`REVISION` reads 0x13 in release 1.3 and in release 1.3.1, so software cannot tell them apart; a
metal-only change of the revision ties could set a new value. Sign-off checks no density and no
metal fill is drawn, DRC and LVS see the SRAMs as black boxes, and IR drop, idle power and grid
current density rest on the typical corner. The locked testbench never reads `REVISION`, so its
read is covered only by the `apb_regs` unit bench. At 150 MHz the path from `m_ready` into the 64
`m_data` registers holds the worst setup slack (+0.140 ns). Hold keeps +0.023 ns at the fast corner,
30 ps less than release 1.3. The unit bench's new cases hold `bank_ready` low from sample 128 and
do not try `bank_ready` falling near the final `s_last`, or `marker_room` low together with no bank
free.

The placed size is planned at the measured 59,143 cells rather than the estimate, because the kit has
no full-adder cell and every flip-flop without a reset needs a tie, and the plan breaks it down by
unit and class. Release 1.1 shares each tie cell among up to eight pins and recovers power after each
repair, so the routed block holds 58,179 cells against 63,581 in release 1.0, and release 1.2 holds
58,164.

## Releases

| Release | Commit | Command | Verdict | Run record | Changes |
|---|---|---|---|---|---|
| 1.0 | b6ff26b | `git checkout b6ff26b`, then `make signoff FLOW_CPUS=0-6 NUM_CORES=7 SIGNOFF_CORES=7 CORRELATION_CPUS=0-6` | `SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults` | "Sign-off from a clean checkout", sections Third clean checkout and Release checks | first release |
| 1.1 | 12d10cc (flow and scripts); documents and run records follow it | `git checkout 12d10cc`, then `make signoff` | `SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults`; `--release`: `SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults` | "Release 1.1" | clock tree rooted at the registers' centre with 4x leaves and 8x levels, branches and SRAM leads trimmed after routing; shared tie cells; power recovery after each repair; layer capacitance fitted on long nets; goals of 59.0 mW and 855,000 µm²; the plan's clock budgets judged by `make clock-lead`; open items in `tb/pending` |
| 1.2 | 00cd8a8 | `git checkout 00cd8a8`, then `make signoff` | `SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults` (release 1.1's layout) and `SIGNOFF PASS recife_sme_eco: 31 passed; not applicable: rebuilt, levels, faults` (the ECO); `--release` of the ECO: `SIGNOFF PASS recife_sme_eco: 31 passed; not applicable: rebuilt, levels, faults` | "Release 1.2" | window code 3 selects a rectangular window at half gain and `STATUS` bit 2 reads 0, by a functional ECO on release 1.1's layout (`eco/` at 00cd8a8); ECO sign-off configuration with a `[frozen]` table; release 1.1's checks and the ECO's run side by side in `make signoff` |
| 1.3 | db813b3 (flow and scripts); records and documents follow it | `git checkout db813b3`, then `make signoff` (the release run added `SIGNOFF_RECORD=--record`) | `SIGNOFF PASS recife_sme_150: 28 passed` and `SIGNOFF PASS recife_sme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (150 and 135 MHz on one layout); `--release` of the 150 MHz grade: `SIGNOFF PASS recife_sme_150: 30 passed; not applicable: frozen, rebuilt, levels, faults` | "Release 1.3" | 150 MHz grade on a new all-layer layout, judged at 135 MHz too; 63 spare-cell groups; metal-set `REVISION` register at 0x050; slew-capped post-route branch trim; stage margins derived anew |
| 1.3.1 | 3970e12 (flow and scripts; the inputs of its flow stages before the post-route stage equal those of 634bbd5, on which the flow databases were built); records and documents follow it | `git checkout 3970e12`, then `make signoff` | `SIGNOFF PASS recife_sme_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` and `SIGNOFF PASS recife_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` (150 and 135 MHz on one layout); `rc_correlation` open in `tb/pending` | "Sample port repair" | `s_ready` waits for a bank only before a sample 0; a new layout from that RTL; after routing, a register clock pin over 0.18 ns moves to a leaf net and a slow tree buffer is sized up; the layer RC correlation judged on the routed database before post-route repair; stage margins of release 1.3 judged on a new run |

Main builds release 1.3.1. Each signed-off release is built from its own commit with the command in
its row. No script or patch of an earlier ECO or metal change is left that the release 1.3.1 layout
does not use: release 1.2's ECO files are read at 00cd8a8 (`git show 00cd8a8:eco/window_eco.tcl`). The release 1.2 run rebuilt release 1.1's final database byte for byte from 00cd8a8 as well.
For release 1.0, commit b6ff26b changes no RTL, constraint, flow script or flow setting against
f97b15a, whose clean run built the release, but `make signoff` has not been run on b6ff26b itself.
The command names the thread counts because the Makefile of b6ff26b defaults to eight flow threads,
and a layout repeats exactly only at the thread count it was built with. From release 1.1 on, the
defaults are those seven threads.

### Release 1.3.1

Release 1.3's sample port decided its registered `s_ready` as if sample 255 were taken in every cycle
that waited for it, and as if every sample of a discarded run could be a sample 0, so with no bank
free it could stall a dwell one sample short or a malformed stream for as long as `m_ready` stayed
low. The port now decides from the sample taken in the same cycle and its `s_last` (330f115,
634bbd5), and six new unit-bench cases fail on release 1.3's RTL and pass on the repaired one
(304c20e). The locked testbench, the unit benches, the whitener regression, coverage and the mutants
ran again and passed with release 1.3's figures.

`make signoff SIGNOFF_RECORD=--record` on 634bbd5 built the layout with the Makefile's defaults (flow
79 min). Its first post-route stage was clean, but both grades' sign-off then failed `clocks` on one
register clock pin, `u_fft.memory_enable`, at 155.2 ps against 150 ps at the typical corner. It and
`u_fft.stage1.out_im[9]` hang on `clknet_6_22_0_fft_clk_regs`, a level-6 trunk net of the FFT tree
that runs 300 µm each way from its 8x driver with 313 fF of wire. A first mend (935caa7) gave each
such pin a 4x buffer beside its register; both sign-offs then passed, but `make clock-slew` read five
pins of the same trunk over the constraints' 0.20 ns at the slow corner, 324.3 ps at worst, since
the trunk stayed as long as before. The post-route stage of 3970e12 moves such a register pin to the
nearest leaf net of its branch with room (177 and 167 µm away here) and sizes up any tree buffer
whose pins pass 0.18 ns at the slow corner (the trunk's driver to 16x). `make eco` (into a variant of
its own, then renamed `final`) and `make signoff-lines SIGNOFF_RECORD=--record` then ran on the same
flow databases:

```
135: SIGNOFF PASS recife_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
135: signoff: every step passed
150: SIGNOFF PASS recife_sme_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
150: clock_slew: PASS
150: CHECK setup_slack: FAIL +212 ps (limit 150 ps)
150: rc_correlation: OPEN, listed in tb/pending
150: views-check: 55 passed, 0 failed
150: signoff: every step passed
signoff: every step passed
```

The layer RC correlation now compares the global route estimate with sign-off's own extraction and
timing of `base/6_final.odb`, the routed database before post-route repair (`make signoff-routed`).
The capacitance agrees (-0.13%), but the slack reads +0.024 ns estimated against -0.188 ns
extracted, 212 ps apart against 150 ps. `make net-correlation` puts most of it on short Metal2 and
Metal3 nets of 1x drivers on the whitener's worst path, which carry 20 to 40% more capacitance,
mostly coupling, than the fitted layer RC gives, while the total over all nets agrees. Closing it
needs an estimate that sees the local wiring density and another layout run, so the miss stands in
`tb/pending` and `make rc-correlation` reports it as open. Judged as before, against the post-route
repair's database, release 1.3 had read -71 ps; like for like it was 414 ps apart.

On the same build, `make faults FLOW_CPUS=0-6 CORRELATION_CPUS=4-6` ran every fault target in 28 min
and ended `faults: every target passed`, the two new correlation cases included: the routed report
named with the post-route repair's database, and a copy of it whose `parasitics` check is marked
failed. No `--release` run was made on this build.

The stage margins stay release 1.3's (-2.05, -0.15, -0.17 and +0.09 ns) and were judged on this run,
which they were not derived from. Every stage lands inside the 300 ps window under sign-off's
+0.140 ns: synthesis at -156 ps, placement at -48 ps, the clock tree at -217 ps and global route at
-206 ps. Placement lies closest to sign-off, 48 ps under it.

| Figure | Release 1.3 | Release 1.3.1 |
|---|---|---|
| setup, slow corner, func | +0.125 ns at 6.667 ns; +0.865 ns at 7.407 ns | +0.140 ns at 6.667 ns; +0.880 ns at 7.407 ns |
| setup, shift at 25 MHz | +2.782 ns | +2.533 ns |
| hold, fast corner | +0.053 ns | +0.023 ns |
| `power_mw` | 55.77 at 150 MHz, 50.23 at 135 MHz | 56.03 at 150 MHz, 50.46 at 135 MHz |
| `cell_area_um2`, placed cells | 830,689 µm², 59,836 | 835,428 µm², 60,071 |
| wire length, vias | 2,179,013 µm, 376,509 | 2,224,327 µm, 377,871 |
| `clk` mean arrival at slow, skew over all registers | 2.221 ns, 0.548 ns | 2.106 ns, 0.504 ns |
| clock-path transition, slow corner (`make clock-slew`) | 177.2 ps | 150.4 ps |
| clock-pin slew, typical corner | 81.3 ps | 90.2 ps |
| layer RC correlation, capacitance and slack | +0.43% and -71 ps against the post-route repair's database | -0.13% and +212 ps against the routed database before it (open) |
| run time, seven threads | 62 min flow, 24 min post-route stage with report and GDS, 31 min both sign-offs, 32 min own checks and views | 79 min flow, 20 min for the last post-route stage with report and GDS, 47 min both sign-offs side by side, 30 min own checks, correlation, margins and views |

### Release 1.3

Release 1.3 folds release 1.2 into the base RTL, adds the `REVISION` register, and is laid out anew
at 150 MHz with spare cells, on release 1.2's outline, pins and grid. A trial at 6.667 ns of release
1.2's RTL with release 1.1's flow signed off at +0.153 ns (run record "Trial at 150 MHz"), so no
pipeline stage was added. The plan and its review (design review, G1 to G5) are in the specification
(Release 1.3: 150 MHz grade). The working build's run asked for three changes in the post-route
stage, each from its reports: setup repair sizes cells only (RSZ-0074 while buffering), nets whose
extraction misses a pin are routed again (sign-off's `parasitics` check failed on one tie net), and
the branch trim keeps each root load under 0.18 ns of slew and aims at 0.06 ns (`make clock-slew`
had missed on a 4x root load).

A fresh clone of db813b3 then ran `make signoff SIGNOFF_RECORD=--record` with the Makefile's
defaults in 2 h 29 min. Its flow databases are byte for byte the working build's, and its post-route
stage was clean after one round of repair. The verdicts:

```
135: SIGNOFF PASS recife_sme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
135: signoff: every step passed
150: SIGNOFF PASS recife_sme_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
150: signoff: every step passed
signoff: every step passed
```

The clone has no locked copy beside it, so `lock` is not applicable there, and `signoff lock` in the
working tree at the same locked files printed `LOCK PASS`. The record check renewed both grades'
rows (5f0e4d9) instead of judging them.

A second clone, of 5f0e4d9 with the renewed records, was laid beside the locked copy with its
`build/` a link to the release run's build, and `signoff run signoff/recife_sme_150.toml --release`
ran there on the same layout in 15 min 10 s: `SIGNOFF PASS recife_sme_150: 30 passed; not
applicable: frozen, rebuilt, levels, faults`, with `"release": true`, lock 3 of 3 and record 21 of
21. Its notes are those of earlier releases: density not checked, the kit's extra DRC rules not run
for a release of over 10,000 cells, the SRAMs checked as black boxes, and the two known mutant
survivors (`rtl/fft64.sv` line 76, `rtl/moment.sv` line 439).

On the same build, `make faults` ran every fault target in 30 min 15 s and ended `faults: every
target passed`: the CI flow checks, the floorplan check, the six own checks (the spare check with a
group removed and with a revision tie removed), the clock branch balance, the correlation checks,
the cell breakdown, the views check on eight damaged copies of the release run's views, the pin table
on a moved pin and the nine unit runners. The run record "Release 1.3" gives the runs, the
post-route changes and what went unchecked.

What the speed grade changed, release 1.2 against release 1.3 (release run):

| Figure | Release 1.2 (135 MHz) | Release 1.3 |
|---|---|---|
| setup, slow corner, func | +0.145 ns at 7.407 ns | +0.125 ns at 6.667 ns; +0.865 ns at 7.407 ns |
| setup, shift at 25 MHz | +3.154 ns | +2.782 ns |
| hold, fast corner | +0.040 ns | +0.053 ns |
| latency, throughput | 488 cycles (3.61 µs), 256 cycles a gate | the same cycles: 3.25 µs at 150 MHz, 3.61 µs at 135 MHz |
| RTL changes | | `REVISION` register: no flip-flop (4,971 registers in both); `apb_regs` grows from 781 to 818 cells (16 tie cells and 21 gates of read logic) and from 19,796 to 20,132 µm² in a stand-alone synthesis with the typical Liberty (run record "Release 1.3", The release run) |
| spare cells | none | 63 groups, 630 cells and 189 tie cells, 1.05% of the placed standard cells |
| `power_mw` | 50.01 | 55.77 at 150 MHz, 50.23 at 135 MHz (3.38 µJ over the workload in both) |
| `cell_area_um2` | 812,545 | 830,689 |
| placed cells | 58,164 | 59,836 |
| clock-path transition, slow corner | 157.4 ps | 177.2 ps |
| run time, seven threads | 15 min for the ECO and its synthesis | 62 min flow to `6_final.odb`, 24 min post-route stage with report and GDS, 31 min for both grades' sign-off side by side, 32 min more for the 150 MHz line's own checks and views |

### Release 1.2

Release 1.2 is release 1.1's RTL changed by `eco/rtl.patch`, with its testbench and model changed by
`eco/bench.patch`, and built by the ECO script `eco/window_eco.tcl` on release 1.1's layout. These
files are read at its commit (`git show 00cd8a8:eco/rtl.patch`). A fresh clone of 00cd8a8 ran
plain `make signoff` with the Makefile's defaults. It built release 1.1's layout and signed it off as
before, then applied the patches to a copy, synthesized the patched RTL, ran the ECO on release 1.1's
final database and signed off the result with the same limits. The two lines of checks ran side by side, and the
command took 2 h 21 min. The ECO started from release 1.1's final database byte for byte (md5
9799896d…, as in the release 1.1 run), and its layout is byte for byte the one that the ECO gave on
the working build. The verdicts:

```
1.1: SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
1.2: SIGNOFF PASS recife_sme_eco: 31 passed; not applicable: rebuilt, levels, faults
1.1: signoff: every step passed
1.2: signoff: every step passed
signoff: every step passed
```

`signoff run signoff/recife_sme_eco.toml --release` then passed on the same build (`"release": true`,
nothing left unrun, 10 min 25 s), with the notes that earlier releases had: density not checked, the
kit's extra DRC rules not run for a release of over 10,000 cells, SRAMs as black boxes. `signoff run --record`
renewed each configuration's record on the working build, whose two layouts are byte for byte the
release run's: the ECO's before the release commit, so the release run compared it (21 of 21), and
release 1.1's during the release run, whose sign-off still compared release 1.1's earlier record. On the same build `make faults` and `make window-faults` showed every
project check failing on its fault cases, on release 1.1's layout and views and on the ECO's, once a
Makefile ordering fault that kept `make clock-balance-fault` from reaching its check was mended
(791f6cc). The run record "Release 1.2" gives the ECO runs, the fault cases and what went
unchecked.

| ECO figure | Plan | Release 1.2 |
|---|---|---|
| cells added | 3 | 3 (`sg13g2_tielo`, `sg13g2_tiehi`, `sg13g2_a21o_1`) |
| cells removed | 8 registers and about 10 cells | 18 (8 registers, 8 gates, 2 repair buffers) |
| cells resized, moved | 0, 0 | 0, 0 |
| nets rerouted | about 40 cleared | 37 cleared by the ECO, 110 with changed wiring counted by sign-off |
| scan chains 3, 4 and 7 | 671, 670, 282 flops | 671, 670, 282 flops (from 673, 672, 286) |
| setup slack, func at slow (ns) | | +0.1453 before, +0.1454 after |
| setup slack, shift at slow (ns) | | +3.151 before, +3.154 after |
| hold slack, shift at fast (ns) | | +0.0394 before, +0.0400 after |
| `power_mw` | at most 59.0 | 50.05 before, 50.01 after |
| `cell_area_um2` | at most 855,000 | 813,107 before, 812,545 after |
| time (release 1.2 run, seven threads) | | 15 min for the patched copy, its synthesis (1 min 37 s) and the ECO stage (13 min 23 s, of which 8 min 41 s the script, beside release 1.1's sign-off), against 85 min for release 1.1's flow and post-route stage |

### Release 1.1

Release 1.1 is the same RTL, outline, pins, modes and targets as release 1.0, with less power and
less standard-cell area. A fresh clone of f9aa3ef ran `make signoff` with the Makefile's defaults;
its checkout was brought to 12d10cc, which changes the post-route stage, the record and the stage
margins but no input of the flow stages, and `make signoff` ran again on the same flow databases:
`signoff: every step passed`. `signoff run signoff/recife_sme.toml --release` then passed on the same
build (`"release": true`, nothing left unrun, 16 min), with the notes that release 1.0 had: density
not checked, the kit's extra DRC rules not run for a release of over 10,000 cells, SRAMs as black
boxes. The run record "Release 1.1" gives the runs, the tree experiments and what went unchecked.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| `power_mw` (sign-off, workload) | 65.44 | 50.05 |
| clock, sequential, combinational, SRAM power (mW) | 25.51, 22.72, 11.29, 5.91 | 10.69, 22.60, 10.85, 5.91 |
| `cell_area_um2` and cells | 899,783 µm², 63,581 | 813,107 µm², 58,179 |
| scan flip-flops | 4,979, 316,188 µm² | 4,979, 316,203 µm² |
| XOR, XNOR and other logic | 44,317, 411,313 µm² | 44,317, 409,873 µm² |
| tie cells | 5,135, 37,268 µm² | 1,219, 8,847 µm² |
| repair and port buffers | 6,402, 57,047 µm² | 6,355, 53,541 µm² |
| clock tree: gates, buffers and loads | 1,762, 66,686 µm² | 1,147, 22,745 µm² |
| hold cells | 939, 11,024 µm² | 125, 1,696 µm² |
| antenna diodes | 47, 256 µm² | 37, 201 µm² |
| `clk` insertion at slow, min, mean, max (ns) | 2.518, 2.738, 2.942 | 1.968, 2.214, 2.505 |
| `clk` insertion at fast, min, mean, max (ns) | 1.107, 1.205, 1.315 | 0.816, 0.924, 1.040 |
| `clk` skew over all registers, slow and fast (ns) | 0.424, 0.208 | 0.537, 0.224 |
| branch means of `clk` apart, slow and fast (ns, plan 0.08) | 0.204, 0.102 | 0.032, 0.014 |
| least SRAM lead, slow and fast (ns, plan 0.6 and 0.2) | 0.601, 0.265 | 0.667, 0.272 |
| setup and hold slack (ns) | +0.040, +0.026 | +0.145, +0.039 |
| layer RC correlation, capacitance and slack | -0.46%, 23 ps | -0.11% and -87 ps |
| stage margins under sign-off (ps) | 145, 153, 146, 147 | -151, -150, -155 and -157 |
| idle power | 13.1% | 11.7% (8.09 of 69.37 mW) |

Release 1.0's column is the clean run of f97b15a (sign-off report, `make cell-breakdown` and
`make clock-lead` on its layout). The clock tree shrank most: the stock tree put 16x buffers on
leaves of six sinks, a buffer every 100 µm, 293 loads and a chain of thirteen 16x buffers at the
head of the free-running branch. The plan now designs the tree (Recife-SME specification, Clock tree
and gating), and the hold cells fell with the insertion delay, since 5% OCV acts on less unshared
tree. The second full layout of this job (run record "Release 1.1", First full layout) met both
correlation targets too (-0.31%, -93 ps). `make buffer-need` bins the repair buffers by sign-off's
setup slack through them: of 6,355, 13 carry under 0.2 ns and 893 (the scan-enable tree) none in the
functional mode; most were added at placement for the 300 µm wire limit rather than for slack.

### Release 1.0

Release 1.0 is the block as built by `make signoff` from a fresh clone of f97b15a, whose figures
fill the first column of the table above. After that command had ended `signoff: every step passed` (2 h 08 min, seven flow
threads), the same checkout was brought to 55020c4, which empties the list of open items and
changes only documents, test runners and comments against f97b15a, and `signoff run
signoff/recife_sme.toml --release` was run on the same build (10 min 38 s). Both verdicts:

```
make signoff (f97b15a):   SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
--release (55020c4):      SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

The release run's report says `"release": true`, with nothing open and nothing left unrun. Its DRC
notes that density was not checked, that the kit's extra rules are not run for a release of over
10,000 cells, and that the SRAMs are checked as black boxes; its mutant check passes with two
survivors (`rtl/fft64.sv` line 76 and `rtl/moment.sv` line 439), which are listed in the
verification plan.

The release contains this repository at commit b6ff26b: the RTL (`rtl/`), the
testbench and unit benches (`tb/`, `tests/`), the reference model (`model/`), the constraints of
both modes (`flow/sdc/`), the flow settings and hook scripts (`flow/`), the sign-off configuration
with its locked limits (`signoff/`), the plan, interface, floorplan, verification and integration
documents (`doc/`) and the run records (`runs/`). The hand-off views are built from it and never
committed. `make views` in the clean run of f97b15a wrote them and `make views-check` passed 50 of
50 checks on them; `make views-check-faults` caught all eight damaged copies:

| View | File in `build/views/` | Check |
|---|---|---|
| GDS, fill included, SRAMs by reference | `recife_sme.gds` | top cell, macro references, fill, instances, box, no TopMetal2 |
| LEF abstract | `recife_sme.lef` | size 1,756.80 × 1,254.96 µm, 1.400:1, 206 pins on their sides and layers, supply on TopMetal1, Metal1 to Metal5 obstructed, TopMetal2 free |
| Liberty, functional mode | `recife_sme_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` | 200 ports at each corner within 20 ps of the block's own timing (2.2 ps at worst), clock pin capacitance and insertion delay |
| netlists | `recife_sme.v`, `recife_sme_pg.v` | 63,587 instances, ports, supply connections |
| SPEF | `recife_sme_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` | sign-off's three corners, 63,398 nets each |
| SDC | `recife_sme_func.sdc`, `recife_sme_shift.sdc` | self-contained, every port constrained, the same slack as the project's SDC in both modes |

On the same build, with the checkout at ac36d48, whose own-check scripts are those of the release,
`make own-checks xcheck` passed again, and `make faults` showed every project check failing on its
fault cases: the CI flow checks (six cases), the floorplan check, the five own checks, the
correlation checks, the net correlation check, the cell breakdown, the views (eight cases) and the
unit benches (eight). Two fault targets first failed to reach their checks. The macro overlap case
looked for an SRAM by a name the design no longer uses, and the net correlation fault did not build
the passing run it starts from. Both were repaired (d9f706b, 247bb59) and then caught every fault
(run record "Sign-off from a clean checkout", section Release checks).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `recife_sme.sv` is the top |
| `tb/` | the top-level testbench (locked), the unit benches and the list of open items (`tb/pending`) |
| `model/` | the bit-exact reference model, its self-check, and the generators of the test cases and ROM tables |
| `tests/` | test cases (`tests/cases/`) and unit bench runners (`tests/unit/`) |
| `flow/` | constraints by mode and grade (`flow/sdc/`), the ORFS settings and their hook scripts |
| `scripts/` | the run-time platform generator and the project's own checks |
| `signoff/` | the sign-off configurations of the 150 MHz grade (`recife_sme_150.toml`) and the 135 MHz grade (`recife_sme.toml`), their shared settings (`recife_sme.common.toml`), and the locked limits of each grade |
| `doc/` | specification, interface, design review, floorplan, integration notes, test plan |
| `runs/` | run records and the run table |

## Use

The tools the project needs are the `signoff` command, OpenROAD-flow-scripts with OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The IHP SG13G2 kit is read where it is
installed (`$PDK_ROOT`); nothing of it is copied into the repository.

The test command is `.ci/run`, which installs what the machine lacks and runs `make ci` with the
Makefile's defaults. From a fresh clone of de2d693 with an empty home folder it passed in 19 min 47 s,
alone on 15 cores, with the eight flow threads and sign-off jobs that were the defaults then. From a
fresh clone of 908d9a0, with an empty home folder and held to a single CPU beside other runs, it passed
in about 41 minutes; its time on seven free CPUs has not been measured. Release 1.2 added the ECO
configuration's `lock,design,bench` and the patched unit benches (4 min 21 s of a fresh clone); from a
fresh clone of c90a22d with an empty home folder, on CPUs 7-14 beside the release checks, it passed in
30 min 6 s. From release 1.3 on, `make ci` runs the 135 MHz configuration's `lock,design` in place of
those two steps, and its flow line overlaps the fault cases with placement and the early sign-off with
the placed checks. From a fresh clone of db813b3 with an empty home folder, pinned to the eight CPUs
7-14 beside the release run's flow, it passed in 15 min 3 s, and from a fresh clone of 54f6a50 with an
empty home folder, alone on the 15 cores, in 15 min 29 s. From a fresh clone of 935caa7 (release 1.3.1's
flow stages and scripts, less the last post-route change, which CI does not run) with an empty home
folder and a bare environment, pinned to CPUs 7-14 with `FLOW_CPUS=7-13` beside the post-route stage on
CPUs 0-6, it passed in 23 min 50 s, and from a fresh clone of d0c5fa3 (release 1.3.1's records), the
same way beside `make faults` on CPUs 0-6, in 20 min 7 s.

The flow runs `NUM_CORES` threads on the CPUs `FLOW_CPUS`, 7 on 0-6 by default, and sign-off
`SIGNOFF_CORES` jobs, 7 by default. Keep these defaults for `make signoff`, since a layout repeats
exactly only at the thread count it was built with. The correlation checks run their own three
threads (`CORRELATION_CORES`) on `CORRELATION_CPUS`, 12-14 by default. Release 1.0 put them on 0-6,
which moves them between CPUs but leaves the thread count as it was.

| Target | What it does |
|---|---|
| `make ci` | two lines side by side: case and model checks, four-state reset check, the unit benches and their faults, `signoff --only lock,design,bench,mutants,coverage` on the 150 MHz configuration and `--only lock,design` on the 135 MHz one (`make signoff-ci`); and the flow through global placement with its checks and their fault cases, on to detailed placement, `signoff --early` of both grades, the floorplan check and the spare-cell check on the placed database with their fault cases |
| `make bench` | the top-level testbench as sign-off runs it |
| `make unit` | every unit bench (also in `make ci`) |
| `make whitener-regression` | the short regression at each legal `WHITEN_MULTIPLIERS` |
| `make place` | the flow through detailed placement |
| `make views` | the hand-off views from the routed database (`FINAL_ODB`), into `build/views/` |
| `make views-check` | each view against that database; `make views-check-faults` shows it failing on damaged copies |
| `make eco` | the post-route repair stage on sign-off's extraction, into the `final` variant that sign-off reads |
| `make signoff` | every stage from a clean checkout to GDS and the post-route repair, then two lines side by side on the one layout, with their output prefixed `150:` and `135:`: `signoff run` of the 150 MHz grade with the project's own checks and the correlation and margin checks, and `make signoff-run-135` with the four-state reset check and the whitener regression; seven flow threads on CPUs 0-6 and seven sign-off jobs |
| `make signoff-lines` | the two lines of `make signoff` alone on the layout as built; `SIGNOFF_RECORD=--record` renews both grades' records |
| `make signoff-run-135` | `signoff run signoff/recife_sme.toml`, the sign-off of the 135 MHz grade on the same layout, with its own limits and constraints (`flow/sdc/recife_sme_func_135.sdc`) |
| `make own-checks` | scan shift, idle power, clock-tree slew, TopMetal2 spacing, grid current density and the spare cells and revision ties (`make spare-check`) on the signed-off layout |
| `make pin-table-check` | the views' abstract against release 1.2's pin table (`tests/cases/pins_release_1_2.csv`, written by `scripts/pin_table.py`); `make pin-table-fault` shows it failing on a moved pin |
| `make clock-report` | skew, insertion delay, the branch balance of `clk` (0.08 ns) and SRAM clock lead at the slow and fast corners on the clock-tree database; `make clock-lead` gives the same on the signed-off layout with sign-off's parasitics |
| `make rc-correlation` | total wire capacitance and worst setup slack, global route against sign-off's extraction of the routed database before post-route repair (`make signoff-routed`) at the slow corner; a miss with a row in `tb/pending` is open |
| `make signoff-routed` | `signoff run --only parasitics,slack` of the 150 MHz grade on `base/6_final.odb`, into `build/signoff_routed/`; its slack may miss, since the post-route repair follows |
| `make stage-margins` | each stage's setup slack, less its margin, against sign-off's slow-corner slack of the signed-off layout; a miss with a row in `tb/pending` is open |
| `make rc-fit` | fits the layer RC in `flow/layer_rc.tcl` to the nominal extraction of the routed block |
| `make net-correlation` | the worst paths net by net, global route against the same extraction as `make rc-correlation` |
| `make cell-breakdown` | cells and area by class and by unit, on the placed and the signed-off databases |
| `make buffer-need` | the repair buffers binned by sign-off's setup slack through them, on the signed-off layout |
| `make power-sources` | writes the IR check's supply feed points into the settings that both grades share, from the grid's TopMetal1 pins |
| `make layout-image` | a small picture of the placed design; `make layout-image-routed` for the routed one |
| `make unit-faults` | each of nine unit bench runners with one wrong expected value; each must fail and report that value |
| `make faults` | every fault target in turn (flow CI, floorplan, the six own checks, clock branch balance, correlation, net correlation, cell breakdown, views, pin table, unit benches); it goes on past a failure and lists the targets that failed |

`build/` holds every product and is never committed.
