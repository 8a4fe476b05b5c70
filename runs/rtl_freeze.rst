RTL freeze
==========

The RTL was frozen once the first full pass had run from it: the testbench passes all twelve runs on
the RTL and on both netlists, coverage is 100% of lines and branches, the mutants pass, and
``signoff run`` on its routed layout fails only on timing after extraction (run record "First full
sign-off run").

The RTL at freeze is that of commit 8a0874f, with ``WHITEN_MULTIPLIERS`` = 5. The outline is fixed
from it and stands in ``flow/config.mk`` (``RECIFE_FROZEN_DIE_AREA`` and ``RECIFE_FROZEN_CORE_AREA``).
The floorplan hook still measures the netlist and records its utilization, but no longer sizes the
core.

The table gives the outline as it was fixed at freeze. Commit 92e78be, the start of the second full
pass (runs ``r2`` and ``r3``), reshaped the die to 1,756.80 × 1,254.96 µm (1.400:1) with a core of
1,736.64 × 1,232.28 µm. That outline now stands in ``flow/config.mk`` (Recife-SME design review, A2,
and Recife-SME specification, Floorplan and sizes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area of the synthesized netlist, ABC buffers stripped
     - 655,301.4 µm²
   * - SRAM area
     - 484,043.5 µm²
   * - core
     - 1,735.20 × 1,239.84 µm (10.08, 11.34 to 1,745.28, 1,251.18), 1.3995:1
   * - die
     - 1,755.36 × 1,262.52 µm
   * - starting utilization
     - 52.96%

RTL changes since the last runs, each with its reason:

* The window marks a frame's first sample only with valid data, and the FFT stays busy while its
  output register is valid: the top-level bench found idle frames started by a stale marker and a
  held ``out_valid`` under a stopped clock.
* The APB slave registers the bus and answers after one wait state, so every APB input reaches a
  flip-flop directly, as the plan's port rule asks.
* ``WHITEN_MULTIPLIERS`` is 5, the legal value nearest the cell estimate (run record "Cell count").
* The window and twiddle ROMs hold only the entries the design reads: coverage found the rest
  unreachable.

The setup misses of the first sign-off run lie on the corner turn's read-address paths. A post-route
repair reaches -0.045 ns on sign-off's timing without an RTL change; if the next runs show that the
layout cannot close them, a register stage on the bank address is the RTL change they would call
for, with that report as its reason.
