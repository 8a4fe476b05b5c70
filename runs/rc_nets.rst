Global route against extraction, net by net
===========================================

The layer RC record left the global-route estimate 650 ps more optimistic than extraction on the
worst setup slack (+0.055 ns against -0.595 ns), although the fitted RC gives the same total wire
capacitance. ``make net-correlation`` finds where that difference sits. It takes the 200 worst
setup paths of the extracted block (one to an endpoint), times each of them again through the same
pins and transitions on the global-route estimate, and splits the difference net by net.

Each net on a path is charged with the delay of its driver, from the driver's input on the path,
and with its wire delay to the next pin on the path. A register's clock-to-output delay goes to the
net on its output. The launch clock's arrival and the capture side (required time) are kept apart,
and on every path the terms add up to the slack difference to within 0.1 ps, or the script fails.
A positive figure is delay that the estimate misses. Each net falls into these classes:

* long when its routed wire exceeds 300 µm, otherwise short,
* upper when over half of its routed wire lies on Metal4 and Metal5, otherwise Metal2-3,
* SRAM edge when at least 20 µm of its wire runs parallel to an SRAM's pin edge and within 20 µm
  of it, the pin edge being the side of the ``RM_IHPSG13_*`` outline that most signal pins touch,
* pin-access stub when its global route is shorter than two gcells (14.4 µm), so that the estimate
  is mostly the stubs from the pins to the gcell centres.

A short net right after a long one inherits the long net's slow edge, so its share is also given
on its own.

Runs
----

Both runs read the base run of the flow (``5_1_grt.odb`` of 19:56 and ``6_final.odb`` of 20:16,
the databases of the layer RC record) at commit ``c01ced2``, the functional SDC with the clock
tree built, the slow corner's Liberty and ``flow/layer_rc.tcl``. The estimate is
``estimate_parasitics -global_routing`` on ``5_1_grt.odb``. The extraction is sign-off's own SPEF
of ``6_final.odb`` (OpenRCX, ``IHP_rcx_patterns.rules``).

* ``slow``: sign-off's slow SPEF (``*C_UNIT 1.12 PF``) against the estimate with every layer's
  capacitance scaled by 1.12 and its resistance kept, as sign-off builds that corner.
* ``nominal``: sign-off's typical SPEF (``*C_UNIT 1 PF``, the same extraction unscaled) against
  the unscaled estimate, which is the comparison that gave 650 ps.

Each run took about 1.5 minutes on three cores::

    make net-correlation
    make net-correlation NET_CORRELATION_DIR=$PWD/build/net_correlation/nominal \
      NET_SPEF=$PWD/build/signoff_full/parasitics/typ_1p20V_25C.spef NET_CAP_SCALE=1

The ``slow`` run's log reads:

.. code-block:: text

   net_correlation: extracted: worst setup slack -1.1350 ns
   net_correlation: extracted: 200 paths, slack -1.135037 to 0.643833 ns
   net_correlation: extracted: 1104 nets on the paths
   net_correlation: estimate: Metal5 capacitance 1.5641e-04 pF/um, 1.7518e-04 pF/um after scaling by 1.12
   net_correlation: estimate: worst setup slack -0.4824 ns
   net_correlation: estimate: 0 nets only in the routed database, 0 only in the global route, 0 of 1104 path nets unmatched
   net_correlation: estimate: 200 of 200 paths timed again
   net_correlation: worst setup slack -0.4824 ns estimated, -1.1350 ns extracted, +653 ps
   net_correlation: path 1, the worst extracted, +1095 ps: launch +17, stages +1048, capture +30
   net_correlation: mean of 200 paths +225 ps: launch +0, stages +220, capture +4

Every net name of ``6_final.odb`` is found in ``5_1_grt.odb`` and the other way round. The diodes
added by detailed routing sit on existing nets (two path nets carry one each in the ``slow`` run),
and fill has no signal nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nominal``
     - ``slow``
   * - worst setup slack, global-route estimate (ns)
     - +0.055
     - -0.482
   * - worst setup slack, extraction (ns)
     - -0.595
     - -1.135
   * - difference (ps)
     - 650
     - 653
   * - difference on the worst extracted path (ps)
     - 982
     - 1,095
   * - mean difference over the 200 paths (ps)
     - 155
     - 225
   * - median difference (ps)
     - 95
     - 125

