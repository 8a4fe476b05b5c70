# Post-route repair on extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RECIFE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RECIFE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set work $::env(RESULTS_DIR)
set ::env(RECIFE_ECO_SCRIPT) [info script]
puts "eco: $::env(RECIFE_ODB)"

# Extract as sign-off does, in a session of its own without the timer: the kit's OpenRCX rules
# with sign-off's cut resistances, one nominal extraction, and the slow and fast corners with
# the capacitance scaled by 1.12 and 0.88.
proc extract_corners {work} {
  set snapshot $work/eco_snapshot.odb
  set nominal $work/eco_nominal.spef
  write_db $snapshot
  set script [file join [file dirname $::env(RECIFE_ECO_SCRIPT)] extract.tcl]
  if {[catch {exec env RECIFE_EXTRACT_ODB=$snapshot RECIFE_EXTRACT_SPEF=$nominal \
                 openroad -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 972 "extraction failed: $message"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $nominal]
    set target [open $work/eco_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $target $line
    }
    close $source
    close $target
  }
  file delete $nominal $snapshot
  foreach corner {slow fast} {
    read_spef -corner $corner $work/eco_$corner.spef
  }
}

# Worst setup and hold slack, and the count of slew and capacitance misses. Fanout follows the
# netlist, which repair changes only by adding buffers; sign-off judges it.
proc eco_state {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical]
}

# Nets whose extraction does not reach every pin. The router can join a pin through the shape of
# a neighbouring macro pin, which the extraction does not follow, so such a net is routed again.
# Drivers without a load are left out.
proc open_parasitic_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found [0-9]+ } $text] != 2} {
    utl::error FLW 976 "cannot read report_parasitic_annotation"
  }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return [dict values $nets]
}

proc eco_clean {state} {
  lassign $state setup hold electrical
  return [expr {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0}]
}

# The branches of the core clock are balanced on placement estimates, which the routed clock
# nets beat by different amounts. The plan allows 0.08 ns between branch means; the stage aims
# at 0.06 ns, and trims a branch by its root's load (4x, 8x or 16x, within a slew cap) and one
# more 4x buffer after the root. A trim lands within about 0.013 ns of its expected spread; on
# release 1.3's layout two more rounds towards 0.04 ns left the spread at 0.056 ns, added a 4x
# buffer to every branch and cost 0.085 ns of setup slack, so the target keeps room to the plan's
# limit and no more.
source [file join [file dirname $::env(RECIFE_ECO_SCRIPT)] clock_procs.tcl]
set balance_target 0.06

proc branch_pins {} {
  set branches [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set branch [branch_of $iterm]
    set gate [[ord::get_db_block] findInst $branch]
    if {$branch eq "ungated clk" || ($gate ne "NULL" && [string match *gcp* [[$gate getMaster] getName]])} {
      dict lappend branches $branch $pin
    }
  }
  return $branches
}

proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_of $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc branch_spread {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# the root's output pin and the 8x load that it drives through any balancing buffers
proc branch_root {branch} {
  set block [ord::get_db_block]
  if {$branch eq "ungated clk"} {
    set roots [get_cells -quiet clkfree_root*]
    if {[llength $roots] != 1} {
      utl::error FLW 975 "expected one free-running root, found [llength $roots]"
    }
    set output [[sta::sta_to_db_inst [lindex $roots 0]] findITerm X]
  } else {
    set output [[$block findInst $branch] findITerm GCLK]
  }
  set iterm $output
  for {set depth 0} {$depth < 24} {incr depth} {
    set loads {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isInputSignal]} {
        lappend loads [$candidate getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {[string match clkgate_* [$inst getName]]} {
      return [list $output $inst]
    }
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} {
      break
    }
  }
  utl::error FLW 976 "no 8x load found below the root of $branch"
}

# A long net into an SRAM input can keep its slew over the macro's limit when repair cannot
# buffer it from the global routes (RSZ-0075). Give each such pin a 4x buffer of its own beside it.
proc buffer_macro_inputs {} {
  set block [ord::get_db_block]
  set report ""
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name macro_input_eco -net_name macro_input_eco_net
    puts "eco: buffered $pin_name beside the macro"
  }
}

# Each SRAM is clocked through a branch of its own that leads its read registers (the plan asks
# 0.6 ns at the slow corner). Routing can take some of the lead back, so the stage keeps 20 ps
# over the budget by sizing the branch's buffers.
set lead_target 0.62

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set iterm [$inst findITerm ${port}_CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set readers [port_readers_of $inst $port]
      if {[llength $readers]} {
        lappend pins [list $inst $port $readers]
      }
    }
  }
  return $pins
}

