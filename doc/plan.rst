Recife-SME specification
========================

Recife-SME is the spectral moment estimator of a phased-array weather-radar receiver. It serves 32
beam-channels at 3.75 MS/s each and turns every range gate of a dwell into four moments: signal power,
removed clutter power, mean velocity and spectrum width. A gate arrives as 64 pulses of four
range-oversampled complex samples, 256 samples in all, one sample per cycle of the 135 MHz core clock.
The block whitens each pulse, turns the dwell around in a pair of SRAM banks, windows and transforms each
of the four sub-gates with a 64-point FFT, sums their periodograms, notches the clutter and computes the
moments. You configure it over APB3.

The block is one flat level, ``recife_sme``, on IHP SG13G2, with six SRAM macros. This document is the
specification that the RTL, the reference model (``model/recife_model.py``) and the testbench are written
from. Ports and registers are in the interface document (Recife-SME interface).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 135 MHz (7.407 ns)
     - all processing, SRAMs, stream ports
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - APB3 slave and configuration registers

The two clocks are asynchronous. The SDC names each clock after its port in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Static settings
   * - ``func``
     - as above
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - both at 25 MHz (40 ns)
     - ``scan_mode`` = 1, ``scan_en`` timed as a data input

Each domain has its own active-low reset: ``rst_n`` for ``clk`` and ``apb_presetn`` for ``apb_pclk``.
Each is asserted asynchronously and released through a two-stage synchronizer in its own domain. In scan
mode the synchronizers are bypassed. While a domain is in reset, or its release is still in the
synchronizer, its ports accept nothing: ``s_ready``, ``m_valid`` and ``apb_pready`` are low.

Each reset must be held low for at least 100 ns. That covers five ``apb_pclk`` periods, so the other
domain's two-stage synchronizer always sees it, and more than the two edges of the domain's own
synchronizer. Every flip-flop that holds control state is cleared asynchronously, so no pipeline needs
clock edges to clear.

A core reset alone (``rst_n``):

* discards every dwell in flight, every queued drop marker and every framing event not yet reported, and
  emits no partial result;
* returns the working configuration to its defaults (identity whitener, notch off, zero noise) and clears
  the core's status counters;
* leaves the APB registers as they are, drops an apply that was pending, and clears the APB half of the
  apply handshake, so software must apply again.

An APB reset alone (``apb_presetn``) returns the APB registers and the sticky status bits to their
defaults, drops a pending apply, and clears the core's half of the handshake. It leaves the core, its
working configuration and its traffic untouched.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample
     - I in ``s_data[31:16]``, Q in ``s_data[15:0]``, 16-bit two's complement
   * - whitener coefficient
     - 12-bit two's complement, 10 fraction bits (range -2 to 2 - 2^-10)
   * - window table entry
     - 16-bit unsigned, 16 fraction bits
   * - FFT twiddle factor
     - 16-bit two's complement, 14 fraction bits
   * - FFT output
     - 20-bit two's complement per component
   * - periodogram bin
     - 32-bit unsigned, saturating
   * - noise level per bin
     - 32-bit unsigned, in periodogram units
   * - powers in ``m_data``
     - 16-bit unsigned floating point: 6-bit exponent, 10-bit truncated mantissa
   * - velocity in ``m_data``
     - 16-bit two's complement, 10 fraction bits, in bins (a Q1.15 fraction of the Nyquist velocity)
   * - width in ``m_data``
     - 16-bit unsigned, 10 fraction bits, in bins

In the arithmetic below, ``>>>`` is an arithmetic shift right (a floor division by a power of two),
``sat_N`` clamps to the range of an N-bit two's complement number, and all other operations are exact on
integers.

Arithmetic
----------

The reference model implements this section operation by operation. Every rounding and saturation is
stated, so the model and the RTL agree bit for bit.

Dwell order
~~~~~~~~~~~

A dwell is 256 samples in the order of acceptance. Sample ``n`` belongs to pulse ``p = n / 4`` and
sub-gate ``s = n mod 4``.

Whitener
~~~~~~~~

Each pulse is a vector of four samples ``x_0`` to ``x_3`` (sub-gates 0 to 3). The whitener computes
``y = L x`` separately for the I and the Q parts, with ``L`` lower-triangular:

.. code-block:: text

   acc_i = sum over j = 0..i of L_ij * x_j          (exact, 30 bits)
   y_i   = sat_16((acc_i + 512) >>> 10)

A pulse needs 20 real products (ten for I, ten for Q). Output ``y_i`` replaces sample ``4p + i`` and is
written to the corner-turn bank at address ``4p + i``. The whitener takes its coefficients from the
working configuration in force when the dwell's first sample was accepted, and uses them for all 64
pulses of that dwell. The identity (``L_ii`` = 1024, all others 0) passes samples unchanged.

Corner turn
~~~~~~~~~~~

A bank holds one dwell, written by pulse at address ``4p + s``. It is read as four frames, one for each
sub-gate ``s`` = 0, 1, 2, 3 in that order. Frame ``s`` reads addresses ``4p + s`` for ``p`` = 0 to 63, so
each frame is the 64-pulse slow-time series of one sub-gate.

Window
~~~~~~

Four symmetric 64-point tables are fixed in the design, for ``n`` = 0 to 63:

.. list-table::
   :header-rows: 1

   * - Code
     - Table
     - ``w[n]``
   * - 0
     - Hann
     - 0.5 - 0.5 cos(2 pi n / 63)
   * - 1
     - Hamming
     - 0.54 - 0.46 cos(2 pi n / 63)
   * - 2
     - Blackman
     - 0.42 - 0.5 cos(2 pi n / 63) + 0.08 cos(4 pi n / 63)
   * - 3
     - rectangular
     - 0.5

Each entry is stored as ``W[n] = min(65535, max(0, floor(w[n] * 65536 + 0.5)))``, so every entry of
table 3 is 32768. The generator
``model/tables.py`` computes the tables once, writes them to the RTL ROM (``rtl/window_rom.sv``) and is
the model's source for them. Pulse ``n`` of every frame is scaled by entry ``n``:

.. code-block:: text

   v = (x * W[n] + 32768) >>> 16                    (I and Q alike; always fits 16 bits)

