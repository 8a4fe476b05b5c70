Closure: the second full pass
=============================

The first full pass (run record "First full sign-off run") missed sign-off on setup (-1.135 ns on
five corner-turn endpoints) and hold (-0.070 ns), and three of the project's own checks missed. This
record covers the runs that took the same frozen RTL to sign-off's timing: two development runs
(``r2``, ``r3``) and the repair stage tried on the first pass's best database (``ecotest``). The
runs were made at commits 92e78be and ab2c2b4 with the flow's hooks edited between stages, so they
are development runs. The clean checkouts that followed are described at the end.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause, from the reports
     - Fix
   * - setup
     - The corner-turn read counter drove the address and ready registers of both banks, whose pin
       edges faced away from each other 241 µm apart, over ``sg13g2_buf_1`` drivers with 74 to 172
       fF. The flow estimated every corner with one nominal layer RC, 12% lighter than sign-off's
       slow corner, and long Metal4 and Metal5 nets beside other long nets carry 10 to 30% more
       coupling than the estimate (run record "Global route against extraction, net by net").
     - The corner-turn pair faces a 14-row channel (18 rows after ``r4``, below), read registers
       and the corner-turn control are fixed at their pins through placement, each corner is
       estimated with the fitted RC scaled as sign-off scales it, and the post-route repair stage
       works on sign-off's extraction.
   * - hold
     - Repair at global route left +0.05 ns, and the extracted wires took up to 0.12 ns of it.
     - The post-route repair stage repairs hold on the extraction.
   * - capacitance and slew
     - ``psd_bank0`` ``A_DOUT[4]`` drove 64.39 fF against 64 fF: its read register sat far from the
       pin.
     - Read registers within 50 µm of their pins (19.9 µm at most in ``r3``).
   * - clock slew and lead
     - ``fft_delay16`` ``B_CLK`` hung on a 16x buffer with sinks over 450 by 1,103 µm after its pin was
       moved up the tree (155 ps at typical, 0.195 ns of lead at fast). The drive-1 clock gates drove
       two 16x buffers each (255 ps at slow).
     - An 8x buffer beside every gate, branch balancing, and an own buffer beside each SRAM clock
       pin (Recife-SME design review, A3).

Runs
----

``r2`` placed the new floorplan with the read registers freed for detailed placement. Detailed
placement pushed 36 of the 192 read registers of the corner-turn pair beyond 30 µm (65.3 µm at
worst). Its tree stage stopped twice inside the post-tree hook::

   [ERROR EST-0104] inconsistent parasitics state

The first stop followed instances made with ``odb::dbInst_create``, the second a resizer command
after ``odb`` connections with no estimate in between. The hook now edits the netlist with
``insert_buffer``, ``connect_pin`` and ``delete_instance`` and estimates again after each edit.

``r3`` kept the anchored registers fixed until detailed placement had placed the rest. Its figures
at each stage, at the slow corner with the scaled layer RC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - placement, after repair
     - +0.017
     - n/a
     - every read register within 50 µm of its pin, all floorplan checks pass
   * - clock tree, after the hook's repair
     - +0.009
     - +0.044
     - branches balanced to 2.983, 3.089 and 2.996 ns against 3.015 ns; SRAM leads 0.552 to 0.662 ns
   * - global route, after repair
     - +0.076
     - +0.026
     - no overflow; Metal2 45%, Metal3 44%, Metal4 8%, Metal5 5%; 128 hold buffers
   * - detailed route
     - n/a
     - n/a
     - no violation; 2.24 m of wire, 34% on Metal2, 50% on Metal3, 9% on Metal4, 7% on Metal5
   * - repair round 1, extracted
     - -0.298
     - -0.001
     - ``u_corner_turn.bank_write_data[0][49]``: a ``sg13g2_nor2_1`` loaded with 88 fF; 4 slew or
       capacitance misses; 357 cells changed
   * - repair round 2, extracted
     - -0.145
     - +0.049
     - ``u_periodogram.peak_bin[1][4]``; 21 cells changed
   * - repair round 3, extracted
     - +0.260
     - +0.050
     - clean, the stage stops
   * - sign-off (``signoff run``)
     - +0.2597
     - +0.0457
     - every check passes; ``slack`` fails only on the stale pending rows, ``record`` is open

