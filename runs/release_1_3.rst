Release 1.3
===========

Release 1.3 is the first all-layer layout since release 1.1: release 1.2's function with the
``REVISION`` register, 63 spare-cell groups and protected revision ties, closed at 150 MHz and judged
at 150 and 135 MHz on the one layout. This record covers the working build's run, the first run of
the release 1.3 base. No release run from a fresh clone has been made yet.

Working build
-------------

``make signoff`` ran on the working build (``build/`` a link to a cache folder, emptied of earlier
flow results) from commit 882eb1b, at the pinned defaults of seven flow threads on CPUs 0 to 6 and
seven sign-off jobs a line. The flow stages took 71 min to ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (flow's own figures, slow corner unless named)
   * - synthesis, floorplan
     - 2 min 20 s
     - 16 revision tie cells marked dont_touch; 63 spare groups (630 cells, 189 tie cells) placed before
       global placement, 16 of them moved 50 to 63 µm off their grid point by the macros
   * - placement
     - 12 min 14 s
     - 57,547 standard cells, 798,543 µm², -0.193 ns
   * - clock tree
     - 13 min 18 s
     - branch means 2.462 to 2.528 ns after balancing; -0.149 ns and -9.46 ns total after the
       stage's repair (whitener, periodogram and the ``m_ready`` path into ``m_data``)
   * - global route
     - 6 min 48 s
     - +0.053 ns setup, +0.052 ns hold after the stage's repair, no overflow
   * - detailed route
     - 31 min 15 s
     - no violation after the fifth iteration
   * - finish
     - 4 min 58 s
     - +0.008 ns setup, +0.002 ns hold, 59,833 cells, 829,910 µm²

The post-route stage then stopped. Its first extraction read -0.361 ns (470 endpoints) and branch
means 0.179 ns apart, since routing had sped up the spectrum branch by 0.30 ns and the free-running
one by 0.16 ns. The worst path ran from ``u_corner_turn.read_count[2]`` to
``u_corner_turn.gate_spectrum_cfg[6]``, both on the front-end branch, through a chain of six 1x repair
buffers of 0.30 to 0.53 ns each on a long wire. ``repair_timing -setup`` then failed with RSZ-0074 while
it buffered a net that the incremental global route held no route for. Setup repair in the stage now
sizes cells only (6192183), and a second ``make signoff`` ran the stage again on the same
``6_final.odb``: round 1 sized or moved 273 cells and balanced the branches, and round 2 read
+0.112 ns setup, +0.051 ns hold, branch means 0.036 ns apart and a least SRAM lead of 0.628 ns.

Sign-off of that layout failed one check in both grades: ``parasitics``, "1 of 59463 loaded nets have
no or partial parasitics", ``net500``, a shared ``sg13g2_tielo`` on eight address and BIST pins of the
first periodogram bank. Its route reached ``A_ADDR[6]`` and ``A_BIST_ADDR[6]`` only through the shape
of a neighbouring pin, which the extraction does not follow, so those two pins had no resistor in the
SPEF. The base route had left it so. Every other check passed in the 150 MHz run, with the record
failing only for want of a first row. The post-route stage now counts such nets as not clean and
routes them again (2e9239a). Run again on the same ``6_final.odb`` (28 min 14 s,
beside two sign-off runs), its round 1 found ``net500`` and cleared it with the 634 nets of its own
changes, and round 2 found no net without full parasitics, +0.112 ns setup and +0.051 ns hold.