The window code is read with the dwell's first sample and travels with the dwell in its corner-turn bank
tag, so every frame of the dwell uses it.

Table 3 has a gain of one half on purpose. The widths of the FFT and the periodogram rest on the sum
of the table, ``sum(W[n]) / 65536``, which is 34.1 for Hamming, the largest of codes 0 to 2. A
rectangular table at full scale (65535) would sum to 64 and overflow them. At 32768 it sums to 32.0.
The bounds of code 3 at each step, for the worst input (every I and Q at -32768, a full-scale tone),
are given below as the largest magnitude of a complex value, with the range of the step's width.

.. list-table::
   :header-rows: 1

   * - Step
     - Bound with code 3
     - Range of the width
   * - window output, each of I and Q
     - 16,384
     - 32,767 (16 bits)
   * - stages 1 and 2 (each sums two and halves)
     - 23,171
     - 32,767 (16 bits)
   * - twiddle 1 (a rotation, ``sat_16`` never acts)
     - 23,173
     - 32,767 (16 bits)
   * - stage 3
     - 46,346
     - 65,535 (17 bits)
   * - stage 4
     - 92,692
     - 131,071 (18 bits)
   * - twiddle 2 (``sat_18`` never acts)
     - 92,696
     - 131,071 (18 bits)
   * - stage 5
     - 185,392
     - 262,143 (19 bits)
   * - stage 6, FFT output
     - 370,784
     - 524,287 (20 bits)
   * - ``p_s[k]``
     - 537,034,276
     - 2^32 - 1
   * - ``A[k]``, four frames
     - 2,148,137,104
     - 2^32 - 1, so the saturation never acts

After the window each component lies in -16,384 to 16,384, and stages 1 and 2 keep it there, since
each halves a sum of two. A complex value's magnitude is then at most 16,384 times the square root of
two. A twiddle product rotates it, scales it by at most 1.0000282 (the largest rounded factor) and adds
at most 0.71 for its rounding, and each butterfly of stages 3 to 6 at most doubles it. A component never exceeds the magnitude, so no step of code 3
saturates. A full-scale tone on code 3 reaches 370,728 in one bin (64 times 16,384 times the square root
of two, over four).

The noise that reaches a bin depends on the table as well. For white noise, the mean of ``A[k]`` is
proportional to ``sum(W[n]^2) / 65536^2``, which is 23.63 for Hann, 25.04 for Hamming, 19.19 for
Blackman and 16.00 for table 3. A ``NOISE`` level set for Hann is therefore 1.48 times too high for
code 3. The window code comes with each dwell and ``NOISE`` only
with an apply, so a stream that mixes codes must apply a matched ``NOISE`` at each change of code, or
accept the difference.

FFT
~~~

Each frame is transformed by a 64-point radix-2 squared single-path delay feedback FFT. The data of one
frame, in stream order ``m`` = 0 to 63, passes six butterfly stages and two twiddle multipliers. In the
description below ``-j`` maps ``(re, im)`` to ``(im, -re)``. A butterfly of span ``D`` works on each block
of ``2D`` positions, with ``i`` from 0 to ``D - 1``:

.. code-block:: text

   out[b + i]     = t[b + i] + t[b + i + D]
   out[b + i + D] = t[b + i] - t[b + i + D]

.. list-table::
   :header-rows: 1

   * - Step
     - Span ``D``
     - Before the butterfly (``t``)
     - After
     - Output width
   * - stage 1
     - 32 (macro ``fft_delay32``)
     - input
     - ``>>> 1``
     - 16
   * - stage 2
     - 16 (macro ``fft_delay16``)
     - ``-j`` where ``m / 16 = 3``
     - ``>>> 1``
     - 16
   * - twiddle 1
     -
     - multiply by ``W(e1(m))``
     - ``sat_16``
     - 16
   * - stage 3
     - 8
     - as is
     -
     - 17
   * - stage 4
     - 4
     - ``-j`` where ``(m mod 16) / 4 = 3``
     -
     - 18
   * - twiddle 2
     -
     - multiply by ``W(4 e2(m))``
     - ``sat_18``
     - 18
   * - stage 5
     - 2
     - as is
     -
     - 19
   * - stage 6
     - 1
     - ``-j`` where ``m mod 4 = 3``
     -
     - 20

The twiddle exponents are ``e1(m) = (m mod 16) * rev2(m / 16)`` and
``e2(m) = (m mod 4) * rev2((m mod 16) / 4)``, where ``rev2`` reverses a 2-bit number. The twiddle factor
for exponent ``e`` is ``Wr = floor(16384 cos(2 pi e / 64) + 0.5)`` and
``Wi = floor(-16384 sin(2 pi e / 64) + 0.5)``, and the product of ``(a, b)`` with it is

.. code-block:: text

   re = (a * Wr - b * Wi + 8192) >>> 14
   im = (a * Wi + b * Wr + 8192) >>> 14

followed by the saturation of the table. Output position ``m`` carries frequency bin ``k = rev6(m)``, the
6-bit reversal of ``m``. Bins ``k`` below 32 are positive Doppler bins; bin ``k`` of 32 or more is the
Doppler bin ``d(k) = k - 64``.

The first two stages store 16-bit I and Q in their macros, so they scale by one half. The twiddle
products are saturated to the width that the next stage takes. With the four fixed window tables no
input reaches either saturation: after the window and the two halving stages a component is at most
about 17,500 (Hamming), so it stays under 24,800 after twiddle 1, against 32,767, and under 99,100
after twiddle 2, against 131,071.

Periodogram
~~~~~~~~~~~

For each bin of each frame, with the 20-bit components ``I`` and ``Q``:

.. code-block:: text

   p_s[k] = (I * I + Q * Q) >> 8                    (fits 32 bits)
   A[k]   = min(2^32 - 1, p_0[k] + p_1[k] + p_2[k] + p_3[k])

The sum is made by read-modify-write in the gate's power bank, at address ``k``, with saturation at every
step (the same result as one clamp at the end).

While it writes the fourth frame, the periodogram finds the peak bin ``kp``: the bin with the largest
``A[k]`` among those outside the notch (all 64 bins when the notch is off). Among equal values the lowest
``k`` wins.