proc least_lead {macro_pins} {
  set least ""
  foreach entry $macro_pins {
    lassign $entry inst port readers
    set lead [macro_lead_of $inst $port $readers]
    if {$least eq "" || $lead < $least} {
      set least $lead
    }
  }
  return $least
}

# the buffers of a macro's own clock branch, from the pin up
proc macro_branch_buffers {inst port} {
  set buffers {}
  set iterm [$inst findITerm ${port}_CLK]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkmacro_* [$driver getName]]} {
      break
    }
    lappend buffers $driver
    set iterm [$driver findITerm A]
  }
  return $buffers
}

proc lead_macro_clocks {macro_pins} {
  foreach entry $macro_pins {
    lassign $entry inst port readers
    set lead [macro_lead_of $inst $port $readers]
    if {$lead >= $::lead_target} {
      continue
    }
    set buffers [macro_branch_buffers $inst $port]
    if {![llength $buffers]} {
      continue
    }
    set options [list {}]
    foreach buffer $buffers {
      set longer {}
      foreach option $options {
        foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
          lappend longer [concat $option [list $size]]
        }
      }
      set options $longer
    }
    set best_lead $lead
    set best [lmap buffer $buffers {[$buffer getMaster] getName}]
    set start $best
    foreach option $options {
      foreach buffer $buffers size $option {
        replace_cell [$buffer getName] $size
      }
      set trial [macro_lead_of $inst $port $readers]
      if {$trial > $best_lead + 0.001} {
        set best_lead $trial
        set best $option
      }
    }
    foreach buffer $buffers size $best {
      replace_cell [$buffer getName] $size
    }
    puts [format "eco: %s %s_CLK led by %.3f ns, %.3f ns with %s" [$inst getName] $port $lead $best_lead $best]
  }
}

# A root load is 4x, 8x or 16x, but 4x or 8x only where the pins it drives stay under
# root_slew_cap at the slow corner. In release 1.3's first run a 4x root load on the spectrum
# branch drove two SRAM clock branches and two register trunks at 0.22 ns at the slow corner, over
# the SDC's 0.20 ns clock-path limit, which the stage's own slew count does not see; with 8x or 16x
# only, the trim moved a branch in steps too coarse to reach the target in two rounds.
set root_slew_cap 0.18

# worst slew at the pins that a root load drives, at any loaded corner, in ns
proc load_slew {load} {
  set worst 0.0
  set net [[$load findITerm X] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# branches whose root load drives its pins over the cap now
proc slow_roots {branches} {
  set slow {}
  foreach branch [dict keys $branches] {
    lassign [branch_root $branch] output load
    set slew [load_slew $load]
    if {$slew > $::root_slew_cap} {
      lappend slow $branch
      puts [format "eco: branch %s, root load %s drives its pins at %.3f ns (cap %.2f ns)" \
        $branch [[$load getMaster] getName] $slew $::root_slew_cap]
    }
  }
  return $slow
}

proc balance_branches {branches means} {
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set order [dict keys $means]
  set shifts [dict create]
  set slews [dict create]
  foreach branch $order {
    lassign [branch_root $branch] output load
    set load_name [$load getName]
    set size_now [[$load getMaster] getName]
    set pins [dict get $branches $branch]
    foreach size $sizes {
      replace_cell $load_name $size
      dict set slews $branch $size [load_slew $load]
      dict set shifts $branch "0 $size" [expr {[pins_mean $pins] - [dict get $means $branch]}]
      set loads_net [[$output getNet] getName]
      set added [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $loads_net] \
        -buffer_name clkbalance_eco -net_name clkbalance_eco_net]
      dict set shifts $branch "1 $size" [expr {[pins_mean $pins] - [dict get $means $branch]}]

      # take the trial buffer out again: the root drives the loads' net once more
      set root_pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
      set feed_net [[$output getNet] getName]
      delete_instance $added
      disconnect_pin [get_nets $feed_net] $root_pin
      delete_net [get_nets $feed_net]
      connect_pin [get_nets $loads_net] $root_pin
    }
    replace_cell $load_name $size_now
  }
  # a size whose slew is over the cap is no option; if every size is, the largest stays
  set allowed [dict create]
  foreach branch $order {
    set kept {}
    foreach size $sizes {
      if {[dict get $slews $branch $size] <= $::root_slew_cap} {
        lappend kept $size
      }
    }
    if {![llength $kept]} {
      set kept [list [lindex $sizes end]]
    }
    dict set allowed $branch $kept
    puts [format "eco: branch %s, root load slews %s ns, allowed %s" $branch \
      [join [lmap size $sizes {format %.3f [dict get $slews $branch $size]}] /] $kept]
  }
  set choices [list {}]
  foreach branch $order {
    set longer {}
    foreach choice $choices {
      foreach option [dict keys [dict get $shifts $branch]] {
        if {[lindex $option 1] ni [dict get $allowed $branch]} {
          continue
        }
        lappend longer [concat $choice [list $option]]
      }
    }
    set choices $longer
  }
  set best ""
  foreach choice $choices {
    set trimmed [dict create]
    foreach branch $order option $choice {
      dict set trimmed $branch [expr {[dict get $means $branch] + [dict get $shifts $branch $option]}]
    }
    set spread [branch_spread $trimmed]
    if {$best eq "" || $spread < $best_spread - 0.001} {
      set best $choice
      set best_spread $spread
    }
  }
  foreach branch $order option $best {
    lassign $option add size
    lassign [branch_root $branch] output load
    replace_cell [$load getName] $size
    if {$add} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$output getNet] getName]] \
        -buffer_name clkbalance_eco -net_name clkbalance_eco_net
    }
    puts [format "eco: branch %s, %s load%s, %.3f ns expected" $branch $size \
      [expr {$add ? " and one more 4x buffer" : ""}] [expr {[dict get $means $branch] + [dict get $shifts $branch $option]}]]
  }
  return $best_spread
}

