# Timing repair after the clock tree

# The port budgets count from the mean clock arrival, which exists only once the tree is
# built: read the SDC again with the flag set, then repair setup and hold.
set ::clock_tree_built 1
read_sdc $::env(RECIFE_SDC)
estimate_parasitics -placement

# Buffer scan_en now. It was held constant through placement, so its 5,000 loads
# hang on the port unbuffered.
repair_design_helper
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ::dbu [$block getDbUnitsPerMicron]
set ::clock_buffer_count 0
proc next_buffer_name {kind} {
  incr ::clock_buffer_count
  return "clk${kind}_$::clock_buffer_count"
}

# The macro clock pin's own buffer beside it, fed from the tap, with a repeater halfway on a
# long way. Returns the buffer that the tap drives.
proc macro_branch {clock_iterm tap pin_x pin_y span_limit} {
  lassign [location_of [driver_of $tap]] tap_x tap_y
  set pin [get_pins [[$clock_iterm getInst] getName]/[[$clock_iterm getMTerm] getName]]
  connect_pin [get_nets [$tap getName]] $pin
  estimate_parasitics -placement
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $pin_x $pin_y] \
    -buffer_name [next_buffer_name macro]
  set first [[driver_of [$clock_iterm getNet]] getInst]
  if {abs($tap_x - $pin_x) + abs($tap_y - $pin_y) > $span_limit} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$first getName]/A] \
      -location [list [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]] -buffer_name [next_buffer_name macro]
    set first [[driver_of [[$first findITerm A] getNet]] getInst]
  }
  return $first
}

# Give every clock gate a single strong load beside it. The kit's gates are all of drive
# strength 1, and the tree builder hangs two 16x buffers on each (0.26 ns slew at the slow
# corner).
set gates {}
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set strong_loads [dict create]
foreach gate $gates {
  set output [$gate findITerm GCLK]
  lassign [location_of $output] x y
  dict set strong_loads [$gate getName] [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$output getNet] getName]] \
    -location [list [expr {$x + 4}] $y] -buffer_name [next_buffer_name gate]]
}

# Give the free-running root the same load, so that its branch matches a gated one
foreach root [get_cells -quiet clkfree_root*] {
  set output [[sta::sta_to_db_inst $root] findITerm X]
  lassign [location_of $output] x y
  dict set strong_loads "ungated clk" [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$output getNet] getName]] \
    -location [list [expr {$x + 4}] $y] -buffer_name [next_buffer_name gate]]
}