Notch and noise
~~~~~~~~~~~~~~~

The notch half-width ``h`` is 0 to 7. With the notch on, the bins with ``|d(k)| <= h`` are notched, and
the edge bins are ``E_neg = A[64 - (h + 1)]`` and ``E_pos = A[h + 1]``. For notched bin ``d``, with
``j = d + h + 1`` (1 to ``2h + 1``):

.. code-block:: text

   R[h]     = floor(65536 / (2h + 2) + 0.5)        (32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096)
   step     = (E_pos - E_neg) * R[h]                (signed)
   interp_d = max(0, E_neg + ((j * step) >>> 16))
   keep_k   = interp_d
   removed_k = max(0, A[k] - interp_d)

For a bin outside the notch, or with the notch off, ``keep_k = A[k]`` and ``removed_k = 0``. The noise
level ``N`` is then subtracted from every bin:

.. code-block:: text

   F[k] = max(0, keep_k - N)

Moments
~~~~~~~

With the peak's Doppler bin ``dp = d(kp)`` and the circular distance
``r_k = ((k - kp + 32) mod 64) - 32`` (-32 to 31):

.. code-block:: text

   S  = sum of F[k]                 (38 bits)
   C  = sum of removed_k            (36 bits)
   M1 = sum of F[k] * r_k           (signed)
   M2 = sum of F[k] * r_k * r_k

When ``S`` is 0, velocity and width are 0. Otherwise:

.. code-block:: text

   q1       = sign(M1) * floor(|M1| * 1024 / S)      (division truncates toward zero)
   velocity = (dp * 1024 + q1) mod 2^16              (as 16-bit two's complement)
   q2       = floor(M2 * 2^20 / S)
   var      = max(0, q2 - q1 * q1)
   width    = floor(sqrt(var))

The velocity wraps around the Nyquist interval, as the Doppler spectrum does.

Power encoding
~~~~~~~~~~~~~~

A power ``X`` of 0 encodes as 0. Otherwise, with ``e = floor(log2 X)``, the code is
``(e + 1) << 10 | m``, where ``m`` is the ten bits below the leading one of ``X`` (zero-filled below bit
0 when ``e`` is under 10, truncated otherwise). The exponent field is 1 to 38 for the powers this block
produces.

Output word
~~~~~~~~~~~

``m_data`` holds ``enc(S)`` in [63:48], ``enc(C)`` in [47:32], velocity in [31:16] and width in [15:0].

Framing
-------

The sample port keeps a count of samples within the dwell.

* A dwell whose ``s_last`` comes with sample 255 is complete and processed.
* A dwell whose ``s_last`` comes early (with sample 0 to 254) is dropped. The framing error bit is set,
  and one drop marker takes the dwell's place in the moment stream.
* A dwell with no ``s_last`` on sample 255 is still processed, and the framing error bit is set. The
  samples that follow are then discarded up to and including the next ``s_last``. Every 256th sample of
  such a discarded run queues one drop marker, since it stands for at least one whole dwell that was lost.
  A shorter run of surplus samples queues none.
* The window code is read with sample 0. Every code selects its own table.

The port waits for a free corner-turn bank only before a sample 0. Sample 255 goes into its dwell's
own bank, and a discarded run goes into none, so ``s_ready`` stays high for both. Because ``s_ready``
is registered, the port decides it from the sample taken in the same cycle and that sample's
``s_last``.

The drop marker is ``64'h0000_0000_0000_ffff``: zero signal power with nonzero width, which no processed
gate produces. A marker leaves after every result of a dwell that was complete before it was dropped,
and before every later one, so each word keeps its place in the stream. While four or more markers
wait, ``s_ready`` is low. Because ``s_ready`` is registered, up to two samples already accepted can
still queue a marker each, so the queue holds six. The order is kept by counting dwells: a marker
queued when ``D`` dwells have been committed leaves once ``D`` results have left. The counts are 4
bits wide, which allows up to 15 dwells between commit and result. The pipeline holds at most six:
two corner-turn banks, two power banks, the moment unit's result and the output register.

Configuration
-------------

The APB registers hold the next configuration. An apply command copies them into the core's working
configuration, which the core changes only between dwells, when the sample count is 0, or during a
discarded run. The copy goes through a staging register, and it is committed only if no APB reset was
seen from the request until three cycles after the copy, so the core never runs with a mix of old, new
and default values. The acknowledge returns to the APB side once the working copy is written.

A dwell uses the working configuration as it stood when its first sample was accepted at the port: the
whitener's coefficients, the window code from ``s_window``, and the notch and noise settings, which
travel with the dwell in the tags beside its corner-turn bank and then its power bank.

Throughput and latency
----------------------

One sample enters per cycle, so one gate leaves every 256 cycles. The whitener has a fixed latency, and
a dwell is written into its bank one sample a cycle. A gate is read out of its bank starting in the cycle
after the bank's last write, as four back-to-back 64-sample frames. Each FFT stage starts its sequence
when a frame's first sample reaches it and keeps its delay line moving in between, so a frame can follow
the previous one after any gap and every frame leaves the FFT contiguous. The next dwell's first write
into a bank comes in the cycle after that bank's last read.

Back-pressure on ``m_ready`` holds the finished result, then the power banks, then the corner-turn banks,
and finally ``s_ready``. No gate is lost or reordered.

.. list-table:: Latency budget, counted from the handshake of a gate's last sample
   :header-rows: 1

   * - Step
     - Budget (cycles)
     - Design (cycles)
   * - input registers and whitener, to the last bank write
     - 12
     - 7
   * - corner-turn read of four frames, with macro and read register
     - 258
     - 258
   * - window and FFT, N - 1 plus pipeline
     - 83
     - 78 (window 3, FFT 75)
   * - periodogram square and accumulate
     - 8
     - 4
   * - moment unit
     - 180 at most
     - 140
   * - output register
     - 1
     - 1
   * - total
     - 542 at most, against 640
     - 488

The design column is the sum of the units' fixed latencies with ``m_ready`` high. The 640-cycle bound
holds with ``m_ready`` high from the gate's first sample until its word leaves. After a stall that fills
the pipeline, the worst latency seen is 553 cycles. The testbench
measures the same 488 cycles as its worst gate in every run that holds ``m_ready`` high.

The moment unit reads the completed power bank once. It reads the two notch edge bins first, then all 64
bins, and in the same pass forms ``S``, ``C``, ``M1`` and ``M2``. A divider then gives ``q1`` and
``q2`` and a square root gives the width. Cycle W below is the last write of the fourth frame into the
power bank.

.. list-table:: Moment unit cycles
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at
   * - bank marked complete, the moment unit starts
     - 1
     - W+1
   * - one pass: 66 reads (two edge bins, then bins 32 to 63 and 0 to 31), two cycles of read latency,
       notch, noise, products and sums
     - 71
     - W+72
   * - ``q1``: load ``|M1|`` and its sign, then 16 quotient bits (``S`` and ``C`` are encoded meanwhile)
     - 17
     - W+89
   * - ``q2``: load, then 31 quotient bits (``q1 * q1`` is formed meanwhile in 16 steps)
     - 32
     - W+121
   * - ``q2 - q1 * q1`` and the square-root load
     - 1
     - W+122
   * - square root, one bit a cycle
     - 16
     - W+138
   * - width written, ``result_valid`` set
     - 1
     - W+139
   * - result handed to the moment stream
     - 1
     - W+140

The notch step ``(E_pos - E_neg) * R[h]`` is formed by 16 shift-and-add cycles during the pass and is
ready at pass cycle 20, before the first notched bin reaches the notch stage (pass cycle 29 at the
earliest, for ``h`` = 7). The bank is released at the end of the pass, so back-pressure holds the
result first and the bank only once the next gate needs it.

Unit interfaces
---------------

All units run on ``clk`` or on a gated branch of it, and share the synchronized core reset. The
free-running branch holds the stream port registers, the input skid buffer, the framing counter, the
marker queue and output register, the crossings, the working configuration with its copy control, the
status counters and the gate enables.

.. list-table::
   :header-rows: 1

   * - Between
     - Signals
   * - ``sample_in`` to ``whitener``
     - ``smp_valid``, ``smp_data[31:0]``, ``smp_index[7:0]``; dropped samples never leave ``sample_in``
   * - ``sample_in`` to the whitener and bank tags
     - ``dwell_coef`` and ``dwell_tag``, the configuration snapshot taken with sample 0
   * - ``corner_turn`` to ``sample_in``
     - ``bank_ready[1:0]``: a sample 0 accepted in the next cycle can be written to that bank in time
   * - ``whitener`` to ``corner_turn``
     - ``wht_valid``, ``wht_data[31:0]``, ``wht_index[7:0]``
   * - ``corner_turn`` to ``window``
     - ``ct_valid``, ``ct_data[31:0]``, ``ct_pulse[5:0]``, ``ct_sub[1:0]``, ``ct_window[1:0]``
   * - ``window`` to ``fft64``
     - ``win_valid``, ``win_data[31:0]``, ``win_frame_first``, ``win_sub[1:0]``
   * - ``fft64`` to ``periodogram``
     - ``fft_valid``, ``fft_re[19:0]``, ``fft_im[19:0]``, ``fft_bin[5:0]``, ``fft_sub[1:0]``
   * - ``corner_turn`` to ``periodogram``
     - ``gate_spectrum_cfg``: the notch and noise settings of the gate being read, held until the next
       gate's read starts
   * - ``periodogram`` to ``corner_turn``
     - ``psd_open``: a power bank is free for the next gate, so its corner-turn read may start
   * - ``periodogram`` and ``moment``
     - ``bank_done``, ``bank_peak``, ``bank_cfg``, ``bank_release``, and the read port
       ``bank_read_enable``, ``bank_read_address``, ``bank_read_data``
   * - ``moment`` to ``moment_stream``
     - ``result_valid``, ``result_data[63:0]``, ``result_ready``
   * - ``sample_in`` to ``moment_stream``
     - ``dwell_commit`` and ``dwell_drop`` pulses, one cycle after the port handshake; ``marker_room``
       back
   * - ``moment_stream`` and ``sample_in`` to ``config_core``
     - ``word_sent``, ``marker_sent`` and ``framing_error`` pulses for the status counters and the
       sticky bit
   * - ``config_core`` to ``sample_in``
     - ``working_coef``, ``working_spectrum``; ``between_dwells`` back
   * - units to ``clock_control``
     - ``front_wake``, ``front_busy``, ``fft_wake``, ``fft_busy``, ``spectrum_busy``; ``front_clock_on``
       back to ``sample_in``

Floorplan and sizes
-------------------

The die is 1.40 times as wide as it is tall, and the core is sized for 53% starting utilization,
counted as the synthesized standard-cell area plus the six macros (484,043 µm²) over the core. The
RTL at freeze synthesizes to 655,301 µm² of standard cells. The outline is fixed from RTL freeze on:
a die of 1,756.80 by 1,254.96 µm (2,204,714 µm², 1.400:1) with a core of 1,736.64 by 1,232.28 µm on
whole sites and rows, 10.08 µm in from the die's sides and 11.34 µm from its top and bottom for the
pins' routing. That is 53.2% starting utilization. The first outline at freeze (die 1,755.36 by
1,262.52 µm) had the core at 1.40:1 and the die, which is the outline the chip sees, at 1.39:1.

The planned size is the measured one: 59,143 placed cells and 802,914 µm² of standard cells with
``WHITEN_MULTIPLIERS`` at its minimum of 5, against the early estimate of about 32,000 cells and 0.40
mm². The function is neither padded nor cut to meet the estimate. The kit has no full-adder cell, so
every adder and multiplier tree is built from XOR, XNOR and AND-OR gates, and only the XOR and XNOR
cells are counted as arithmetic below. Every flip-flop of the kit has a reset pin, so each flip-flop
without a reset in the RTL needs a tie, as do the unused SRAM pins; one tie cell holds up to eight
pins within 30 µm (Recife-SME floorplan, Tie cells), where release 1.0, whose figures
these are, had one for each pin. Routing adds the clock tree,
hold cells and antenna diodes, for 62,510 cells. The figures come from the cell breakdown run
(run record "Cell breakdown"), and the table below from its placed database, before the clock tree.

