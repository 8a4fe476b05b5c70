# Window code 3 ECO on the release 1.1 layout
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RECIFE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RECIFE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set work $::env(RESULTS_DIR)
set started [clock seconds]
puts "window_eco: $::env(RECIFE_ODB)"

# A register's instance is its RTL name with the flow's cell suffix, brackets escaped.
proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs that a net reaches directly or through buffers that serve nothing else. A buffer
# that drives a scan output port counts as one.
proc scan_loads_of {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      set below [scan_loads_of $output]
      set ports [lmap bterm [$output getBTerms] {string match scan_out* [$bterm getName]}]
      if {([llength $below] && [llength $below] == [llength [loads_of $output]])
          || (![llength [loads_of $output]] && [lsearch $ports 1] >= 0)} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Every cell and net that the ECO touches, for the report and the router.
set touched_nets [dict create]
set added_cells {}
set removed_cells {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

# start state, for the frozen cells and the report
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_setup [sta::worst_slack_cmd max]
puts [format "window_eco: start, setup %.3f ns, hold %.3f ns (placement estimates, before extraction)" \
  [expr {$start_setup * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# 1. Bridge the scan chains around the retired event's registers. Each register's scan loads,
#    the next flop's SCD or the buffers before it, move to the register's own scan input net.
set retired {
  u_config.event_waiting[1]
  u_config.event_request[1]
  u_config.event_crossing[1].event_sync.first_stage
  u_config.event_crossing[1].event_sync.sync_out
  u_apb_regs.event_crossing[1].event_sync.first_stage
  u_apb_regs.event_crossing[1].event_sync.sync_out
  u_apb_regs.event_acknowledge[1]
  u_apb_regs.sticky[1]
}
foreach name $retired {
  set inst [register_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  set moved [scan_loads_of $q_net]
  if {[llength $moved] != 1} {
    utl::error FLW 982 "$name has [llength $moved] scan loads, expected one"
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $scan_in
    puts "window_eco: scan bridged around $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$scan_in getName]"
  }
  touch $scan_in
}

# 2. Remove the retired registers.
foreach name $retired {
  set inst [register_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# Place a new cell at a point; the legalizer moves only the new cells.
proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  return $inst
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc connect_new {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

lassign $::env(RECIFE_TIELO) tielo_cell tielo_pin
lassign $::env(RECIFE_TIEHI) tiehi_cell tiehi_pin

# 3. The sample port keeps code 3. The tag bits' next state is a NAND3 of the load enable, the
#    bit's own code bit and the other code bit inverted, which turned code 3 into 0. The inverted
#    input is tied high, so the NAND3 passes the code bit as it is.
set tie_high ""
foreach {bit own other} {37 0 1 38 1 0} {
  set flop [register_inst "u_sample_in.dwell_tag\[$bit\]"]
  set next [driver_of [[$flop findITerm D] getNet]]
  set other_net [net_of "u_sample_in.port_window\\\[$other\\\]"]
  set own_net [net_of "u_sample_in.port_window\\\[$own\\\]"]
  set found ""
  foreach input [[$next getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set gate [driver_of [$input getNet]]
    if {$gate eq "NULL" || ![string match sg13g2_nand3_* [[[$gate getInst] getMaster] getName]]} {
      continue
    }
    set nets [lmap pin [[$gate getInst] getITerms] {$pin getNet}]
    if {[lsearch $nets $own_net] < 0} {
      continue
    }
    foreach pin [[$gate getInst] getITerms] {
      set inverter [driver_of [$pin getNet]]
      if {[$pin isInputSignal] && $inverter ne "NULL" && [string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]
          && [[[$inverter getInst] findITerm A] getNet] eq $other_net} {
        set found $pin
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 984 "dwell_tag\[$bit\]: no NAND3 input from the inverted code bit $other"
  }
  if {$tie_high eq ""} {
    set tie_high [add_cell $tiehi_cell window_eco_tiehi {*}[pin_location $found]]
    set tie_high_net [odb::dbNet_create $block window_eco_code_high]
    connect_new $tie_high $tiehi_pin $tie_high_net
  }
  touch [$found getNet]
  $found disconnect
  $found connect $tie_high_net
  puts "window_eco: dwell_tag\[$bit\]: [[$found getInst] getName]/[[$found getMTerm] getName] tied high"
}

# 4. Table 3 of the window ROM is 32768: only bit 15 differs from the default of 0 that the ROM
#    gives code 3 in release 1.1. An AO21 sets bit 15 when both code bits are 1.
set flop [register_inst {u_window.operand_coefficient[15]}]
set rom_net [[$flop findITerm D] getNet]
set code_high [net_of {ct_window\[1\]}]
set code_low [net_of {ct_window\[0\]}]
set ao21 [add_cell sg13g2_a21o_1 window_eco_table3 {*}[pin_location [$flop findITerm D]]]
set table3_net [odb::dbNet_create $block window_eco_table3_bit15]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $table3_net
connect_new $ao21 X $table3_net
connect_new $ao21 A1 $code_high
connect_new $ao21 A2 $code_low
connect_new $ao21 B1 $rom_net
puts "window_eco: u_window.operand_coefficient\[15\] takes bit 15 of table 3 through window_eco_table3"

# 5. Remove the logic and the ties that served only the retired registers or the replaced inputs,
#    until no cell is left without a load.
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
          incr live
        }
      }
    }
    if {$outputs && !$live} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
}
puts "window_eco: removed [llength $removed_cells] cells: [join $removed_cells { }]"

# 6. STATUS bit 2 reads 0: the read multiplexer's input from the retired sticky bit is tied low.
#    This is the only live load of the retired logic; any other stops the script.
set sticky_net [net_of {u_apb_regs.sticky\[1\]}]
set tie_low_loads [loads_of $sticky_net]
if {[llength $tie_low_loads] != 1} {
  utl::error FLW 988 "the retired sticky bit has [llength $tie_low_loads] live loads, expected the read multiplexer"
}
set tie_low [add_cell $tielo_cell window_eco_tielo {*}[pin_location [lindex $tie_low_loads 0]]]
set tie_low_net [odb::dbNet_create $block window_eco_status_low]
connect_new $tie_low $tielo_pin $tie_low_net
foreach iterm $tie_low_loads {
  $iterm disconnect
  $iterm connect $tie_low_net
  puts "window_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] tied low"
}
touch $sticky_net

# nets that no cell or port uses any more
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# no net is left with loads and no driver
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[driver_of $net] eq "NULL" && [llength [loads_of $net]]} {
    utl::error FLW 983 "net [$net getName] has loads but lost its driver"
  }
}

# 7. Legalize the new cells with every other cell locked.
# Legalize with every cell of the start database locked, so that only new cells move.
proc legalize_new_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

remove_fillers
legalize_new_cells
check_placement -verbose
foreach name $added_cells {
  set inst [$block findInst $name]
  puts "window_eco: $name ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# 8. Route the touched nets again. Global routing gives the guides, and the detailed router
#    draws only the nets whose wires were cleared.
global_route -congestion_iterations 30
global_route -start_incremental
dict for {name dummy} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched_nets $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "window_eco: wires cleared on [dict size $touched_nets] nets"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  utl::error FLW 985 "antenna violations remain after repair"
}

# 9. Extract as sign-off does, in a session of its own, and repair only what misses. The slow and
#    fast corners take the nominal extraction with the capacitance scaled by 1.12 and 0.88.
proc extract_corners {work} {
  set snapshot $work/window_eco_snapshot.odb
  set nominal $work/window_eco_nominal.spef
  write_db $snapshot
  if {[catch {exec env RECIFE_EXTRACT_ODB=$snapshot RECIFE_EXTRACT_SPEF=$nominal \
                 openroad -no_init -no_splash -threads 4 -exit $::env(RECIFE_EXTRACT_TCL) >@ stdout 2>@ stderr} message]} {
    utl::error FLW 986 "extraction failed: $message"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $nominal]
    set text [read $spef]
    close $spef
    set spef [open $work/window_eco_$corner.spef w]
    puts -nonewline $spef [regsub -line {^\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $work/window_eco_$corner.spef
    file delete $work/window_eco_$corner.spef
  }
  file delete $nominal $snapshot
}

proc timing_state {} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $electrical]
}

extract_corners $work
lassign [timing_state] setup hold electrical
puts [format "window_eco: extracted, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" $setup $hold $electrical]
report_checks -path_delay max -through [get_pins window_eco_table3/X] -digits 3 -fields {slew cap}
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
if {$setup < 0.0 || $hold < 0.0 || $electrical > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  remove_fillers
  global_route -congestion_iterations 30
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.25 -skip_last_gasp -skip_pin_swap -skip_buffer_removal
  }
  if {$hold < 0.0} {
    unset_dont_use $::env(HOLD_BUF_LIST)
    repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal
    set_dont_use $::env(DONT_USE_CELLS)
  }
  legalize_new_cells
  set cleared 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {![dict exists $before $name]} {
      lappend added_cells $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      touch $net
    }
  }
  puts "window_eco: repair done, wires cleared on $cleared nets"
  global_route -end_incremental
  detailed_route {*}$route_args
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
  extract_corners $work
  lassign [timing_state] setup hold electrical
  puts [format "window_eco: after repair, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" $setup $hold $electrical]
}

# 10. Fill and write the variant's database, with the chains as they now run.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $work/6_1_fill.odb
write_sdc -no_timestamp $work/6_1_fill.sdc

# trace each chain from its scan input port to its scan output port
set chains_in [open $::env(RECIFE_CHAINS)]
set chains_out [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  lassign $line word index clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {$net ne $out_net} {
    # the next flop's SCD or the output port, through any buffers
    set next {}
    set reached_out 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      if {$current eq $out_net} {
        set reached_out 1
      }
      foreach iterm [loads_of $current] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $iterm
        } elseif {[is_buffer [$iterm getInst]]} {
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {[llength $next] + $reached_out != 1} {
      utl::error FLW 987 "chain $index: [llength $next] scan inputs and $reached_out ports after [$net getName]"
    }
    if {$reached_out} {
      break
    }
    set inst [[lindex $next 0] getInst]
    lappend flops [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  puts $chains_out "chain $index $clock [llength $flops] first [lindex $flops 0] last [lindex $flops end]"
  puts "window_eco: chain $index, $clock, [llength $flops] flops"
}
close $chains_in
close $chains_out

set report [open $::env(REPORTS_DIR)/window_eco_changes.txt w]
puts $report "removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $report "  removed $name"
}
puts $report "added [llength $added_cells]"
foreach name $added_cells {
  set inst [$block findInst $name]
  puts $report "  added $name [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "rerouted [dict size $touched_nets]"
puts $report "minutes [expr {([clock seconds] - $started) / 60.0}]"
close $report
puts "window_eco: wrote $work/6_1_fill.odb in [expr {([clock seconds] - $started) / 60}] minutes"