The same repair stage on the first pass's best database (``eco2``, ``ecotest``) went from -0.045 ns
and +0.018 ns through -0.169 ns (the rerouted nets of round 1) to +0.256 ns and +0.061 ns in three
rounds.

The first ``signoff run`` on ``r3`` failed only because the pending list still named the slack
misses of the first pass. With those rows removed, a run with ``--record`` wrote
``runs/signoff.csv``, and the next run on the same database (``signoff_r3``, at da4733d, 28 min 47 s
with eight jobs) ended::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS recife_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults

``r3`` cannot be rebuilt exactly from any one commit, since its stages ran while the hooks changed.

Sign-off of ``r3`` at the slow corner gives 887,227 µm² of standard cells in 62,702 cells, no DRC or
router violation, LVS clean, 0.049% static drop, 65.1 mW, 2.656 ns of clock latency and 0.550 ns of
skew on ``clk``.

The project's own checks on ``r3``
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, eight chains, 128 bits each, no mismatch
   * - idle power
     - pass, 12.053 of 92.222 mW, 13.1%
   * - clock slew against the SDC's 0.20 ns
     - fail at the slow corner: ``clkbuf_0_clk/A`` 215.2 ps and ``delaybuf_38_clk/A`` 206.1 ps, both
       on the port net of ``clk``, which the port's 4x driver takes to two 16x inputs; 145.1 ps at
       typical, 122.6 ps at fast
   * - clock lead
     - pass, 0.501 to 0.598 ns at slow and 0.219 to 0.274 ns at fast
   * - TopMetal2
     - pass, none drawn
   * - current density
     - pass, Metal1 at 21.7% of its limit
   * - layer RC correlation
     - wire capacitance +0.10%, pass; worst setup slack +0.076 ns at global route against +0.260 ns
       signed off, 183 ps apart, fail. Before the repair stage the extracted layout read -0.298 ns,
       374 ps below the estimate: the coupling of long upper-layer nets is still under-estimated.
   * - stage margins
     - fail with the margins derived on the first pass; centred on ``r3`` they are -1.30, -0.20, -0.06
       and -0.03 ns for synthesis, placement, tree and global route

Clean checkouts
---------------

``make signoff`` from a clean checkout of ab2c2b4, with seven flow threads, routed without violation
in 48 minutes. Its repair stage started from -0.888 ns (the corner-turn address path: 19 gates of
drive 1 from ``read_count``) and stopped after three rounds at +0.021 ns setup and +0.050 ns hold,
with three slew misses left. Sign-off's first checks then failed on them, and the run was stopped
there::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_corner_turn.ct_bank0.macro/A_DIN[17]
         0.6376 ns (at most 0.5952)

Hold repair had put delay cells in front of those SRAM inputs, and the stage repaired slew before
hold, not after. The stage now repairs slew once more after hold.

A development run with the clock-port buffers and the 0.6 ns lead (``r4``, eight threads) stopped in
global routing, in the incremental route after the antenna diodes::

   [ERROR GRT-0232] Routing congestion too high.
   violation type: Horizontal congestion ... capacity:23 usage:24 overflow:1
   bbox = (554.4000, 626.4000) - (561.6000, 633.6000)

All three overflows lay in the corner-turn channel, which is now 18 rows high instead of 14. The
clean run of commit 3b440fd carries these fixes, and the run record "Sign-off from a clean checkout"
describes it. The stage margins in the flow settings were later derived from that run (Recife-SME
specification, Timing margins) in place of those centred on ``r3``.

Not checked here
----------------

The runs of this record were made stage by stage while the hooks changed, so none of them is a
``make signoff`` from a clean checkout. Shift mode and the fast corner were not compared in the
correlation.