The netlist is flat, so the units in the table are an attribution by connectivity, not a synthesis
hierarchy. A register, tie cell, clock gate or SRAM is in the unit its name begins with. Any other cell
is in the unit of the first registers, clock gates or SRAMs it reaches forward, or, when it reaches
none (an output buffer, for example), of those that reach it. A cell that reaches several units counts
as shared. The clock tree column holds the four clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - scan flip-flops
     - XOR and XNOR
     - other logic
     - tie cells
     - repair and port buffers
     - clock tree
     - total
     - area (µm²)
   * - ``u_fft``
     - 1,461
     - 3,059
     - 12,183
     - 1,816
     - 972
     - 0
     - 19,491
     - 254,918
   * - ``u_moment``
     - 847
     - 981
     - 9,675
     - 767
     - 798
     - 0
     - 13,068
     - 162,463
   * - ``u_whitener``
     - 672
     - 1,542
     - 6,762
     - 664
     - 1,662
     - 0
     - 11,302
     - 140,730
   * - ``u_periodogram``
     - 408
     - 650
     - 3,594
     - 848
     - 308
     - 0
     - 5,808
     - 73,558
   * - ``u_window``
     - 208
     - 600
     - 2,098
     - 202
     - 189
     - 0
     - 3,297
     - 42,067
   * - ``u_corner_turn``
     - 301
     - 5
     - 582
     - 462
     - 127
     - 0
     - 1,477
     - 28,426
   * - ``u_apb_regs``
     - 284
     - 0
     - 752
     - 47
     - 215
     - 0
     - 1,298
     - 26,390
   * - ``u_sample_in``
     - 287
     - 1
     - 648
     - 115
     - 137
     - 0
     - 1,188
     - 25,712
   * - ``u_config``
     - 395
     - 32
     - 486
     - 188
     - 81
     - 0
     - 1,182
     - 34,381
   * - ``u_moment_stream``
     - 109
     - 16
     - 252
     - 24
     - 103
     - 0
     - 504
     - 10,061
   * - ``u_clock_control``
     - 3
     - 0
     - 16
     - 0
     - 2
     - 4
     - 25
     - 466
   * - ``u_core_reset``
     - 2
     - 0
     - 0
     - 1
     - 1
     - 0
     - 4
     - 143
   * - ``u_apb_reset``
     - 2
     - 0
     - 0
     - 1
     - 0
     - 0
     - 3
     - 134
   * - shared
     - 0
     - 7
     - 376
     - 0
     - 113
     - 0
     - 496
     - 3,464
   * - all
     - 4,979
     - 6,893
     - 37,424
     - 5,135
     - 4,708
     - 4
     - 59,143
     - 802,914

The four two-port strips lie along the north and south core edges with their pins facing the
centre, the corner-turn pair faces a shared channel at the west end of the band between them, samples
enter at the middle of the west edge and moments leave at the middle of the east edge, and the APB,
scan, clock and reset pins sit in the gap between the two north strips. The floorplan document gives
each macro's place and orientation, the keep-outs, the pins and the power grid with its sizing.

Timing margins
~~~~~~~~~~~~~~

The SRAM read path binds. At the slow corner the macro's clock-to-output is 5.39 ns at a 0.2 ns clock
slew and 28 fF, 5.66 ns with the 5% derate. With 0.32 ns of scan flip-flop setup and 0.22 ns of
uncertainty, about 1.2 ns of the 7.407 ns period remains for the wire and the clock skew. Every read
register therefore sits at its macro's pins, and each macro is clocked at least 0.2 ns before its read
registers; its registered inputs absorb that lead. Every multiplier has two pipeline stages, and
adders over 40 bits are split or use a parallel-prefix form.

Each stage's estimate is held against sign-off's slow-corner setup slack of the same run. In the
clean run of 3b440fd (run record "Sign-off from a clean checkout") sign-off read +0.040 ns with no
post-route repair, and the stages read -1.185 ns at synthesis (no wires), -0.013 ns after placement,
+0.054 ns after the tree and +0.063 ns after global routing. Margins of -1.08, +0.10, +0.16 and
+0.17 ns put each stage's slack, less its margin, in the middle of the window from 300 ps under
sign-off to sign-off. In run ``r3`` the post-route repair had lifted the final slack to +0.260 ns
from -0.298 ns, so margins taken from it were negative and did not hold on the clean run.

Release 1.1 changed the tree and the repairs, and sign-off's slack rose more than the stages'
estimates, so those margins left placement and the tree 356 and 441 ps under sign-off in its clean
run (f9aa3ef). The stages there read -1.185, -0.114, -0.139 and +0.058 ns against sign-off's
+0.142 ns, and margins of -1.18, -0.11, -0.13 and +0.07 ns centre them in the window. A negative
margin means that the stage's estimate may lie that far under zero and still sign off; with the
lower insertion delay the tree stage's placement estimate of the clock wires is pessimistic. On
the other full layout of release 1.1 (working build of 674a023, sign-off +0.194 ns) the same
margins put the four stages 199, 101, 8 and 163 ps under sign-off.

Every stage repairs to the flow's 0.05 ns, and the margins only predict sign-off. The clean run of
ec1ee6d repaired placement, the tree and global routing to the margins themselves (run record
"Sign-off from a clean checkout", section Margins as repair targets). Its global-route slack rose to
+0.198 ns, but sign-off read +0.029 ns against +0.040 ns without. All four margins held there, from
1 to 238 ps under sign-off, but the global-route estimate lay 169 ps above sign-off, past the 150 ps
that the layer RC correlation allows. The path that binds at sign-off (``u_whitener.wht_data[10]``)
was estimated 0.43 ns better than it was extracted, so repairing the estimate to a higher target
missed it. ``make stage-margins`` checks the four margins on each run.

Clock tree and gating
---------------------

Three root clock gates serve whole units: the front end (whitener, corner turn, window), the FFT, and the
spectrum (periodogram, power banks, moment unit). Each unit's SRAM clocks hang on its own gated tree. The
APB register file has a fourth gate, enabled by ``apb_psel``. Every gate is ``sg13g2_slgcp_1`` with its
test enable driven by ``scan_en``. Every functional enable of a gate on ``clk`` comes from a flip-flop,
because the gate sees the clock earlier than the leaves do. A unit is woken one cycle before its first
data arrives and stopped once it is empty.

