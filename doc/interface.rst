Recife-SME interface
====================

Recife-SME takes range gates on a 32-bit sample stream on its west edge, returns one 64-bit moment word
per gate on its east edge, and is configured over a 32-bit APB3 slave on its north edge. This document
gives what you see at the ports and registers. The arithmetic behind each word, the framing rules and
the reset behaviour are in the specification (Recife-SME specification, sections Arithmetic, Framing
and Clocks, resets and modes).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 150 MHz in the 150 MHz grade and 135 MHz in the 135 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, at least 100 ns
   * - ``s_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``s_ready``
     - out
     - 1
     - ``clk``
     - west
     - sample ready, registered
   * - ``s_data``
     - in
     - 32
     - ``clk``
     - west
     - I in [31:16], Q in [15:0], two's complement
   * - ``s_last``
     - in
     - 1
     - ``clk``
     - west
     - marks sample 255 of a dwell
   * - ``s_window``
     - in
     - 2
     - ``clk``
     - west
     - window code of the dwell, read with sample 0
   * - ``m_valid``
     - out
     - 1
     - ``clk``
     - east
     - moment word valid, registered
   * - ``m_ready``
     - in
     - 1
     - ``clk``
     - east
     - moment word ready
   * - ``m_data``
     - out
     - 64
     - ``clk``
     - east
     - moment word, registered
   * - ``apb_pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low, at least 100 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - north
     - read data, registered
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - north
     - transfer complete, registered
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - north
     - transfer error, registered
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``apb_pclk``
     - north
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - see below
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - see below
     - north
     - chain outputs

Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``apb_pclk``. Hold ``scan_mode`` and ``scan_en`` low
in functional operation.

Figures given in cycles hold at the clock frequencies of the table above. Other ratios of the two
clocks keep the function.

Every output comes straight from a register. The inputs reach their first registers as the table
below gives, in logic gates of the synthesized netlist of the sample port repair run, buffers not
counted.

.. list-table::
   :header-rows: 1

   * - Input
     - Before its first register
   * - ``s_data``, ``s_window``
     - the port register's hold multiplexer (two gates)
   * - ``s_valid``, ``s_last``
     - the port register's valid flag and hold multiplexer, and the prediction of the registered
       ``s_ready``, which looks at the sample taken in the cycle (five gates from ``s_valid``, four from
       ``s_last``)
   * - ``m_ready``
     - the output register's hold condition, which selects the load of ``m_valid`` and the 64 ``m_data``
       registers and answers the moment unit's result handshake (seven gates to ``m_data``)
   * - ``apb_paddr``, ``apb_pwrite``, ``apb_pwdata``
     - nothing: each goes straight to a flip-flop on the gated APB clock
   * - ``apb_psel``
     - one gate to the enable of the APB clock gate
   * - ``apb_penable``
     - one gate
   * - ``scan_in``
     - nothing: each goes to the scan input of its chain's first flip-flop
   * - ``scan_en``
     - nothing: it goes to the scan enable of every scan flip-flop and the test enable of every clock
       gate, through a buffer tree
   * - ``scan_mode``
     - the reset synchronizers' bypass multiplexers, which drive the asynchronous resets
   * - ``rst_n``, ``apb_presetn``
     - the reset synchronizers, and in scan the bypass multiplexers

The port budgets are 3.3 ns on the sample inputs, 3.0 ns on the moment outputs and 9 ns
each way on APB, counted from the mean clock arrival at the registers. The block expects each input to
be driven like ``sg13g2_buf_4`` and each output to carry 20 fF.

Sample stream
-------------

A sample transfers on a rising edge of ``clk`` where ``s_valid`` and ``s_ready`` are both high.
``s_valid`` may rise and fall at any time; once high, it need not stay high. ``s_ready`` is low while
the core is in reset or its reset is being released, while the next sample would be a sample 0 that no
corner-turn bank can take, and while four drop markers wait behind the word on ``m_data``, so up to
seven drop markers are accepted while ``m_ready`` is low. ``s_ready`` may also fall for one or two
cycles at a dwell boundary while a bank is being freed; with ``m_ready`` high and continuous input it
never does, and one gate is accepted every 256 cycles.

