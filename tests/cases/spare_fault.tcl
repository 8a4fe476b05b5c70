# Spare check fault cases: a group removed, or a revision tie lost
read_db $::env(SPARE_FAULT_ODB_IN)
set block [ord::get_db_block]

# Pick the cells to remove: the group at the middle of the grid, or the unused tie cell of
# revision bit 3, as the floorplan's clean-up removed it before the cells were protected.
set fault $::env(SPARE_FAULT)
set cells {}
if {$fault eq "group"} {
  foreach inst [$block getInsts] {
    if {[string match spare_4_3_* [$inst getName]]} {
      lappend cells $inst
    }
  }
} elseif {$fault eq "revision"} {
  set inst [$block findInst "u_apb_regs.u_revision.bit_cell\\\[3\\\].tie_high"]
  if {$inst ne "NULL"} {
    lappend cells $inst
  }
} else {
  utl::error FLW 998 "spare_fault: unknown fault $fault"
}
if {![llength $cells]} {
  utl::error FLW 999 "spare_fault: no cells found for the $fault fault"
}

# lift dont_touch from the cells and the nets that they drive
set nets {}
foreach inst $cells {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach net $nets {
  $net setDoNotTouch 0
}

# delete them
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "spare_fault: $fault, [llength $cells] cells and [llength $nets] nets removed"
write_db $::env(SPARE_FAULT_ODB_OUT)