Tree structure
~~~~~~~~~~~~~~

Every branch of the core clock starts near one point, the centre of the registers that ``clk``
reaches (914, 650 µm in release 1.1, found by query before the tree is built). The three unit gates
are moved there, and the free-running registers are rooted there on a 2x buffer. Each root drives
one 8x buffer, so that a free-running branch starts exactly as a gated one does. The clock port
drives an 8x buffer and a 16x root, and a short tree of its own takes the port on the north edge to
the four roots. The tree builder then moves each gate and the free-running root to the centre of the
bounding box of its own sinks, so that the gate's output wire to the top of its H-tree stays short. In
release 1.1 the FFT, front-end and spectrum gates ended at (711, 627), (759, 798) and (1,360, 620) µm
and the free-running root at (879, 801) µm. The release 1.3 trial traced this (run record "Trial at
150 MHz"): each root ended within one row of its sinks' bounding-box centre, whatever its start. The
plan keeps the move. A gate has the kit's only clock-gate drive strength, 1, and drives one buffer
beside it, so a long wire from the common centre to each branch would cost slew and delay at the weakest
point of the tree. The port's own tree reaches the four moved roots, and the post-tree hook balances
the branches' mean arrivals to the 0.08 ns budget. The pre-tree move to the common centre has no lasting
effect on where the roots end, and stays in the flow as release 1.1 had it.

Below each root the tree builder makes an H-tree over that branch's registers:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Load
     - Sized by
   * - leaf
     - ``sg13g2_buf_4``
     - up to eight register clock pins (2.7 fF each) within 50 µm, about 30 fF
     - Liberty's fanout limit of 8; a 4x buffer keeps the slow-corner slew near 0.08 ns
   * - level
     - ``sg13g2_buf_8``
     - up to 200 µm of wire (about 31 fF) and up to four 4x or 8x inputs, about 60 fF
     - 0.20 ns clock-path transition at the slow corner with routed coupling; about 0.09 ns as built
   * - branch root and trunk
     - ``sg13g2_buf_16``
     - the first level of a branch, and the 200 µm trunk segments
     - drive for the longest segments

A branch of 1,200 to 1,460 registers has 150 to 250 leaves and six or seven levels, so its
insertion delay at the slow corner is the port and trunk (about 0.55 ns), the root and its 8x load
(about 0.35 ns) and seven to nine buffer stages of 0.12 to 0.2 ns. There are no dummy loads and no
delay chains. The branches differ mainly in how far their registers lie from the roots, and the
free-running branch, whose registers sit close to the centre, comes out about 0.3 ns early. The post-tree
hook adds whole 4x buffers (about 0.12 ns each) between a root and its 8x load until each branch is
within half a buffer of the latest, then trims the rest by sizing each branch's load as a 4x, 8x or
16x buffer. The SRAM clocks leave the tree on branches of their own (SRAM clock lead, in the
table below) before the branches are balanced. Routing changes the branches' wire delay by different amounts, so the post-route
stage measures the means again on its extraction and trims the same two ways when they lie more
than 0.06 ns apart. It takes no load size that drives the root net's pins over 0.18 ns at the slow
corner, which keeps the constraints' 0.20 ns clock-path limit (Recife-SME floorplan, Routing
layers).

Budgets
~~~~~~~

The tree is built to these budgets at the slow corner, where they bind. On the signed-off layout,
with sign-off's parasitics and one corner a session, ``make clock-lead`` judges the branch balance
and the SRAM lead and ``make clock-slew`` the clock-path transition; each fails when a budget is
over.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Reason
   * - clock-path transition, every tree pin, every corner
     - 0.20 ns
     - The SRAM read budget (design review, R7) takes the macro's clock-to-output at a 0.2 ns clock
       slew. The tree's slow-to-typical slew ratio is about 1.47 (0.255 and 0.173 ns on the same pin
       in the first full pass, figures not repeated on the clean run), so 0.20 ns at the slow corner
       keeps the registers' clock pins under the 0.15 ns that sign-off allows at the typical one.
       The SDC sets it for both clocks.
   * - branch balance of the core clock
     - mean arrivals within 0.08 ns, at the slow and the fast corner
     - The gated branches and the free-running one exchange data every cycle (the skid buffer, the
       framing counter and the configuration feed all three units), so their skew counts against
       setup on one side and hold on the other.
   * - skew within a branch
     - no budget, reported
     - Leaf clusters of at most eight sinks and an H-tree below one root. The registers beside the
       corner SRAMs come latest. Timing repair sees the propagated clocks, so the 0.22 ns setup
       uncertainty is jitter and margin only.
   * - SRAM clock lead over its read registers
     - at least 0.6 ns at the slow corner, 0.2 ns at every corner
     - The read path keeps about 1.2 ns for wire and lead (R7), and the read register sits within
       50 µm of its pin. The fast corner keeps about 40% of the slow corner's lead. The macro's
       registered inputs gain the lead on hold, where they need 1.0 to 1.4 ns. The post-tree hook
       aims at 0.65 ns and the post-route stage keeps 0.62 ns.
   * - clock gate output
     - one buffer beside the gate, 8x before the trim
     - The kit's only clock gates are of drive strength 1.

The insertion delay is what the tree gives once these hold. The port budgets count from its mean
arrival (Recife-SME interface, Ports), and the integration notes give it for the signed-off layout
(Recife-SME integration notes, Clocks).

The enable flip-flops reset to 1, and the APB gate's enable is ``apb_psel`` or the APB reset, so every
gated register sees its asynchronous reset with its clock running and no unit starts from a state that
its clock never reached. A unit whose clock runs while it is idle changes nothing: every valid and
frame marker is qualified, so an idle cycle carries no data.

Release 1.2 change
------------------

