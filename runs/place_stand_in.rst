Placement on the stand-in top
=============================

This record covers a bring-up of the flow's hook scripts on a netlist kept outside the repository,
not a design. The repository holds only the one full-size design, and every later run used the full
RTL.

The first pass through the flow's hooks used a stand-in for the top level, kept under ``build/`` and
never committed: the final ports, the six SRAMs and the four clock gates at their final names, the
real wrappers and synchronizers, and pipelined multipliers of about the planned size. It ran
``make synth``, ``make floorplan`` and ``make place`` with ``VERILOG_FILES`` pointing at it, on
eight pinned cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 1:01
     - 84,924 cells, 40,019 of them ABC buffers
   * - floorplan and grid
     - 0:49
     - core 1,639.68 × 1,171.80 µm, 52.97%; 3,802 scan flops
   * - global placement
     - 3:45
     - eight chains stitched (7 × 464 or 465 on ``clk``, 551 on ``apb_pclk``)
   * - repair
     - 1:39
     - WNS -0.158 ns before setup repair, +0.001 ns after
   * - detailed placement
     - 1:50
     - WNS -0.127 ns, TNS -0.413 ns at the slow corner

Three faults showed on the way. The pin hook stopped because ORFS sources a hook inside a procedure,
so the die edges set at the script's top were not visible in its own procedures; they are now
global. The first grid left the rails under each Metal5 strap without a via stack to TopMetal1
(``PDN-0178`` on Metal1 in bands 15.6 µm tall); the Metal5 straps now run along the middle of a row.
The CI check's first version counted the macros' unloaded outputs, a gate input held by case
analysis, and the data pins of a read-only SRAM port as unconstrained endpoints; it now counts only
ports and register inputs there, and leaves the macros to ``check_setup``.

``signoff run --early`` on this database, with a scratch configuration that includes the locked
limits and both modes' SDC, passed lock, sdc (21 of 21), constrained (19 of 19) and exceptions
(3 of 3). Hold is not repaired before the clock tree and was not judged.
