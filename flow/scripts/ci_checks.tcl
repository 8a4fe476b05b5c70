# Flow checks for CI
source $::env(SCRIPTS_DIR)/util.tcl
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $name: PASS $detail"
  } else {
    puts "CHECK $name: FAIL $detail"
    incr failures
  }
}

# database and libraries
set odb_file $::env(RECIFE_ODB)
if {![file exists $odb_file]} {
  utl::error FLW 951 "database $odb_file not found"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the committed SDC afresh: a name that matches nothing only shows here.
set sdc_file [expr {[info exists ::env(RECIFE_CHECK_SDC)] ? $::env(RECIFE_CHECK_SDC) : $::env(RECIFE_SDC)}]
puts "ci: reading $sdc_file"
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc_file} sdc_message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched [regexp -all -line {(?i)^.*(not found|matches nothing|no such).*$} $sdc_log]
verdict sdc_names [expr {!$sdc_error && $unmatched == 0}] \
  "$unmatched unmatched names[expr {$sdc_error ? ", read failed: $sdc_message" : ""}]"

# every endpoint and input constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log
set setup_warnings [regexp -all -line {(?i)^.*warning.*$} $setup_log]

# A spare flop holds its clock pin on its group's tie cell until a metal-only change clocks it,
# so OpenSTA lists it as unclocked. The warning passes only when every pin that it lists is such
# a flop's clock pin.
if {[regexp {There (?:is|are) ([0-9]+) unclocked register/latch pins?} $setup_log -> unclocked]} {
  set held 0
  foreach line [split $setup_log \n] {
    if {![regexp {^\s+(spare_[0-9]+_[0-9]+_flop_[0-9]+)/CLK$} $line -> name]} {
      continue
    }
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {$net eq "NULL" || ![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        incr held
      }
    }
  }
  if {$held == $unclocked} {
    incr setup_warnings -1
    puts "ci: $held spare flops with their clock pin on a tie cell"
  }
}

# An input without an input delay must be an asynchronous one, bounded by set_max_delay.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_log [sta::redirect_string_end]
foreach line [split $input_log \n] {
  if {![regexp {^\s+(\S+)$} $line -> port]} {
    continue
  }
  sta::redirect_string_begin
  report_checks -from [get_ports $port] -format end
  set path_log [sta::redirect_string_end]
  if {[regexp {max_delay} $path_log] && ![regexp {unconstrained|No paths} $path_log]} {
    puts "ci: $port has no input delay and is bounded by set_max_delay"
  } else {
    puts "ci: $port has no input delay and no bound"
    incr setup_warnings
  }
}

# OpenSTA lists an output without a delay only among the unconstrained paths. Only ports
# and register inputs count as endpoints there: clock pins are reached through the clock
# tree itself, unloaded outputs dangle, a gate input ends a path only where case analysis
# holds the gate, and an SRAM port that never writes drops its data checks. check_setup
# above covers the macros.
sta::redirect_string_begin
report_checks -path_delay max -unconstrained -path_group unconstrained -format end \
  -group_path_count 1000000 -endpoint_path_count 1
set unconstrained_log [sta::redirect_string_end]
set unconstrained {}
foreach line [split $unconstrained_log \n] {
  if {[regexp {^(\S+) \(\S+\)\s+INF\s+\S+\s+INF} $line -> endpoint]} {
    if {[regexp {/(CLK|A_CLK|B_CLK)$} $endpoint]} {
      continue
    }
    if {[regexp {^(.*)/([^/]+)$} $endpoint -> instance pin]} {
      set inst [$block findInst [string map {\\ {}} $instance]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $instance]]]
      }
      if {$inst eq "NULL"} {
        lappend unconstrained $endpoint
        continue
      }
      set master [$inst getMaster]
      set iterm [$inst findITerm $pin]
      if {![$master isSequential] || [$master isBlock] || ($iterm ne "NULL" && [$iterm isOutputSignal])} {
        continue
      }
    }
    lappend unconstrained $endpoint
  }
}
foreach endpoint [lrange $unconstrained 0 19] {
  puts "ci: unconstrained endpoint: $endpoint"
}
verdict constrained [expr {$setup_warnings == 0 && ![llength $unconstrained]}] \
  "$setup_warnings warnings from check_setup, [llength $unconstrained] unconstrained endpoints"

# macros inside the die, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend bad_macros "$name unplaced"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "$name outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad_macros "$name off the ${grid}-unit grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps [$other getName]"
    }
  }
}
foreach line $bad_macros {
  puts "ci: macro: $line"
}
verdict macros [expr {[llength $macros] == 6 && ![llength $bad_macros]}] \
  "[llength $macros] macros, [llength $bad_macros] faults"

# every supply pin on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_supplies 0 19] {
  puts "ci: supply pin not connected: $pin"
}
verdict supply_pins [expr {![llength $open_supplies]}] "[llength $open_supplies] open supply pins"

# the grid reaches its pins and every macro
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net -floorplanning} grid_message]
  verdict grid_$net [expr {!$grid_error}] [expr {$grid_error ? $grid_message : "reaches its pins and the macros"}]
}

if {$failures} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"