The two worst slacks come from different paths. Both lie in one cone of the corner turn, from
``read_count[1]`` to the bank address and ready registers. Its five paths head the extracted list,
and the estimate misses 528 to 982 ps on each (``nominal``):

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoint in ``u_corner_turn``
     - Extracted (ns)
     - Estimated (ns)
     - Difference (ps)
   * - 1
     - ``bank_address[0][1]``
     - -0.595
     - +0.387
     - 982
   * - 2
     - ``bank_ready[0]``
     - -0.473
     - +0.055
     - 528
   * - 3
     - ``bank_address[0][3]``
     - -0.458
     - +0.311
     - 769
   * - 4
     - ``bank_ready[1]``
     - -0.456
     - +0.072
     - 528
   * - 5
     - ``bank_address[0][2]``
     - -0.046
     - +0.600
     - 646

Path 2 sets the estimated worst slack and path 1 the extracted one, hence 650 ps. The 28
periodogram paths into ``peak_value`` and ``peak_bin`` (extracted slack +0.49 to +0.83 ns) miss 553
to 577 ps each in the same way. The other 167 paths miss 85 ps at the median.

Worst contributors
------------------

On path 1, five long nets carry 801 of the 934 ps that the stages miss (``nominal``), and 898 of
1,048 ps at the slow corner. ``_081626_`` adds 135 ps to path 2.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed (µm), on Metal4/5
     - Extracted (fF), coupling
     - Estimated (fF)
     - Missed, nominal (ps)
     - Missed, slow (ps)
   * - ``net15532``
     - ``buf_1``
     - 612, 585
     - 154.7, 114.5
     - 103.8
     - 234
     - 262
   * - ``net15076``
     - ``buf_1``
     - 800, 643
     - 156.7, 72.1
     - 142.2
     - 47
     - 53
   * - ``net14540``
     - ``buf_4``
     - 754, 459
     - 166.5, 87.2
     - 132.9
     - 45
     - 50
   * - ``_005621_``
     - ``inv_2``
     - 784, 704
     - 147.6, 74.5
     - 126.7
     - 84
     - 92
   * - ``_005639_``
     - ``a221oi_1``
     - 362, 240
     - 80.8, 53.8
     - 55.7
     - 391
     - 441
   * - ``_081626_`` (path 2)
     - ``nand4_1``
     - 596, 590
     - 109.1, 53.4
     - 99.7
     - 135
     - 148

On the periodogram paths, ``net16723`` (656 µm on Metal4, ``buf_1``, 136.2 fF extracted, 75.7 fF
of it coupling, against 93.5 fF) costs 212 ps, and the short nets after it 48 ps. ``_043075_``
(405 µm on Metal4, ``a21oi_1``) costs up to 441 ps at the slow corner.

Classes
-------

Figures are picoseconds of missed delay, as a mean over the 200 paths and on path 1, ``nominal``
then ``slow``.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Mean a path
     - On path 1
   * - long
     - 30, 37
     - +69, +114
     - +803, +899
   * - short
     - 1,062, 1,067
     - +83, +106
     - +131, +149
   * - short, right after a long net
     - (in short)
     - +23, +33
     - +61, +69
   * - pin-access stub
     - 274, 268
     - +3, +5
     - +4, +4
   * - upper
     - 28, 32
     - +45, +90
     - +801, +898
   * - Metal2-3
     - 1,064, 1,072
     - +107, +130
     - +133, +150
   * - SRAM edge
     - 8, 13
     - +6, +9
     - +521, +584
   * - away from SRAM edges
     - 1,084, 1,091
     - +146, +211
     - +413, +464
   * - launch clock
     -
     - +0, +0
     - +15, +17
   * - capture clock and setup
     -
     - +3, +4
     - +34, +30

Diagnosis
---------