# A register can hang on a long trunk net of the tree, far from the trunk's driver, and its clock
# pin then passes sign-off's clock-pin slew limit (150 ps at the typical corner, about 0.21 ns at
# the slow one). Each register clock pin over sink_slew_cap at the slow corner moves to the nearest
# leaf net of its own branch that drives fewer than eight pins (the Liberty fanout limit), like its
# neighbours. A 4x buffer of its own beside the register would leave the long trunk as it is.
set sink_slew_cap 0.18
set rewired_nets {}

proc slow_clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::sink_slew_cap} {
      lappend sinks $pin
      puts [format "eco: clock pin %s at %.3f ns (cap %.2f ns)" [get_full_name $pin] $slew $::sink_slew_cap]
    }
  }
  return $sinks
}

proc leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lappend leaves [list $inst $net $loads [branch_of [$inst findITerm A]]]
  }
  return $leaves
}

proc rehang_clock_sinks {sinks} {
  set leaves [leaf_nets]
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    set branch [branch_of $iterm]
    lassign [$register getOrigin] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf inst net loads leaf_branch
      if {$leaf_branch ne $branch || $loads >= 8 || $net eq [$iterm getNet]} {
        continue
      }
      lassign [$inst getOrigin] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "eco: clock pin [get_full_name $pin]: no leaf net of branch $branch has room"
      continue
    }
    lassign $best inst net
    set old [$iterm getNet]
    lappend ::rewired_nets $old $net
    disconnect_pin [get_nets [$old getName]] $pin
    connect_pin [get_nets [$net getName]] $pin
    puts [format "eco: clock pin %s moved from %s to %s, %.1f um away" [get_full_name $pin] [$old getName] \
      [$net getName] [ord::dbu_to_microns $best_distance]]
    set leaves [leaf_nets]
  }
}

# A tree net can run long enough that its far pins pass the same cap. Its driver is sized up,
# one step a round, to 16x at most.
proc slow_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clk* [$inst getName]] || ![string match sg13g2_buf_* $master]} {
      continue
    }
    set slew [load_slew $inst]
    if {$slew > $::sink_slew_cap} {
      lappend nets $inst
      puts [format "eco: clock buffer %s (%s) drives its pins at %.3f ns (cap %.2f ns)" [$inst getName] $master \
        $slew $::sink_slew_cap]
    }
  }
  return $nets
}

proc size_clock_drivers {drivers} {
  set larger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_buf_8 sg13g2_buf_16]
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      replace_cell [$inst getName] [dict get $larger $master]
    }
  }
}

set_propagated_clock [all_clocks]
set hold_cells $::env(HOLD_BUF_LIST)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -droute_end_iter 64]

