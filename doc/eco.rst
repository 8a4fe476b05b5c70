Recife-SME late changes
=======================

Once a release is signed off, a functional change to it is made as an ECO on its routed database
rather than by running the flow again. The release's RTL, testbench, cases, model and flow scripts stay
exactly as they are, so ``make`` still rebuilds the released layout, and the ECO starts from that layout
byte for byte. Release 1.2 (window code 3 as a rectangular window) was made this way on release 1.1,
and this guide follows it as the worked example. Its files are no longer on main. You read them at
its release commit, for example ``git show 00cd8a8:eco/window_eco.tcl``, and you rebuild it with
``git checkout 00cd8a8``, then ``make signoff``.

From release 1.3 on, the base layout carries spare cells and a release field set by metal
(``REVISION.RELEASE``, Recife-SME interface, Release number), and the next metal-only change uses
them.

What a change consists of
-------------------------

Every path in the middle column is a file of commit 00cd8a8.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2, at 00cd8a8
     - Use
   * - plan
     - section Release 1.2 change of the specification (Recife-SME specification)
     - RTL delta, range or timing argument, the cells that change, scan chains, placement and routing
   * - review
     - rows E1 onward of the design review (Recife-SME design review)
     - a reviewer who had no part in the plan works cases through it before any patch is written
   * - RTL patch
     - ``eco/rtl.patch`` (``rtl/`` and the ROM generator ``model/tables.py``)
     - applied to a copy under ``build/``, so the release's own ``rtl/`` is never edited
   * - testbench and model patch
     - ``eco/bench.patch`` (``tb/``, ``tests/unit/``, ``model/``, ``design.json``)
     - written from the specification, independently of the RTL patch
   * - patch order
     - ``eco/series``
     - the patches in the order that ``patch -p1`` applies them
   * - ECO script
     - ``eco/window_eco.tcl``
     - the change on the routed database, finding every object by query
   * - make targets
     - ``mk/eco.mk``
     - the copy, its synthesis, the ECO, its sign-off and checks (below)
   * - sign-off
     - ``signoff/recife_sme_eco.toml``
     - the release's locked limits, the patched copy's design and bench, the patched RTL's synthesis
       for equivalence, a ``[frozen]`` table and the ECO's own goals

At 00cd8a8 the settings that release 1.1 and the ECO share (modes, crossings, macros, coverage
exclusions, scan, power and goals) are in ``signoff/recife_sme.common.toml``, and
``signoff/recife_sme.toml`` judges release 1.1. A change to a release that is judged by more than one
configuration needs an ECO configuration for each. From release 1.3 on, these are the 150 MHz and the
135 MHz grades.

Make targets
------------

At 00cd8a8, ``mk/eco.mk`` holds these targets. A later change adds its own in the same way.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make window-tree``
     - copies ``rtl``, ``tb``, ``tests``, ``model`` and ``design.json`` to ``build/window_eco/tree``,
       applies the patches of ``eco/series``, regenerates the cases with the patched model and points the
       copy's ``design.json`` at the copy (``eco/tree_design.py``)
   * - ``make window-synth``
     - synthesizes the patched copy with the flow's own synthesis step, into the variant ``window_synth``
   * - ``make window-eco``
     - runs the ECO script on ``final/6_final.odb`` into the variant ``window_eco``, then the flow's
       final report and GDS of that variant
   * - ``make window-build``
     - the three targets above in turn
   * - ``make window-signoff``
     - the sign-off command on the ECO layout, and the project's own checks, clock lead, four-state
       check and views on it, as for release 1.1
   * - ``make window-ci``
     - what CI runs of the ECO: ``lock``, ``design`` and ``bench`` of the ECO configuration
   * - ``make window-faults``
     - the fault cases of the own checks, the clock balance check and the views check on the ECO
       layout

At that commit, ``make signoff`` builds release 1.1 and signs it off, and beside it builds and signs
off the ECO, so one command rebuilds the whole release from a clean checkout.

Writing the ECO script
----------------------

No tool computes a functional patch from the RTL, so the script makes the smallest gate-level change
that gives the patched RTL's function and lets the equivalence check prove it register by register. In
order, the release 1.2 script:

1. Bridges the scan chains around each register that goes. The register's scan successor (its next
   flop's SCD, or the buffers before it that serve nothing else) moves to the register's own scan
   input net.
2. Removes the registers, then rewires and adds the new logic. Ties are new cells of the kit's tie
   masters, placed at the pin they serve.
3. Sweeps every cell whose outputs drive nothing, until none is left, and stops on any net that has
   loads but lost its driver, unless the plan names it.
4. Legalizes the new cells with every other cell locked, with the fillers taken out and put back.
5. Clears the wires of every touched net, routes them incrementally and repairs antennas.
6. Extracts as sign-off does and repairs only what misses.
7. Writes ``6_1_fill.odb``, traces every scan chain from port to port into the variant's
   ``3_scan_chains.txt`` and lists the changes in ``window_eco_changes.txt``.

The script stops with an error wherever the database differs from what the plan expects: a register
that is not found, a scan successor that is not unique, a gate that is not the one the plan names.
Start the next change from a copy of this script (``git show 00cd8a8:eco/window_eco.tcl``) and keep
that property. Release 1.2 had no spare cells, so its three new gates were new cells, placed and
legalized by step 4.

Checking an ECO
---------------

The ECO configuration's ``equiv`` proves the layout against the patched RTL's synthesis, and ``rtl``
against the patched RTL. ``[frozen]`` holds ports, pins, pin order, outline, placement and the clock
tree to the start database, with every removed cell listed under ``except``. The goals bound the cells
moved (none) and added (100 at most) beside the release's power and area. The testbench runs on the
patched RTL and on the ECO netlist, with coverage and mutants. The project's own checks run on the ECO
layout as on the release: scan shift through every chain at its new length, the four-state reset
check, clock-path transition, clock branch balance and SRAM lead, idle power, TopMetal2, current
density and the hand-off views.

Folding a change into the base
------------------------------

When the next release is laid out again, the change becomes part of the base. The patches are applied
in ``rtl/``, ``tb/``, ``model/``, ``design.json`` and the unit runners, the cases are regenerated,
and the ECO's script, targets and configuration leave main. The released ECO stays buildable from its
commit. Release 1.2 was folded into release 1.3's base in this way.