The error sits on a few long nets on Metal4 and Metal5, about 3% of the nets on the paths. Their
routes follow the global route closely: the 30 long nets of the ``nominal`` run have 15,850 µm of
routed wire against 16,269 µm of global route, on the same layers. Layer assignment, detours and
pin stubs therefore do not explain the difference. Their capacitance does. Between 46% and 74% of
each net's extracted capacitance is coupling, most of it to one or two other long nets that run
beside it at minimum spacing for most of its length. ``net15532`` couples 54.7 fF to ``_008190_``
and 50.9 fF to ``_007291_`` along 504 µm of Metal5, and ``net16723`` 47.3 fF to a
``psd_bank`` write data bit. The estimate has one capacitance a layer and no neighbours, so it
reads these nets 9% to 33% low, while the short nets on the paths come out about 1% low in total.

The drivers turn that shortfall into delay. ``buf_1`` on ``net15532`` loses 4.6 ps a femtofarad,
and ``a221oi_1`` on ``_005639_`` and ``nand4_1`` on ``_081626_`` about 15 ps, with driver delays of
1.5 and 2.1 ns. The short net after a long one inherits part of it through the slower edge.

The SRAM pin edge carries 521 ps of path 1 because the last three nets of that path run along
``ct_bank1``'s pin edge. They are 14% to 31% low, no worse than ``net15532``, whose Metal5 run
lies 21.6 µm below the same edge and so outside the 20 µm band. Over the 200 paths the SRAM edge
accounts for 6 ps a path.

The sign-off figure adds a second, separate offset. Its slow corner scales the extracted
capacitance by 1.12, which moves the extracted slack by 540 ps (-0.595 to -1.135 ns) and the
estimate by 537 ps (+0.055 to -0.482 ns). The flow uses the stock RC for both corners, so its
repair after global routing worked to +0.041 ns on a corner that sign-off does not use.

Fix
---

The cause is coupling between long parallel nets on the upper layers, which a per-layer value
cannot follow. It should be removed in routing rather than absorbed in the fit: give nets over
about 300 µm a non-default rule with double spacing on Metal4 and Metal5 before global routing.
Those layers are 8% and 4% used (run record "First routed run"), so the tracks are there, and the
per-layer values then describe these nets as they describe the rest. The layer RC must be fitted
again after that change.

The weak drivers should go as well. Buffering or upsizing the drivers of nets over about 300 µm in
the repair after placement (a maximum wire length for ``repair_design``) cuts the delay cost of
whatever coupling remains from 5 to 15 ps a femtofarad to about 1 ps, as the ``buf_4`` nets on the
paths show (``net14540``, ``net14743`` and ``net14798``).

Separately, the flow should read the slow corner's layer capacitance scaled by 1.12 and the fast
corner's by 0.88 (``set_layer_rc -corner``), so that its repairs see the corners that sign-off
times. This does not change the 650 ps at nominal, but it accounts for the other 540 ps between
the flow's +0.041 ns and sign-off's -1.135 ns.

Fault cases
-----------

``make net-correlation-fault`` runs the script on three bad inputs and passes only if each fails
with its own message:

.. code-block:: text

   net_correlation: FAIL build/net_correlation/fault/missing.spef not found
   net_correlation: FAIL no setup paths found with tests/cases/stage_unclocked.sdc
   fault: renamed 110 of 1104 path nets
   net_correlation: FAIL 10.0% of the path nets are not in build/net_correlation/fault/renamed.odb (limit 1%), first net15076
   net-correlation-fault: every fault caught

The renamed database is a copy of ``5_1_grt.odb`` made by ``tests/cases/net_correlation_fault.tcl``.
More than 1% unmatched path nets, or paths that cannot be timed again, fail the run.

Not checked
-----------

- No flow run of this record tried the spacing rule, the driver limit or the per-corner RC, so
  their effect is inferred from these figures, not measured. Two were adopted later. Run ``r3``
  estimated each corner with the fitted RC scaled as sign-off scales it (run record "Closure: the
  second full pass"), and the clean run of 3b440fd split the nets over 300 µm with 878 buffers
  after placement (run record "Sign-off from a clean checkout", Flow). The spacing rule was never
  adopted.
- The fast corner and the scan shift mode were not compared.
- A stage's figure includes the edge that it inherits from the stage before. Only short nets
  right after a long net are split out, and no driver was timed again with the other side's input
  slew.
- The estimate has no coupling term, so coupling is only reported for the extraction.
- Each endpoint contributes its worst path only.
- The functional SDC in the working tree has gained a clock-path transition limit since the base
  run. It does not change setup timing, and the extracted figures match sign-off's -1.135 ns.
