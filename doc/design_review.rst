Recife-SME design review
========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported faults they could show.
A second review of the plan against the requirements added S1. Every later change to the architecture
gets the same review and a row here (A rows).

Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run or
flow run that covers it. Runs named ``test=...`` are runs of the top-level testbench
(``tb/recife_sme_tb.sv``); the test plan describes each one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After one apply, request and acknowledge are both 1. A core reset alone clears the acknowledge,
       so the APB side sees an apply pending forever and the core copies the old registers at release.
       An APB reset alone clears the request, so the core copies the default registers; in the copy
       cycle it copies a mix.
     - high
     - Each reset, synchronized into the other domain, clears that domain's half of the handshake. The
       core stages its copy and commits it only if no APB reset was seen from the request until three
       cycles after the copy. Configuration writes while an apply is pending, and an apply while one is
       pending or while the core is in reset, complete with ``apb_pslverr``.
     - ``test=core_reset``, ``test=apb_reset``, ``test=reset_min``
   * - R2
     - Gate A with Hann is followed at full rate by gate B with Blackman. B's code is captured before A
       is read out of its bank, so all four frames of A use Blackman. The whitener has the same hazard
       if it switches coefficients at port acceptance.
     - high
     - The window code and its reserved flag ride in the corner-turn bank tag. The whitener switches
       coefficients at its own dwell boundary.
     - ``test=reconfig`` (alternating window codes and coefficient sets, checked against the model)
   * - R3
     - With a free-running 64-cycle frame counter, a gate whose bank completes off the grid waits up to
       63 cycles, the next dwell collides with the read, and every second dwell stalls: 288 cycles a
       gate with continuous input.
     - high
     - Each FFT stage runs its sequence from a frame marker and keeps its delay line moving in between,
       so a gate's read starts in the cycle after its bank's last write.
     - ``test=workload`` (first dwell off any 64-cycle grid, ``gate_cycles``), ``test=stalls`` (one
       input stall, ``gate_cycles``)
   * - R4
     - After a drain the front end is stopped with ``s_ready`` high. Sample 0 enters the port register,
       the gate opens a cycle later, and sample 1 overwrites sample 0, so the first dwell of every scan
       is short and dropped.
     - high
     - The port registers and the skid buffer stay on the free-running branch, and the front end wakes
       when the skid buffer holds data.
     - ``test=idle`` (a dwell in the first cycle after every gate has stopped)
   * - R5
     - Software configures before traffic. The apply reaches ``clk``, but the working copy sits under a
       gate that only arriving data opens, so the acknowledge never comes and every later write fails.
     - high
     - The working copy and its copy control are on the free-running branch.
     - ``test=idle`` (apply with no traffic, wait for the acknowledge, then a dwell)
   * - R6
     - Two passes over the bank, a radix-2 divider for two quotients and a 16-cycle square root take
       about 205 cycles against 180, and the worst latency comes within 11 cycles of 640.
     - medium
     - The periodogram finds the peak while it writes the fourth sub-gate, the moment unit makes one
       pass, and the specification counts every step against 180 cycles.
     - ``FIGURE latency_cycles`` of every run that holds ``m_ready`` high; the cycle table in the
       specification
   * - R7
     - The plan used the corner value of 5.26 ns for the macro's clock-to-output. At a 0.2 ns clock
       slew and 28 fF it is 5.39 ns, 5.66 ns derated, and a scan flip-flop needs 0.32 ns of setup, so
       1.2 ns remains for wire and skew. The macro inputs need 1.0 to 1.4 ns of hold on about 300 pins.
     - medium
     - The corrected budget is in the plan. Read registers sit at the macro pins, and every macro is
       clocked at least 0.2 ns before its read registers.
     - ``make clock-lead`` on the layout of the clean run of 3b440fd (run record "Sign-off from a
       clean checkout", The project's own checks): each macro leads its read registers by 0.601 to
       0.698 ns at the slow corner and 0.265 to 0.320 ns at the fast corner
   * - R8
     - If ``m_ready`` is registered like the other inputs, a word that transfers at the end of cycle t
       is still presented in cycle t+1 and transfers again.
     - medium
     - ``m_ready`` drives the hold logic of the output registers directly.
     - ``test=workload`` (words counted against gates), ``test=stalls`` (random ``m_ready``)
   * - R9
     - With a notch half-width of 1 and bins of 80, 90 and 70 between edge bins of 120 and 110, the
       interpolation sums to about 345 against 240 and the removed power would be negative, in about
       half of the noise-only gates.
     - medium
     - Each notched bin's removed power has a floor of zero.
     - ``test=notch`` (noise-only gates at every half-width, and the floor case, against the model)
   * - R10
     - A pulse needs 20 real products in four cycles, so eight multipliers leave 12 slots idle.
     - medium
     - Not changed. Eight were planned, and the count may be set from 5 to 8 once trial synthesis
       gives the area. The count is chosen from the trial synthesis.
     - ``scripts/whitener_regression.sh`` at every legal ``WHITEN_MULTIPLIERS``; the run record "Cell
       count"
   * - S1
     - Dwells for channels 0 to 3 arrive, and channel 1's has ``s_last`` on its 255th sample. It is
       dropped and no word leaves, so channel 2's moments are taken as channel 1's and every later word
       stays one place off. The sticky framing bit cannot say which dwell was lost.
     - high
     - A drop marker (zero signal power with nonzero width, which no processed gate produces) takes the
       place of each dropped dwell in the moment stream, in order. A discarded run after a missing
       ``s_last`` queues one marker for every 256 samples, and a shorter surplus none. The reference
       model emits the same markers.
     - ``test=framing`` (each word checked against its slot)
   * - A1
     - The drop markers are a new source of back-pressure. A burst of one-sample dwells, each with
       ``s_last``, while ``m_ready`` is low would queue markers without bound.
     - medium
     - Up to four markers wait in order; while four wait, ``s_ready`` is low. No marker is lost.
     - ``test=framing``
   * - A2
     - The corner-turn pair sat back to back with its pins facing away from each other, so the read
       counter drove both banks' address and ready registers, 241 µm apart, over ``sg13g2_buf_1``
       drivers loaded with 74 to 172 fF. Sign-off of the first full pass found those five endpoints
       1.135 ns short of setup at the slow corner, where the flow's estimate had them met.
     - high
     - The banks face each other across an 18-row channel, and the read registers and the corner-turn
       control are placed at the pins before global placement. The floorplan check holds every read
       register within 50 µm of its pin. The die is reshaped to 1.400:1 in the same change.
     - ``make check-floorplan`` and sign-off's setup at the slow corner on the second pass (run
       record "Closure: the second full pass") and on the clean run of 3b440fd, the first with the
       18-row channel (run record "Sign-off from a clean checkout")
   * - A3
     - Each SRAM's read clock was moved up its tree to lead the read registers, which left
       ``fft_delay16``'s clock pin on a 16x buffer with four sinks over 450 by 1,103 µm: 155 ps of
       slew at the typical corner and only 0.195 ns of lead at the fast one. The gated branches also
       arrived 0.4 ns apart.
     - medium
     - Each clock gate drives one 8x buffer beside it, the gated branches are balanced against the
       latest branch, and each SRAM clock pin gets its own buffer beside it, tapped from the tree
       above its read registers for 0.6 ns of lead at the slow corner. The SDC bounds the clock-path
       transition at 0.20 ns.
     - ``make clock-lead`` and ``make clock-slew`` on the layout of the clean run of 3b440fd (run
       record "Sign-off from a clean checkout", The project's own checks)

Release 1.2
-----------

The plan of the release 1.2 change (specification, section Release 1.2 change) was reviewed in the same
way before the ECO was signed off, by a reviewer who had no part in it and was given the requirements,
the specification and the interface document. The change was an ECO on release 1.1's layout, built
from commit 00cd8a8, and is part of the base RTL from release 1.3 on. The layout checks named below
ran on the ECO layout through that commit's ``window-`` targets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A chain P, X, N loses X. If N's scan input moves onto X's scan input net and the hold buffers
       after X are swept with X, the new hop P to N lacks both X's clock-to-output delay and those
       buffers and can miss hold in shift mode by about 0.2 ns at the fast corner. Two removed flops in
       a row, bridged from the release 1.1 chain list, would leave N's scan input undriven.
     - medium
     - The ECO moves each removed flop's scan loads, buffers included, onto its scan input net one flop
       at a time on the current netlist, so both hops keep their buffers and runs of removed flops
       bridge in turn. The ECO extracts and repairs hold only where it misses.
     - sign-off's hold slack in shift mode at the fast corner and ``structure`` (no undriven net) on
       the ECO layout, and the scan shift check through every chain at its new length on it
       (``make window-own-checks`` at 00cd8a8)
   * - E2
     - Removing ``reserved`` from ``dwell_tag_t`` moves the window bits from ``dwell_tag[38:37]`` to
       ``[37:36]``, so the layout's ``dwell_tag[37]`` holds window bit 0 and the patched synthesis's
       ``dwell_tag[37]`` holds window bit 1. A check that pairs registers by name pairs the wrong bits.
     - medium
     - None in the RTL, since keeping the unused field would be dead code. Sign-off's equivalence
       check matches renamed registers, and the plan gives both names.
     - ``equiv`` of the ECO configuration: the next state of all 5,011 registers proved equal to the
       patched synthesis
   * - E3
     - The range argument said each windowed component lies in -16,384 to 16,383, but
       ``I = 32,767`` gives +16,384, and it said a twiddle adds at most two, but the largest rounded
       factor (1.0000282) adds 2.6 at twiddle 2. The bounds from twiddle 2 on were 2 to 8 low.
     - low
     - The sentences and the last five bounds are corrected (stage 6 370,784, ``A[k]`` 2,148,137,104),
       all still within their widths.
     - the testbench's full-scale tone on code 3 against the model (``test=windows``)
   * - E4
     - The noise in each bin scales with ``sum(W[n]^2)``: 23.63 for Hann and 16.00 for code 3. A
       ``NOISE`` level set for Hann removes 1.48 times the code 3 noise, and a tone at noise level
       read about 27% low in signal power in the reviewer's model runs.
     - low
     - The specification gives the four noise gains and says that a stream which mixes codes must apply
       a matched ``NOISE`` at each change of code. The block is unchanged, as asked.
     - documents only (specification, section Window; integration notes); no test
   * - E5
     - The ``ID`` register reads ``0x534D4501`` in both releases, so software cannot tell whether code
       3 is Hann with a flag or rectangular at half gain, and software that polled
       ``RESERVED_WINDOW`` now reads 0. The requirements name three window tables, and release 1.2 has
       four.
     - low
     - None in release 1.2, since the change keeps every register but ``STATUS`` bit 2. The
       integration notes tell the chip how the releases differ at the ports and registers, and the
       fourth table is recorded as a change to the requirements' three. From release 1.3 on, the
       ``REVISION`` register tells releases apart (Recife-SME interface, Release number).
     - documents only (integration notes, README)

Release 1.3
-----------

The release 1.3 plan (specification, section Release 1.3: 150 MHz grade) was reviewed in the same way
before RTL freeze, by a reviewer who had no part in it and was given the requirements and the release's
targets. The reviewer worked the cases on the trial's databases (run record "Trial at 150 MHz") and
on small runs of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``design.json`` gave ``clk`` a target of 6.667 ns, and the 135 MHz configuration's functional
       constraints run it at 7.407 ns. ``signoff run signoff/recife_sme.toml --early`` on the trial's
       placement failed ``sdc`` (``target/clk: 7.407 ns (at most 6.667)``) whatever the layout, and CI
       ran only ``lock,design`` on that configuration.
     - high
     - ``target_ns`` is the 135 MHz period, which both grades meet, and ``period_ns`` stays 6.667 ns
       for the testbench. Each grade's limits bind its own period. ``make early`` runs both
       configurations.
     - ``make early`` in ``make ci`` (both grades' ``sdc`` on the placed layout), and the 135 MHz line
       of ``make signoff``
   * - G2
     - The flow's floorplan step runs the kit's tie repair before any project hook. Run on a synthesis
       of ``metal_revision`` at 0x13, it deleted all 16 ``tie_high`` and ``tie_low`` cells, keep
       attribute and all, and put 8 unnamed ties in their place. ``REVISION`` still reads 0x13, so
       ``equiv`` and ``rtl`` pass, but no cell is left to rewire.
     - medium
     - The 16 cells and their nets are set dont-touch before the floorplan's tie repair, the project's
       tie sharing skips dont-touch ties, and each pair is placed and fixed beside its reader.
     - the spare-cell check on the final layout (all 16 cells under their names, each pair adjacent,
       exactly one of each pair loaded), with a fault case built without the protection
   * - G3
     - The stage margins in the flow settings are release 1.1's at 7.407 ns. The trial's synthesis
       reads -2.128 ns at 6.667 ns by the stage-margin method, so with the -1.18 ns margin synthesis
       sits 0.948 ns below zero, and the stage check fails on any run that signs off with
       non-negative slack.
     - medium
     - All four margins are derived again at 6.667 ns from release 1.3's first clean run, against the
       150 MHz configuration's slow-corner setup slack (the 135 MHz one reads about 0.74 ns more), and
       judged again on the release run.
     - ``make stage-margins`` and ``make rc-correlation`` on the release 1.3 run, with
       ``make correlation-faults``
   * - G4
     - The plan did not say how the 150 µm to a spare group is measured. A 9 by 6 grid covers an open
       core to 141 µm in a straight line, but with grid points that fall on a macro moved to the nearest
       row, the middle of the corner-turn channel (384, 616) µm is 187 µm from any group.
     - low
     - The distance is a straight line from a point of the rows to the centre of a group, which is
       stricter than to its nearest cell. A 9 by 7 grid of 192.96 by 176.04 µm cells leaves 131 µm at
       most, grid points on a macro move to the nearest free sites, and two groups stand in the
       corner-turn channel, whose middle is then 85 µm from a group. The floorplan document gives the
       grid (Spare cells).
     - the spare-cell check on the final layout (every row sampled on a fine raster), with a fault case
       that removes one group
   * - G5
     - The hand-off views held one functional constraints file, at 6.667 ns, so the 135 MHz chip had no
       constraints view at its own period.
     - low
     - ``make views`` also writes ``recife_sme_func_135.sdc`` from the 135 MHz constraints, and the
       integration notes say which view each grade uses.
     - ``make views-check`` (the 135 MHz view's clocks at 7.407 ns and its slack against the source)
