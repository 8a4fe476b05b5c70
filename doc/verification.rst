Recife-SME verification
=======================

The top-level testbench (``tb/recife_sme_tb.sv``, with its package ``tb/recife_tb_pkg.sv``) checks
Recife-SME at its ports and registers only. It was written from the specification and the interface
document, not from the RTL. It holds one instance of the block, ``dut``, with its default parameters,
and it reads its stimulus and expected words from the cases that the reference model generates into
``tests/cases``. Every run is one simulation, chosen with ``+test=NAME`` and, for the randomized runs,
``+seed=N``.

How the testbench drives the block
----------------------------------

``clk`` runs at the period given by ``+period_ns`` (7.407 ns if none is given), rounded to 1 ps.
``apb_pclk`` runs at 20 ns with its first rising edge at 13.3 ns, so the two clocks drift against each
other through every run. Inputs change one fifth of a ``clk`` period after a rising edge, or 2 ns after
an ``apb_pclk`` edge, and outputs are sampled at the edge. While ``s_valid`` or ``apb_psel`` is low, the
testbench puts random values on the rest of that port, including ``s_last``.

Every run starts with both resets low for 200 ns. A dwell is sent as the 256 entries of a case, with
``s_last`` and ``s_window`` as the case gives them. Configurations are written as all twelve
configuration registers (the case's writes over the reset values), then ``CONTROL.APPLY`` is written
and ``STATUS`` is polled until ``APPLY_PENDING`` falls. A configuration that must reach one exact
dwell is applied with the input held between dwells, so the dwell's first sample is accepted after the
acknowledge.

Random choices come from the testbench's own generator, seeded by ``+seed`` and the test name, so a
run gives the same sequence in every simulator and from every start state.

``scan_en`` stays low in every run. ``scan_mode`` is raised only around the stopped-clock resets of
the core reset run.

Checks in every run
-------------------

These checks run on every clock edge, whatever the test:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Moment words
     - Each word that transfers is compared with the next expected word of the case, in order. A
       drop marker is expected in the place of each dropped dwell, so a lost or repeated word fails
       at once. A word with nothing expected fails.
   * - Output hold
     - Once ``m_valid`` is high with ``m_ready`` low, ``m_valid`` and ``m_data`` must not change until
       the word transfers, unless the core is reset.
   * - Ports in reset
     - ``s_ready`` and ``m_valid`` are low while ``rst_n`` is low and for the next two ``clk`` edges.
       ``apb_pready`` is low while ``apb_presetn`` is low and for the next two ``apb_pclk`` edges.
       A reset in scan mode has no synchronizer, so only the first part applies to it.
   * - APB timing
     - Once the APB side is out of reset, ``apb_pready`` must be high in the first access cycle of
       every transfer. A transfer that waits 16 cycles fails.
   * - Latency
     - For every processed gate whose word leaves while ``m_ready`` has stayed high since the gate's
       last sample, the cycles from that sample's handshake to the word's handshake are counted. The
       worst must be 640 or less.
   * - End of run
     - Every queued sample is accepted and every expected word arrives.

The testbench keeps its own count of samples in each dwell, following the framing rules of the
specification, to find the last sample of each processed gate. In the framing test the number of
drop markers it derives must equal the number in the case.

Runs
----

The bench's list in ``design.json`` names the twelve runs that sign-off makes, and the table gives
each of them.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Drives and checks
     - Covers
   * - ``+test=workload``
     - Applies config 0 with no traffic, then sends the 20 dwells of the workload case with ``s_valid``
       and ``m_ready`` held high. The first sample arrives 37 cycles after a multiple of 64 cycles
       from the core reset. ``s_ready`` must stay high throughout and the words must come 256 cycles
       apart. A stretch of 3,200 idle cycles follows, in which no word may appear.
     - Throughput, latency and the power workload, R3 (off the 64-cycle grid), R6, R8 (words counted
       against gates)
   * - ``+test=stalls +seed=N``
     - Sends the workload dwells with random gaps in ``s_valid`` and a random ``m_ready`` with long
       low bursts, and holds ``m_ready`` low for 3,000 cycles, during which ``s_ready`` must stay low
       for at least 500. Then sends ten dwells with continuous input but for one single-cycle gap in
       the first dwell, with ``m_ready`` high. The words must come 256 cycles apart.
     - Back-pressure from ``m_ready`` to ``s_ready`` with no loss or reordering, R3 (one input stall),
       R8
   * - ``+test=reconfig``
     - Sends the eight reconfig dwells, whose window codes alternate, under configs 0 and 1 in turn.
       Each dwell's configuration is written and applied while the dwell before it is still entering,
       and is acknowledged before the dwell starts. Then six applies are written at random times from
       20 cycles before to 12 after a dwell boundary in continuous traffic. Each word must match one
       whole configuration, each apply must switch once, the dwells that started before the write keep
       the old values, and the dwell after the first boundary that the request certainly reached takes
       the new ones.
     - R2, apply against a dwell boundary
   * - ``+test=core_reset``
     - Resets the core alone for 500 ns at a random cycle of continuous traffic, first after one apply
       and then after two, and once while an apply waits in a held dwell. During each reset
       ``STATUS.CORE_RESET`` must read 1 and ``APPLY`` must be refused. A sample is offered from before
       the reset ends, and an APB read starts in the first ``apb_pclk`` cycle after it. The first dwell
       afterwards must give the words of the reset configuration, ``APPLY_PENDING`` must be 0, the
       configuration registers must keep their values, and ``COUNTS`` must restart from 0. A new apply
       must then take effect. Last, it resets the core three times in scan mode with ``clk`` stopped,
       each time while a gate's last bins pass from the FFT into the periodogram (described below).
     - R1 (core side), core reset in mid-traffic, core reset during a pending apply, first access
       after a reset, asynchronous clear of the control state, scan-mode reset bypass
   * - ``+test=apb_reset``
     - Resets the APB side alone in continuous traffic, in the access phase of a write to ``NOISE``.
       The write must not complete, the words and ``COUNTS`` must be unaffected, and every register
       must return to its reset value. ``ID`` is read in the first cycle after the reset. Then resets
       the APB side while an apply waits in a held dwell, which must drop the apply and keep the
       working configuration. Last, steps the start of an APB reset through the apply in 24 steps of
       one ``clk`` period from the ``APPLY`` write, and sends a dwell after each. Its word must match
       config 0 or config 1 as a whole, and both outcomes must occur.
     - R1 (APB side), APB reset in mid-traffic, APB reset during a pending apply and during a
       transfer, first access after a reset
   * - ``+test=reset_min +seed=N``
     - Resets the core, the APB side and both together for exactly 100 ns, each at a random time in
       random traffic with random ``m_ready`` and random APB reads, writes and an apply. Then steps a
       100 ns reset, of each kind in turn, through the apply handshake in 30 steps of one ``clk``
       period, from 45 ns before the ``APPLY`` access edge. After every reset the testbench waits for
       ``CORE_RESET`` to clear, applies config 0 and checks one dwell.
     - Minimum reset length, resets alone and together, resets in each cycle of a transfer between the
       clocks
   * - ``+test=framing``
     - Sends the framing case as one stream and checks each word against its slot, then checks
       ``COUNTS``, that ``FRAMING_ERROR`` is set and ``STATUS`` bit 2 is 0, that a write of 1 to bit 2
       changes nothing, and that ``FRAMING_ERROR`` clears when 1 is written to it. The dwells must
       start with every window code 0 to 3. Then sends eight 12-sample dwells with codes 0 to 3 and
       ``m_ready`` low. Four or five must be taken before ``s_ready`` stays low, and all eight markers
       must follow in order once ``m_ready`` rises.
     - Framing rules, drop markers, marker back-pressure, the sticky status bit, window code 3 in a
       dwell without ``s_last``
   * - ``+test=idle``
     - After 1,500 idle cycles, applies a configuration with no traffic; the acknowledge must come
       within 1 µs. Then starts 16 dwells, each a set number of cycles (0 to 128) after the previous
       word, 16 more a set number of cycles (1 to 380) after the previous dwell's last sample, and two
       after 4,000 idle cycles.
     - R5, R4 (a dwell in the first cycle after every unit has stopped, and as each unit stops)
   * - ``+test=apb_errors``
     - Reads ``ID`` and every reset value, writes all ones and random values to the configuration
       registers and reads them back. Writes to ``ID`` and ``COUNTS``, and reads and writes of
       unmapped and unaligned addresses, must complete with ``apb_pslverr``, change nothing and read 0.
       With an apply waiting in a held dwell, configuration writes and a second ``APPLY`` must be
       refused, and the dwell after the apply must use the values from before the refused writes.
       ``APPLY`` must be refused while the core is in reset. ``COUNTS`` must read 4 words and 2 markers
       after that traffic.
     - Every error case of the interface document, register reset values and read-back, ``COUNTS``
   * - ``+test=windows``
     - Sends the eight dwells of the windows case back to back and checks every word against the
       model, that all four codes start dwells, that ``STATUS`` bit 2 stays 0 and that a write of 1 to
       it is ignored. Then sends the extremes case under its schedule (config 1 for dwells 5 and 7),
       applying each change between dwells.
     - Window code 3 after and before every code, E3 (full-scale tones on code 3); full-scale,
       saturating, zero-power and velocity-wrap gates against the model
   * - ``+test=notch``
     - Sends the four notch cases under their schedules, half-widths 0 to 7 in turn.
     - R9, notch and noise arithmetic against the model

The stopped-clock resets check that every flip-flop holding control state clears without a clock
edge, as the specification requires. Scan mode is needed for this, because it takes the reset
straight from ``rst_n``. In functional mode the synchronizer always gives the core two clock edges in
reset, which would hide a flip-flop that clears only through its data input. Each step sends a checked
dwell, waits 88 cycles and sends a second dwell. The checked dwell's word gives the latency, and from it
the testbench finds the cycle in which the second gate's last bin enters the periodogram, 144 cycles
before the gate's word would leave. It stops ``clk`` after that edge, after the edge before it or after
the one following it (one step each). With ``clk`` low it raises ``scan_mode``, holds ``rst_n`` low for
100 ns and checks that ``s_ready`` and ``m_valid`` have fallen, then restarts ``clk`` and lowers
``scan_mode`` four cycles later. The cut-off gate must give no word, and the next dwell must give the
word of the reset configuration. A bin left valid across the reset would complete a power bank, which
the moment unit would then turn into a stray word. To catch that word, every step and the run's end
wait more than 140 cycles after the last expected word.

``+test=extremes`` still runs the extremes case alone, but it is not in the bench's list, since the
windows run covers it.

Every run that holds ``m_ready`` high prints ``FIGURE latency_cycles N``, the worst gate of the run.
The workload run prints ``FIGURE gate_cycles N``, the mean number of cycles between the handshakes of
successive words, rounded up, and so does the single-stall part of the stalls run.

For the power analysis, the workload run prints the simulation times (in ns) of its sustained part and
of its idle stretch. The sustained part starts at the first word's handshake, when every unit holds a
gate, and ends at the last sample's handshake. The idle stretch starts 200 cycles after the last word
and lasts 3,000 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``load_start_ns``, ``load_end_ns``
     - sustained part of the workload run
   * - ``idle_start_ns``, ``idle_end_ns``
     - idle stretch of the workload run

Running the testbench
---------------------

The sign-off command builds the testbench with Verilator and runs every entry of the bench's list in
``design.json`` from the project root, adding ``+period_ns``. To run it yourself, build it with the RTL
and the kit's standard-cell model, then run it from the project root:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module recife_sme_tb <RTL files> \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     tb/recife_tb_pkg.sv tb/recife_sme_tb.sv --Mdir build/bench -o sim
   build/bench/sim +test=reconfig +period_ns=7.407

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after a line for each error. It stops after ten
errors. A stuck handshake ends the run at once, because every later check would fail the same way:
no sample taken for 6,000 cycles while samples wait, an expected word missing for 4,000 cycles, or an
apply not acknowledged within 5 µs (1 µs with no traffic in the idle test). A watchdog stops any run after 2 ms of simulated time.

Add ``+trace`` to print the handshakes of every dwell's first and last sample, every sample with
``s_last``, every change of ``s_ready``, every word and every APB transfer, each with its ``clk``
cycle. That is usually enough to find where a failing run went wrong.

All twelve runs together must finish within 40 s, because the gate-level and mutant checks repeat
them many times. Keep this in mind when you extend a run.

Unit benches
------------

Twelve units below the top level, from the APB register file to the FFT and the moment unit, have
their own benches in ``tb/unit/`` and a runner each in ``tests/unit/`` (``tests/unit/fft64.sh`` runs
``tb/unit/fft64_tb.sv``). A runner builds its unit with Verilator or Icarus and the kit's cell or SRAM
models, writes its vectors from the reference model where the unit has one, runs a few seeds and ends
with ``PASS`` or ``FAIL``. ``make unit`` runs all twelve in turn and keeps each log in
``build/NAME.unit.log``. ``make unit-faults`` runs nine of the runners with one wrong expected value
each and requires every one to fail. Both run in ``make ci``.

A thirteenth runner, ``tests/unit/window_backpressure.sh``, runs the whole block against the model
with window code 3 under output back-pressure, which the locked top-level bench does not do (its stall
runs use codes 0 to 2). Its case, ``tests/cases/window_backpressure/``, comes from
``model/gen_window_backpressure.py``: 28 dwells, 16 of them on code 3 with full-scale tones among them,
mixed with codes 0 to 2, three drop markers and two configurations applied 25 times. The bench holds
``m_ready`` low for 4,000 cycles with the input running, then drives random ``s_valid`` gaps and random
``m_ready`` phases. It checks every word against the model in order, that ``m_valid`` and ``m_data``
hold until taken, that no more than six complete dwells are inside the block, and that code 3 results
did wait on ``m_ready``. Seeds 1 to 4 run at 6.667 ns and seeds 5 and 6 at 7.407 ns. Each apply is made
with the input stopped at a dwell start, so applies that race a dwell boundary, resets while words are
held, latency and unknown values are left to the top-level bench.

The sample port's bench also runs dwell boundaries with no bank free. After one complete dwell and
samples 0 to 128 of the next with both banks ready, it holds ``bank_ready`` at 2'b00. Sample 255 then
comes straight after sample 254, after one idle cycle or after twelve, either with ``s_last`` or without
it and followed by a discarded run of 200 samples that ends with ``s_last``. ``s_ready`` must stay high
until that ``s_last`` is taken, stay low for the 20 cycles in which no bank or only the other bank is
free, and let sample 0 in within two cycles of its bank's ``bank_ready``. Release 1.3's sample port
fails five of the six cases; only sample 255 straight after sample 254 with ``s_last`` passes there.

The window bench failed from the ROM trimming of beb3d13 until its vectors were corrected. It fed
the window unit code 3, which release 1.1 reserved and whose table its ROM did not hold, so the unit
returned zeros where the bench expected table 0. Since release 1.2 the bench feeds all four codes,
a full-scale frame on each and random frames over all four, and checks code 3 against the model.

Coverage
--------

The sign-off coverage check runs the twelve runs on the RTL and counts the lines and branches that
they reach (both arms of every ``if`` and ``?:``, every case item), with all instances of a module
counted once. Each figure must reach 90%. The clean run of 88a9df5 gave the figures under Now. Those
under Before are from an earlier run, before the ROMs were trimmed and the stopped-clock resets were
added:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - lines
     - 84.2% (1,047 of 1,244)
     - 100% (1,040 of 1,040)
   * - branches
     - 73.7% (562 of 763)
     - 100% (556 of 556)

Most of the gap was ROM entries that the design never addresses. The generator of the window and
twiddle ROMs now writes only the entries that are read: the first 32 entries of each window table
(the window unit folds the pulse index onto the first half), and the 31 exponents that the two FFT
multipliers form. Release 1.1 held tables 0 to 2, since its sample port stored code 3 as code 0, and
release 1.2 added table 3. Each ROM ends with a default item that no address reaches. The one point
that needed a new test was the scan-mode arm of the reset synchronizer's bypass, which the
stopped-clock resets reach.

Code that no input reaches is left out of the count by an exclusion in the sign-off configuration,
which gives the reason. You must keep each reason true when the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Module
     - Code
     - Why no input reaches it
   * - ``window_rom``
     - default item
     - Only codes 0 to 3 with indexes 0 to 31 reach the ROM, and each has its own item.
   * - ``twiddle_rom``
     - default item
     - Only the exponents ``e1(m)`` and ``4 e2(m)`` reach the ROM, and each has its own item.
   * - ``periodogram``
     - saturation of the power sum
     - The FFT gain is at most the window's sum divided by four (34.1 / 4 for Hamming). A bin of
       full-scale complex input therefore stays below 395,200 in magnitude, and one frame adds at
       most 6.1e8 to the sum. Four frames give at most 2.44e9, short of 2^32.
   * - ``sample_in``
     - second entry of the skid buffer, and the hold of the port register
     - ``front_clock_on`` is registered from ``front_wake``, which is high whenever a sample sits in
       the port register or the head. The head is therefore taken in every cycle that it is valid,
       so the second entry never fills and the port register never holds.
   * - ``whitener``
     - clamp in ``early_count``
     - The function runs only for localparams. For the legal lane counts (5 to 8), a row's room is
       never negative.

Mutants
-------

The sign-off mutant check inverts or sticks one bit at a time, or removes a reset, and reruns the
testbench on each of 30 mutants drawn over all modules and 20 drawn from control logic. A mutant is
caught when a run fails or hangs. The clean run of 88a9df5 gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 29 of 30
     - 26
     - ``fft64``: the count of cycles left in the FFT pipeline never counts down
   * - control logic
     - 19 of 20
     - 14
     - ``moment``: ``busy`` stuck at 1

One mutant removed the reset of the periodogram's input valid flag. It survived until the
stopped-clock resets were added, because in functional mode the flag clears through its data input
during the two synchronizer edges. The core reset run now catches it.

The two survivors are known weaknesses of the testbench. Each keeps a root clock gate open for
longer than needed: the FFT's gate never closes once a frame has passed, and the spectrum gate never
closes once a gate has been processed. Every valid and frame marker is qualified, so no port shows
the difference. Only the power drawn while idle does, and the testbench does not measure power. The
gating is judged instead by the idle-power check, which compares the power over the workload run's
idle stretch with the power over its sustained part. Whether that check would catch either survivor
has not been tried.

Limits
------

The testbench does not shift scan chains (``scan_en`` stays low, and ``scan_mode`` is raised only
for the stopped-clock resets). It does not exercise the wrap of the ``COUNTS`` fields, or a
``STATUS`` read or clear in the same cycle as a new event. It does not measure power, so it cannot
see a clock gate that stays open too long (see Mutants). It does not judge
``CORE_RESET`` in the few cycles after an APB reset, while the core's state passes the synchronizer
again. The exact cycle of a copy cannot be seen at the ports, so the boundary test judges the switch to
within the request's crossing time, taken as 12 ``clk`` cycles.

Release 1.2 testbench
---------------------

Release 1.2 changed the testbench, cases and model for window code 3 and the retired ``STATUS``
bit 2. The change was written from the specification, apart from the RTL change, and was first a
patch that the release 1.2 build applied to a copy (``git show 00cd8a8:eco/bench.patch``). It is now
part of ``tb/``, ``tests/`` and ``model/`` itself, and the top-level testbench with its package stays
locked. You run the changed bench as any other, with ``make bench`` or by hand from the project root
(Running the testbench), and its cases are regenerated in ``tests/cases/`` by
``python3 model/gen_cases.py``.

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - reference model
     - Code 3 uses table 3, built from the storage rule (every entry 32768), not read from the ROM
       generator. The reserved-window event is gone.
   * - model self-check
     - Table 3 is 32768 throughout and the ROM generator's table 3 equals the model's. 302 full-scale
       frames on code 3 stay within every bound of the range table without saturation, and the constant
       frame reaches 370,727.6. On-bin tones on code 3 give the exact velocity and a width of 0.
   * - ``windows`` case
     - Eight back-to-back dwells with codes 0, 3, 1, 3, 2, 3, 3, 0, so code 3 follows every code and
       every code follows code 3, with full-scale tones on code 3 at bins 0, -32 and 16. The generator
       checks that no FFT or power saturation acts on code 3.
   * - ``framing`` case
     - Gains a code 3 dwell without ``s_last`` followed by 255 surplus samples, which must queue no
       marker.
   * - ``+test=windows``
     - New (Runs). It takes the place of ``+test=extremes`` in the bench's list, which holds twelve
       runs at most.
   * - every run
     - ``STATUS`` bit 2 reads 0 wherever the bench reads ``STATUS``. The framing run expects 0x2 after
       its code 3 dwells, and writes of 0x4 and 0xD leave ``FRAMING_ERROR`` as it is and bit 2 at 0.
   * - case folder
     - ``+cases=FOLDER/`` names the folder of the cases, by default ``tests/cases/``. The release 1.2
       build needed it for the copy's cases under ``build/``, and sign-off runs the default.
   * - unit benches
     - ``sample_in`` carries code 3 in the bank tag; ``apb_regs`` and ``config_core`` have one event;
       ``corner_turn`` takes tag codes 0 to 3; ``front_end`` and ``window`` check code 3 against the
       model, the window unit with full-scale and random frames on all four codes.

When it was written, the changed bench was also run alone on the release 1.1 RTL, where it failed as
it must: ``test=windows`` on the code 3 words and on ``STATUS`` bit 2 (0x4), ``test=framing`` on its
code 3 words and three ``STATUS`` checks, the model self-check on the ROM generator's table 3, and the
window, front end and sample port unit runners.

The unit benches of ``apb_regs``, ``config_core`` and ``corner_turn`` also passed on the release 1.1
RTL, since no event source is left for bit 2 at their level; only the top-level bench shows that
change. The stall runs still use codes 0 to 2 only. From release 1.3 on, the
``window_backpressure`` unit runner (Unit benches) runs code 3 under ``m_ready`` back-pressure. Two further mutant draws (seeds 2 and 3) on the release 1.2 RTL also passed their
thresholds, but showed survivors in units the change does not touch (a Booth digit of the whitener
multiplier, missing resets in ``window``, ``corner_turn``, ``moment`` and ``sync_cell``, clock-gate
pins, the FFT's counter). They are listed here and were not addressed.