# Give each clock port a single 8x buffer beside it as well. The port's 4x driver takes the
# root buffers' 16x inputs to 0.215 ns of slew at the slow corner.
foreach port_name {clk apb_pclk} {
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, double([$core xMin]) / $::dbu + 2), double([$core xMax]) / $::dbu - 10)}]
  set y [expr {min(max($y, double([$core yMin]) / $::dbu + 2), double([$core yMax]) / $::dbu - 6)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name [next_buffer_name port]
}
estimate_parasitics -placement

# Clock each SRAM ahead of its read registers through a branch of its own. The read path
# needs the macro clocked at least 0.2 ns early at every corner. The fast corner keeps about
# 40% of the slow corner's lead once routed, so the plan asks 0.6 ns at the slow corner; the
# target keeps 50 ps for routing. The macro's inputs gain the same on hold.
# The macro's clock pin leaves the tree and is driven by its own buffer beside it, from the
# tree net above its read registers that gives the lead.
set target_lead 0.65
set repeater_span 300.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set clock_iterm [$inst findITerm ${port}_CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set readers [port_readers_of $inst $port]
    if {![llength $readers]} {
      continue
    }

    # the earliest read register and the tree nets above it
    set earliest ""
    set first_reader ""
    foreach reader $readers {
      set value [arrival_of [get_pins [$reader getName]/CLK]]
      if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
        set earliest $value
        set first_reader $reader
      }
    }
    if {$first_reader eq ""} {
      utl::error FLW 943 "no timed read register for [$inst getName] ${port}_CLK"
    }
    set tap_nets {}
    set iterm [$first_reader findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {[llength [$net getBTerms]] || $driver eq "NULL"} {
        break
      }
      lappend tap_nets $net
      set driver_inst [$driver getInst]
      if {[string match *gcp* [[$driver_inst getMaster] getName]]} {
        break
      }
      set iterm [$driver_inst findITerm A]
      if {$iterm eq "NULL"} {
        break
      }
    }

    # take the macro pin off its leaf, and drop a leaf buffer left without loads
    set old_net [$clock_iterm getNet]
    set clock_pin [get_pins [$inst getName]/${port}_CLK]
    disconnect_pin [get_nets [$old_net getName]] $clock_pin
    set old_driver [driver_of $old_net]
    set loads 0
    foreach load [$old_net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set dropped [expr {!$loads && $old_driver ne "NULL"}]
    if {$dropped} {
      set old_name [$old_net getName]
      delete_instance [get_cells [[$old_driver getInst] getName]]
      delete_net [get_nets $old_name]
    }
    estimate_parasitics -placement

    # Start from the lowest tree net whose driver leaves the lead with 0.1 ns for the new
    # buffer, and go one level up while the built branch leads by less.
    # A clock gate's own output is never a tap: its drive-1 output would take the stub.
    set candidates {}
    foreach net $tap_nets {
      if {$dropped && $net eq $old_net} {
        continue
      }
      if {[string match *gcp* [[[[driver_of $net] getInst] getMaster] getName]]} {
        continue
      }
      lappend candidates $net
    }
    if {![llength $candidates]} {
      utl::error FLW 942 "no tree net to clock [$inst getName] ${port}_CLK from"
    }
    set start [expr {[llength $candidates] - 1}]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      set driver [driver_of [lindex $candidates $index]]
      set at_driver [arrival_of [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      if {$at_driver ne "" && $earliest - $at_driver - 0.1 >= $target_lead} {
        set start $index
        break
      }
    }
    lassign [location_of $clock_iterm] pin_x pin_y
    set first [macro_branch $clock_iterm [lindex $candidates $start] $pin_x $pin_y $repeater_span]
    for {set index $start} {$index < [llength $candidates]} {incr index} {
      set tap [lindex $candidates $index]
      if {$index > $start} {
        set input [get_pins [$first getName]/A]
        disconnect_pin [get_nets [[[$first findITerm A] getNet] getName]] $input
        connect_pin [get_nets [$tap getName]] $input
      }
      estimate_parasitics -placement
      set lead [macro_lead_of $inst $port $readers]
      if {$lead >= $target_lead} {
        break
      }
    }
    puts [format "post_cts: %s %s_CLK on its own branch from %s, leads its %d read registers by %.3f ns" \
      [$inst getName] $port [$tap getName] [llength $readers] $lead]
  }
}
# Remove the macro subtrees that the tree builder made and the macros have left: buffers whose
# output reaches nothing, taken from the leaves up. The spare buffers are dont_touch and stay.
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm X] getNet]
    set name [$inst getName]
    delete_instance [get_cells $name]
    if {$net ne "NULL"} {
      delete_net [get_nets [$net getName]]
    }
    incr removed
  }
}
puts "post_cts: $removed buffers without loads removed"
estimate_parasitics -placement

# Collect the register clock pins of each branch of the core clock.
set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set branch [branch_of $pin]
  if {[string match "ungated *" $branch] || [$block findInst $branch] ne "NULL"} {
    dict lappend branches $branch [$inst getName]
  }
}