Moment stream
-------------

A word transfers on a rising edge of ``clk`` where ``m_valid`` and ``m_ready`` are both high. Once
``m_valid`` is high, it and ``m_data`` stay unchanged until the word transfers. Words leave in the order
of their dwells, with one drop marker (``64'h0000_0000_0000_ffff``) in the place of each dropped dwell.
``m_ready`` may be held low for any time. The moment stream then holds its word, then the power banks,
then the corner-turn banks, and finally ``s_ready``, and no word is lost.

.. list-table:: ``m_data``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [63:48]
     - signal power ``S``
     - 6-bit exponent (e + 1), 10-bit truncated mantissa; zero is 0
   * - [47:32]
     - removed clutter power ``C``
     - as signal power
   * - [31:16]
     - mean velocity
     - two's complement, 10 fraction bits, in bins; -32768 to 32767 spans minus to plus Nyquist
   * - [15:0]
     - spectrum width
     - unsigned, 10 fraction bits, in bins

APB
---

The slave follows APB3 with one wait state: ``apb_pready`` is low in the first cycle of each access
phase and high in the second, and ``apb_prdata`` and ``apb_pslverr`` are valid with it. The slave
registers the bus at the end of the setup phase and decodes it in the first access cycle. Addresses
are byte addresses of 32-bit registers. While ``apb_presetn`` is low or its release is in the
synchronizer, ``apb_pready`` is low and no transfer completes. A transfer whose setup phase falls
while the release is in the synchronizer completes once the release is through, with extra wait
states.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x534D4501
     - block identifier
   * - 0x004
     - ``CONTROL``
     - read, write
     - 0
     - [0] ``APPLY``: write 1 to request an apply; reads 1 while an apply is pending
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``APPLY_PENDING`` (read only), [1] ``FRAMING_ERROR``, [3] ``CORE_RESET`` (read only: the
       core is in reset); bit 2 reads 0 and ignores writes (``RESERVED_WINDOW`` in release 1.1)
   * - 0x00C
     - ``COUNTS``
     - read
     - 0
     - [15:0] result words sent, [31:16] drop markers sent, both since the last core reset, wrapping;
       after an APB reset alone it reads 0 until the first copy, within ten ``apb_pclk`` cycles of the
       release
   * - 0x010 + 4i (i = 0 to 9)
     - ``COEF0`` to ``COEF9``
     - read, write
     - identity
     - [11:0] whitener coefficient, in the order L00, L10, L11, L20, L21, L22, L30, L31, L32, L33;
       ``COEF0``, ``COEF2``, ``COEF5`` and ``COEF9`` reset to 0x400, the others to 0
   * - 0x040
     - ``NOTCH``
     - read, write
     - 0
     - [2:0] ``HALF_WIDTH``, [8] ``ENABLE``
   * - 0x044
     - ``NOISE``
     - read, write
     - 0
     - [31:0] noise level per bin, subtracted from every bin
   * - 0x050
     - ``REVISION``
     - read
     - 0x13
     - [7:0] ``RELEASE``: the release of the layout, 0x13 for releases 1.3 and 1.3.1, set by metal

Fields not listed read as 0 and ignore writes.

A framing event in the core sets ``STATUS.FRAMING_ERROR`` within ten ``apb_pclk`` cycles, unless a core
reset is asserted before the bit is set, which cancels the event. An event that comes while an earlier
one is being reported sets the bit again within twenty ``apb_pclk`` cycles.

Release number
~~~~~~~~~~~~~~

``ID`` reads 0x534D4501 in every release. ``REVISION.RELEASE`` tells releases apart from 1.3 on, with
the major number in bits [7:4] and the minor in bits [3:0]. Release 1.3.1, whose only change at the
ports is the ``s_ready`` of the sample stream, reads 0x13 as release 1.3 does, so ``REVISION`` does
not tell those two apart. Releases 1.0 to 1.2 have no ``REVISION`` register: a read of 0x050 there
returns 0 with ``apb_pslverr`` high. Each bit of ``RELEASE`` comes from
a pair of tie cells, one of each polarity, placed beside each other, so a metal-only change sets a new
release number by moving the bit's connection to the other cell of its pair.

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

You write the coefficient, notch and noise registers, then write 1 to ``CONTROL.APPLY``. The core copies
the registers into its working configuration at the next dwell boundary, when its sample count is 0, or
during a discarded run, and the apply stops being pending once the copy is in place. Every dwell whose
first sample is accepted after that uses the new values. With continuous traffic an apply completes
within about 300 cycles of ``clk`` plus seven of ``apb_pclk``; with no traffic, within about ten cycles
of each clock.

Errors
~~~~~~

A transfer completes with ``apb_pslverr`` high, and changes nothing, in these cases:

* a write to ``COEF0`` to ``COEF9``, ``NOTCH`` or ``NOISE`` while an apply is pending;
* a write of 1 to ``CONTROL.APPLY`` while an apply is pending or while the core is in reset;
* a write to ``ID``, ``COUNTS`` or ``REVISION``;
* any transfer to an address outside the table, or with ``apb_paddr[1:0]`` not 0. A read then returns 0.

A write of 0 to ``CONTROL.APPLY`` does nothing and completes without error. The APB side sees a core
reset within three ``apb_pclk`` cycles of ``rst_n`` falling. An apply accepted in that time is dropped
as a pending one is, and ``APPLY_PENDING`` falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write while an apply is pending
     - ``apb_pslverr``; the register keeps its value and the pending apply copies the old values
   * - apply while one is pending, or while the core is in reset
     - ``apb_pslverr``; nothing changes
   * - apply against a dwell boundary
     - the copy happens only with the sample count at 0. A dwell whose sample 0 is accepted in the same
       cycle as the copy uses the configuration from before the copy; the next one uses the new values
   * - ``STATUS`` read while an event arrives
     - the read returns the value before the event; the bit is set for the next read
   * - write 1 to clear ``STATUS`` while an event arrives
     - setting wins: the bit stays set
   * - ``COUNTS`` read while words leave
     - the counts lag the moment port by at most ten cycles of each clock, because the four-phase copy
       renews the pair within six cycles of each and a copy lands within three ``apb_pclk`` cycles of its
       snapshot; they are a consistent pair from one cycle of ``clk``
   * - ``s_last`` on sample 0 to 254
     - the dwell is dropped, ``FRAMING_ERROR`` is set, and one drop marker takes its place
   * - no ``s_last`` on sample 255
     - the dwell is processed, ``FRAMING_ERROR`` is set, and samples are discarded up to and including
       the next ``s_last``; each 256th discarded sample queues a drop marker
   * - window code 3
     - the rectangular table is used (release 1.1 used the Hann table and set ``RESERVED_WINDOW``)
   * - ``m_ready`` low
     - the word is held; the pipeline fills and ``s_ready`` falls; order and content are kept
   * - core reset while traffic flows
     - dwells in flight are discarded without a word; a word already presented on ``m_data`` is
       withdrawn (``m_valid`` falls with the reset)
   * - core reset while an apply is pending
     - the apply is dropped; ``APPLY_PENDING`` falls and you must apply again
   * - core reset while a framing event is being reported
     - the event is lost
   * - APB reset while an apply is pending
     - the apply is dropped and the core keeps the working configuration it had, unless the copy had
       already been committed; a copy is committed only if no APB reset reaches the core from the
       request until three ``clk`` cycles after the copy
   * - APB reset during a transfer
     - the transfer does not complete