# Repair in rounds until the extracted timing is clean. A round stops the loop when it leaves
# nothing to repair, when it gains nothing on the round before, or after the third round.
set max_rounds 3
set previous ""
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
  # Global routing gives the guides for the incremental route. The timer reads the extraction
  # after it, since it needs parasitics of its own on every corner first.
  remove_fillers
  global_route -congestion_iterations 30
  extract_corners $work
  set state [eco_state]
  set opens [open_parasitic_nets]
  puts "eco: round $round, [llength $opens] loaded nets without full parasitics: [lmap net $opens {$net getName}]"
  lassign $state setup hold electrical
  puts [format "eco: round %d extracted, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    $round $setup $hold $electrical]
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  set branches [branch_pins]
  set means [dict create]
  dict for {branch pins} $branches {
    dict set means $branch [pins_mean $pins]
    puts [format "eco: branch %s, %d registers, mean clock arrival %.3f ns" $branch [llength $pins] [dict get $means $branch]]
  }
  set spread [branch_spread $means]
  set slow [slow_roots $branches]
  set balanced [expr {$spread <= $balance_target && ![llength $slow]}]
  puts [format "eco: round %d, branch means %.3f ns apart (target %.2f ns), %d root loads over the slew cap" \
    $round $spread $balance_target [llength $slow]]
  set macro_pins [macro_clock_pins]
  set lead [least_lead $macro_pins]
  set leading [expr {$lead >= $lead_target}]
  puts [format "eco: round %d, least SRAM lead %.3f ns (target %.2f ns)" $round $lead $lead_target]
  set sinks [slow_clock_sinks]
  set slow_drivers [slow_clock_nets]
  puts [format "eco: round %d, %d register clock pins and %d tree nets over %.2f ns" $round [llength $sinks] \
    [llength $slow_drivers] $sink_slew_cap]
  set slow_clocks [expr {[llength $sinks] + [llength $slow_drivers]}]
  if {[eco_clean $state] && $balanced && $leading && ![llength $opens] && !$slow_clocks} {
    puts "eco: clean after [expr {$round - 1}] rounds of repair"
    break
  }
  if {$round > $max_rounds} {
    puts "eco: not clean after $max_rounds rounds, stopped"
    break
  }
  if {$previous ne ""} {
    lassign $previous previous_setup previous_hold previous_electrical previous_spread previous_lead previous_opens \
      previous_sinks
    if {$setup <= $previous_setup && $hold <= $previous_hold && $electrical >= $previous_electrical
        && $spread >= $previous_spread && $lead <= $previous_lead && [llength $opens] >= $previous_opens
        && $slow_clocks >= $previous_sinks} {
      puts "eco: round [expr {$round - 1}] gained nothing, stopped"
      break
    }
  }
  set previous [list {*}$state $spread $lead [llength $opens] $slow_clocks]

  # record every cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  # Repair with margins, since a changed net is timed by estimate until the next extraction.
  # Repair neither removes buffers nor swaps pins, since either would change a net's pins
  # under cells that keep their place.
  global_route -start_incremental
  # Repair only what misses: setup repair with its margin on a layout that meets setup can
  # fail to rebuild a net from the global routes (RSZ-0074).
  if {$electrical > 0 || $setup < 0.0 || $hold < 0.0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$electrical > 0} {
    buffer_macro_inputs
  }
  # Setup repair sizes cells only. A buffer that it adds needs a global route that the incremental
  # router has not made yet, and repair_timing then stops (RSZ-0074); the misses left after routing
  # are chains of 1x repair buffers on long wires, which sizing mends.
  if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.25 -skip_last_gasp -skip_pin_swap -skip_buffer_removal \
      -skip_buffering -skip_gate_cloning
  }
  if {$hold < 0.0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal
    set_dont_use $::env(DONT_USE_CELLS)

    # The delay cells that hold repair puts at SRAM inputs have slow edges: repair the slew
    # they leave once more.
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {!$balanced} {
    set expected [balance_branches $branches $means]
    puts [format "eco: round %d, branch means expected %.3f ns apart" $round $expected]
  }
  if {!$leading} {
    lead_macro_clocks $macro_pins
  }
  set ::rewired_nets {}
  rehang_clock_sinks $sinks
  size_clock_drivers $slow_drivers
  detailed_placement
  check_placement -verbose

  # Clear the wires of every net on a new, resized or moved cell, so that the router
  # draws them again.
  set changed 0
  set cleared [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared [$net getName]]} {
        continue
      }
      dict set cleared [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  foreach net [concat $opens $::rewired_nets] {
    if {![dict exists $cleared [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set cleared [$net getName] 1
    }
  }
  puts "eco: round $round, $changed cells new, resized or moved, wires cleared on [dict size $cleared] nets"
  global_route -end_incremental
  detailed_route {*}$route_args

  # Rerouted nets can break antenna rules again.
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    utl::error FLW 971 "antenna violations remain after repair"
  }
}
foreach corner {slow fast} {
  file delete $work/eco_$corner.spef
}
filler_placement $::env(FILL_CELLS)
global_connect

check_placement -verbose
write_db $work/6_1_fill.odb
write_sdc -no_timestamp $work/6_1_fill.sdc
puts "eco: wrote $work/6_1_fill.odb"