proc branch_mean {names} {
  set arrivals {}
  foreach name $names {
    set value [arrival_of [get_pins $name/CLK]]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  return [mean_of $arrivals]
}

# Balance the branches of the core clock against the latest one, once the macro branches hang on
# the tree, by buffers between each branch root and its strong load, until each branch's mean
# arrival at the slow corner is within half a buffer's delay of the latest.
set core_branches {}
foreach branch [dict keys $branches] {
  set root $branch
  if {![string match "ungated *" $branch]} {
    set root [branch_of [[$block findInst $branch] findITerm CLK]]
  }
  if {$root eq "ungated clk"} {
    lappend core_branches $branch
  }
}
set means [dict create]
foreach branch $core_branches {
  dict set means $branch [branch_mean [dict get $branches $branch]]
  puts [format "post_cts: branch %s, %d registers, mean clock arrival %.3f ns" $branch \
    [llength [dict get $branches $branch]] [dict get $means $branch]]
}
set reference [tcl::mathfunc::max {*}[dict values $means]]
foreach branch $core_branches {
  if {[string match "ungated *" $branch]} {
    set free_roots [get_cells -quiet clkfree_root*]
    if {[llength $free_roots] != 1} {
      continue
    }
    set root [sta::sta_to_db_inst [lindex $free_roots 0]]
    set root_output X
  } else {
    set root [$block findInst $branch]
    set root_output GCLK
  }
  set added 0
  set step 0.1
  while {$reference - [dict get $means $branch] > $step / 2 && $added < 16} {
    set output [$root findITerm $root_output]
    lassign [location_of $output] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$output getNet] getName]] \
      -location [list [expr {$x + 4}] [expr {$y + 4}]] -buffer_name [next_buffer_name balance]
    estimate_parasitics -placement
    incr added
    set before [dict get $means $branch]
    dict set means $branch [branch_mean [dict get $branches $branch]]
    set step [expr {[dict get $means $branch] - $before}]
    if {$step < 0.01} {
      utl::warn FLW 941 "a balancing buffer on $branch moved its mean arrival by [format %.3f $step] ns"
      break
    }
  }
  puts [format "post_cts: branch %s balanced to %.3f ns against %.3f ns with %d buffers" $branch \
    [dict get $means $branch] $reference $added]
}

# Trim the remaining spread, which a whole buffer cannot, by the size of each branch's strong
# load: take each size's shift of its own branch, then the sizes that leave the least spread.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branch_order {}
foreach branch $core_branches {
  if {[dict exists $strong_loads $branch]} {
    lappend branch_order $branch
  }
}
set shifts [dict create]
foreach branch $branch_order {
  set load [dict get $strong_loads $branch]
  foreach size $sizes {
    replace_cell $load $size
    estimate_parasitics -placement
    dict set shifts $branch $size [expr {[branch_mean [dict get $branches $branch]] - [dict get $means $branch]}]
  }
  replace_cell $load sg13g2_buf_8
}
set best_spread ""
set choices [list {}]
foreach branch $branch_order {
  set longer {}
  foreach choice $choices {
    foreach size $sizes {
      lappend longer [concat $choice [list $size]]
    }
  }
  set choices $longer
}
foreach choice $choices {
  set trimmed {}
  foreach branch $branch_order size $choice {
    lappend trimmed [expr {[dict get $means $branch] + [dict get $shifts $branch $size]}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$trimmed] - [tcl::mathfunc::min {*}$trimmed]}]
  if {$best_spread eq "" || $spread < $best_spread - 0.001} {
    set best_spread $spread
    set best_choice $choice
  }
}
foreach branch $branch_order size $best_choice {
  replace_cell [dict get $strong_loads $branch] $size
}
estimate_parasitics -placement
foreach branch $branch_order {
  puts [format "post_cts: branch %s trimmed to %.3f ns with a %s load" $branch \
    [branch_mean [dict get $branches $branch]] [lindex $best_choice [lsearch -exact $branch_order $branch]]]
}

global_connect
estimate_parasitics -placement

# setup first, with every buffer allowed
repair_timing_helper -setup

# Hold repair uses only the platform's hold cells; the delay cells are freed for it alone.
set hold_cells $::env(HOLD_BUF_LIST)
unset_dont_use $hold_cells
set other_buffers {}
foreach cell [get_lib_cells */sg13g2_buf_*] {
  if {[lsearch -exact $hold_cells [get_name $cell]] < 0} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing_helper -hold
unset_dont_use $other_buffers
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) sg13g2_buf_*]

# Downsize the cells that the repairs left off the critical paths
repair_timing -recover_power 100 -setup_margin $::env(RECIFE_RECOVER_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