Release 1.2 gives window code 3 the rectangular table, which release 1.1 reserved, and retires the
reserved-window status bit. It was made as a functional ECO on the signed-off layout of release 1.1,
because the block was past RTL freeze. Its build kept the frozen RTL, testbench, cases, model and flow
scripts, applied the RTL, model and test patches to a copy under ``build/``, and ran an ECO script on
release 1.1's routed database. Those files are read at the release commit 00cd8a8
(``git show 00cd8a8:eco/rtl.patch``), and the ECO guide follows the procedure (Recife-SME late changes).

From release 1.3's base on, the change is part of the RTL. The patches are applied in ``rtl/``, and
the testbench, cases and model carry the change too. The RTL delta below gives it unit by unit, and
``rtl/`` holds its right-hand column together with release 1.3's own additions, such as the
``REVISION`` register (Recife-SME interface). The sections after it, on the layout, the scan chains
and the routing, describe the release 1.2 ECO on release 1.1's layout. Release 1.3 is laid out again
from the RTL and needs no such ECO.

RTL delta
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - ``sample_in``
     - stores code 3 as code 0 and sends a ``reserved_window`` pulse
     - stores the code as it is, and has no ``reserved_window`` output
   * - ``recife_pkg``
     - ``dwell_tag_t`` holds ``window``, ``reserved`` and ``spectrum``
     - ``reserved`` removed (synthesis had already dropped its flip-flop, since nothing read it)
   * - ``window_rom``
     - tables 0 to 2, and 0 for every other address
     - table 3 added, 32768 at indexes 0 to 31
   * - ``config_core``
     - two status events, each with a four-phase handshake to the APB side
     - the framing event only, still in ``event_crossing[0]``
   * - ``apb_regs``
     - two event synchronizers and two sticky bits, ``STATUS`` bit 2 reads ``sticky[1]``
     - one of each; ``STATUS`` bit 2 reads 0 and ignores writes

Table 3 is within the datapath's range at every step (section Window). The ports, the register map
apart from ``STATUS`` bit 2, the framing rules and the timing of every stream are unchanged.

Changes to the layout
~~~~~~~~~~~~~~~~~~~~~

