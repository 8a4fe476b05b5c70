# Placed timing by unit
source $::env(SCRIPTS_DIR)/util.tcl

# the slow corner alone
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RECIFE_ODB)
read_sdc $::env(RECIFE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Name a pin's unit: the first level of its instance name, or "port".
proc unit_of {name} {
  if {![string match */* $name]} {
    return port
  }
  set first [lindex [split [lindex [split $name /] 0] .] 0]
  return [expr {[string match u_* $first] ? $first : "top"}]
}

# endpoints at the slow corner, worst first
set corner slow
puts "unit_timing: setup at the $corner corner, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
set text [sta::redirect_string_end]
set worst [dict create]
set worst_endpoint [dict create]
set total [dict create]
set failing [dict create]
set endpoints 0
foreach line [split $text \n] {
  if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
    continue
  }
  set unit [unit_of $endpoint]
  incr endpoints
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
    dict set worst_endpoint $unit $endpoint
  }
  if {$slack < 0} {
    dict incr failing $unit
    dict set total $unit [expr {[dict exists $total $unit] ? [dict get $total $unit] + $slack : $slack}]
  }
}
if {!$endpoints} {
  utl::error FLW 961 "no endpoints read from report_checks"
}

# table by unit
set table [open $::env(REPORTS_DIR)/3_unit_timing.csv w]
puts $table "unit,worst_slack_ns,tns_ns,failing_endpoints"
puts [format "%-18s %10s %10s %8s" unit "WNS (ns)" "TNS (ns)" failing]
set ranked {}
dict for {unit slack} $worst {
  lappend ranked [list $unit $slack]
}
foreach pair [lsort -real -index 1 $ranked] {
  set unit [lindex $pair 0]
  set tns [expr {[dict exists $total $unit] ? [dict get $total $unit] : 0.0}]
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "%-18s %10.3f %10.3f %8d" $unit [dict get $worst $unit] $tns $count]
  puts $table [format "%s,%.3f,%.3f,%d" $unit [dict get $worst $unit] $tns $count]
}
close $table

# worst path of each unit, start to end
foreach pair [lsort -real -index 1 $ranked] {
  set endpoint [dict get $worst_endpoint [lindex $pair 0]]
  set target [expr {[string match */* $endpoint] ? [get_pins $endpoint] : [get_ports $endpoint]}]
  report_checks -path_delay max -to $target -format summary -digits 3
}

# the worst core paths in full
report_checks -path_delay max -path_group clk -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3

# worst setup into and out of each macro, worst hold into it
set macros [get_cells -hierarchical -filter "ref_name =~ RM_*" *]
if {[llength $macros] != 6} {
  utl::error FLW 990 "sram_paths: [llength $macros] SRAM macros found, expected 6"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set ins [get_pins -of_objects $macro -filter "direction == input"]
  set outs [get_pins -of_objects $macro -filter "direction == output"]
  puts "MACRO $name"
  set in_path [find_timing_paths -to $ins -path_delay max -group_path_count 1]
  foreach p $in_path { puts "  to inputs: slack [format %.3f [get_property $p slack]] end [get_full_name [get_property $p endpoint]]" }
  set out_path [find_timing_paths -from $outs -path_delay max -group_path_count 1]
  foreach p $out_path { puts "  from outputs: slack [format %.3f [get_property $p slack]] end [get_full_name [get_property $p endpoint]]" }
  set hold_in [find_timing_paths -to $ins -path_delay min -group_path_count 1]
  foreach p $hold_in { puts "  hold to inputs: slack [format %.3f [get_property $p slack]]" }
}