The ECO starts from release 1.1's final database, ``final/6_final.odb``, as ``make signoff`` builds it
at 00cd8a8. Every cell that the change does not name keeps its master, place and orientation.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Estimate
   * - registers removed
     - ``u_config.event_waiting[1]``, ``u_config.event_request[1]``, ``u_apb_regs.event_acknowledge[1]``,
       ``u_apb_regs.sticky[1]`` and the two stages of ``event_crossing[1].event_sync`` on each side
     - 8
   * - logic removed
     - the gates, repair buffers and ties that served only those registers (the reserved-window
       decode, the event handshake, the sticky bit's set and clear), found by sweeping logic and tie
       cells without a load; diodes, decaps and fillers have no output and are left alone
     - 10
   * - inputs tied
     - the read multiplexer's input from ``sticky[1]`` goes to a new low tie; in the next-state logic of
       the two window tag bits (``dwell_tag[37]`` and ``[38]``) the NAND3 input from the other code bit,
       inverted, goes to a new high tie, so the NAND3 passes the code bit as it is
     - 3 pins
   * - cells added
     - one ``sg13g2_tielo``, one ``sg13g2_tiehi``, and one ``sg13g2_a21o_1`` that sets bit 15 of the ROM
       output into ``u_window.operand_coefficient[15]`` when both code bits are 1
     - 3
   * - cells moved or resized
     - none
     - 0

Only bit 15 of the ROM needs a gate, because table 3 is 32768 and release 1.1's ROM already gives 0
for every bit of code 3. The AO21 takes ``ct_window[1]`` and ``ct_window[0]`` straight from their
registers (two and seven loads before, so no net goes over the kit's fanout of eight).

Scan chains
~~~~~~~~~~~

Each removed register's scan successor is moved onto the register's own scan input net, so every chain
keeps its order less the removed flops. The APB chain (chain 7) loses four flops and runs 282 instead of
286. The four core-clock flops sit two each in chains 3 and 4, which run 671 and 670 instead of 673 and
672. No chain ends on a synchronizer's first stage.
The ECO writes the chains as they run to the variant's ``3_scan_chains.txt``, and the scan shift check
holds the traced lengths to it.

Placement, routing and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new cells are placed at the pins they serve and legalized with every other cell locked, so no
existing cell moves. The fillers are taken out for that and put back afterwards. Global routing gives
the guides, and the detailed router draws only the nets whose wires were cleared: every net on a
removed, rewired or new cell, 37 nets. The router also moves some neighbouring wires to make room, so
sign-off counts 110 nets whose wiring differs from release 1.1. Antennas are checked and repaired after
the route. No placement, clock tree or full detailed routing runs again. The ECO then extracts as
sign-off does and repairs only what misses (nothing did in the release 1.2 runs).

The new gate adds one AO21 to the path from ``u_corner_turn.ct_window`` through the ROM into
``operand_coefficient[15]``, after the ROM's last gate and straight into the register, which has no
enable. That path starts a cycle ahead of the window multiplier and ends at its operand register, so it
does not lengthen the multiplier's own stages. It keeps 3.28 ns of setup slack at the slow corner on the
ECO's own extraction. The removed registers lighten their clock leaves by one sink each.

A bridge keeps the buffers on both sides of the removed flop: those before it stay on its scan input
net, and those after it move with the successor. The hop loses one clock-to-output delay, so the
bridged nets are timed for hold in shift mode at the fast corner by sign-off, and the ECO repairs
them only if they miss.

Removing ``reserved`` from ``dwell_tag_t`` moves ``window`` down one bit, so the patched RTL's
synthesis names the tag registers ``dwell_tag[37:36]`` where the layout keeps ``dwell_tag[38:37]``.
Synthesis also names some of the FFT's stage 3 delay registers differently from release 1.1. The
equivalence check matches renamed registers, and proved the next state of every one of the layout's
5,011 registers against the patched synthesis, so the layout keeps its names.

Release 1.3: 150 MHz grade
--------------------------

Release 1.3 is a new all-layer layout of release 1.2's function for a receiver that samples each
beam-channel at 4.1667 MS/s (36 m range sampling). The core clock stays 36 times the sample rate, so
the block runs at 150 MHz. The same layout is also signed off at 135 MHz, so one base serves both chips.
Everything the chip sees stays as in release 1.2: die, pins and pin order, the port budgets in
nanoseconds, the APB and scan clocks, uncertainty, corners and OCV.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Functional constraints
     - Sign-off configuration
   * - 150 MHz
     - 6.667 ns
     - ``flow/sdc/recife_sme_func.sdc``
     - ``signoff/recife_sme_150.toml``, the 150 MHz limits and goals of 65.5 mW and 870,000 µm²
   * - 135 MHz
     - 7.407 ns
     - ``flow/sdc/recife_sme_func_135.sdc``
     - ``signoff/recife_sme.toml``, the 135 MHz limits and goals of 59.0 mW and 870,000 µm²

The flow closes the 150 MHz constraints, so every 135 MHz path has 0.74 ns more than the flow gave it.
The power goal at 150 MHz is release 1.1's 59.0 mW at the same energy per sample. The port budgets
are the chip's share of each port path in wire and clock-to-output, which do not scale with the clock,
so the 150 MHz grade leaves the block 0.74 ns less inside each port path.

RTL changes and latency
~~~~~~~~~~~~~~~~~~~~~~~

A trial synthesis and placement of release 1.2's RTL at 6.667 ns (run record "Trial at 150 MHz")
ended 0.049 ns short at the slow corner with ideal clocks, under 1% of the period, in the whitener's
multiplier rows, the moment unit's second sum and the ``m_ready`` path into the output register. The
flow's later stages have given about 0.26 ns over the placement figure in every clean run, so no
pipeline register, split adder or registered port is added. The datapath is release 1.2's, and so
are the throughput of one gate every 256 cycles and the latency, at most 488 cycles in the testbench
against the budget of 640.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - ``apb_regs``
     - ``ID`` only
     - ``REVISION`` at 0x050, read only, ``RELEASE`` [7:0] = 0x13 (Recife-SME interface, Registers)
   * - ``metal_revision`` (new)
     -
     - eight bits, each with an ``sg13g2_tiehi`` and an ``sg13g2_tielo`` beside each other, the bit
       wired to one of them

``ID`` keeps 0x534D4501, since the locked testbench reads it in full. ``REVISION`` adds no flip-flop:
its field feeds the read multiplexer of ``apb_prdata``, which is registered as before.

Clock plan at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~

The SRAM read path still binds. At the slow corner the macro's clock-to-output is 5.39 ns at a 0.2 ns
clock slew and 28 fF (5.1 to 5.3 ns at lighter loads and sharper edges), 5.66 ns with the 5% derate.
With 0.32 ns of scan flip-flop setup and 0.22 ns of uncertainty, 0.47 ns of the 6.667 ns period
remains for wire and skew before any clock lead, against 1.2 ns at 7.407 ns. The trial's read paths
kept 0.585 to 0.717 ns with ideal clocks, and the paths into the macros 2.86 ns or more, so the macros'
registered inputs can give the lead that the reads need.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget at 6.667 ns
     - Reason
   * - SRAM clock lead over its read registers
     - at least 0.6 ns at the slow corner, 0.2 ns at every corner (unchanged)
     - 0.47 ns plus 0.6 ns leaves about 1.07 ns for the read register's wire and skew, and the read
       registers sit within 50 µm of their pins. The inputs keep 2.2 ns or more after giving the lead.
   * - branch balance of the core clock
     - mean arrivals within 0.08 ns at the slow and the fast corner (unchanged)
     - The skew between the gated branches and the free-running one counts against setup on one
       side and hold on the other, and 0.08 ns is 1.2% of the period.
   * - skew between communicating registers
     - no budget, reported
     - Timing repair sees the propagated clocks, so a skewed pair is repaired as a path. The
       uncertainty of 0.22 ns stays jitter and margin.
   * - clock-path transition
     - 0.20 ns at every tree pin (unchanged)
     - The read budget above takes the macro's clock-to-output at a 0.2 ns slew.

The tree is built as for release 1.1, with the branch roots at the centre of their registers (section
Tree structure). The tree builder moves some roots from where the pre-tree hook put them, which release
1.1 left untraced. Release 1.3 traces it on its own run (run record "Release 1.3"), and keeps or fixes
it with the reason.

Each stage's setup estimate is held against the 150 MHz configuration's slow-corner slack, since the
135 MHz one reads about 0.74 ns more. Release 1.1's stage margins do not hold at 6.667 ns: the trial's
synthesis reads -2.128 ns by the stage-margin method (design review, G3). All four margins are derived
again from release 1.3's first clean run and judged again on its release run.

Spare cells and revision
~~~~~~~~~~~~~~~~~~~~~~~~

Spare-cell groups stand on a regular grid over the standard-cell rows, so that a later metal-only change
finds a group within 150 µm of any point of the rows, measured in a straight line to the centre of a
group, which is stricter than to its nearest cell. Grid points that fall on a macro or a keep-out move
to the nearest free sites, and a group would be added wherever a point of the rows were still farther
away; the corner-turn channel gets two groups of the grid (design review, G4). Each group holds the same mix of cells that late
logic fixes most often need: two-input NAND and NOR gates, an inverter, an AND-OR, a 2-to-1 multiplexer,
a buffer and a flip-flop with reset, with three tie cells that hold their inputs, eight to a cell. The
groups add about 1% to the block's cells. They are placed and fixed before global placement, their outputs are left open, and
scan stitching, timing repair and power recovery leave them alone. The grid, the mix and the check that
measures both on the final layout are in the floorplan document (Recife-SME floorplan, Spare cells).

A spare flip-flop's clock pin is tied low. A later change that uses it moves its clock pin onto the
nearest leaf net of the tree by metal. Tying it keeps the spare off the tree, so it draws no clock power,
adds no unbalanced sink to any branch, and does not stop the tree builder, which refuses a sink that it
may not touch. The change's own sign-off then times the branch with the extra sink.

The ``REVISION`` field's 16 tie cells and their nets are set dont-touch before the floorplan's tie
repair, which would otherwise replace them with unnamed ties (design review, G2). The pairs are placed
after global placement, each beside the gate that reads its bit, and fixed. A metal-only change moves a
bit's connection from one cell of its pair to the other. Neither the tie sharing nor repair touches
them.
