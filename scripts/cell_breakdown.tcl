# Placed cells by unit and class

set root [file normalize [file dirname [info script]]/..]
set results $root/build/flow/results/ihp-sg13g2/recife_sme/base
set odb [expr {[info exists ::env(CELL_BREAKDOWN_ODB)] ? $::env(CELL_BREAKDOWN_ODB) : "$results/3_place.odb"}]
set out [expr {[info exists ::env(CELL_BREAKDOWN_OUT)] ? $::env(CELL_BREAKDOWN_OUT)
               : "$root/build/cell_breakdown/place"}]
set metrics [expr {[info exists ::env(CELL_BREAKDOWN_METRICS)] ? $::env(CELL_BREAKDOWN_METRICS) : ""}]
set classes {scan_flops plain_flops latches arithmetic logic ties buffers clock_tree hold antenna}

proc fail {message} {
  puts "cell_breakdown: FAIL $message"
  exit 1
}

# read the database
if {![file isfile $odb]} {
  fail "missing $odb"
}
puts "cell_breakdown: reading $odb"
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Count placed cells apart from the classes. Like the flow's own count, it leaves out the SRAMs and
# the fill, decap and tap cells but keeps the antenna diodes.
proc is_fill {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
                || [regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

set placed_count 0
set unplaced_count 0
set fill_count 0
set fill_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match BLOCK* $type]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_fill $master]} {
    incr fill_count
    set fill_area [expr {$fill_area + $area}]
  } elseif {![string match CORE* $type]} {
    fail "unexpected master type $type of [$inst getName] ($name)"
  } elseif {[$inst isPlaced]} {
    incr placed_count
  } else {
    incr unplaced_count
  }
}
if {$placed_count == 0} {
  fail "no placed cells in $odb ($unplaced_count unplaced)"
}
if {$unplaced_count} {
  fail "$unplaced_count cells of $odb are not placed"
}
puts "cell_breakdown: $placed_count placed cells, $macro_count macros, $fill_count fill, decap and tap cells"

# compare with the flow's own count of the same stage
if {$metrics ne ""} {
  if {![file isfile $metrics]} {
    fail "missing $metrics"
  }
  set stream [open $metrics]
  set text [read $stream]
  close $stream
  if {![regexp {"[a-z_]+__design__instance__count__stdcell":\s*([0-9]+)} $text -> flow_count]} {
    fail "no standard-cell count in $metrics"
  }
  if {$flow_count != $placed_count} {
    fail "$placed_count placed cells against $flow_count in $metrics"
  }
  puts "cell_breakdown: the flow's count in [file tail $metrics] agrees"
}

proc is_buffer {master_name} {
  return [regexp {^sg13g2_(buf|inv)_} $master_name]
}

proc is_clock_gate {master_name} {
  return [string match sg13g2_*lgcp* $master_name]
}

# trace the clock nets back from every clock pin through buffers, inverters and clock gates
puts "cell_breakdown: tracing the clock nets"
set clock_nets [dict create]
set clock_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getId]]} {
    continue
  }
  dict set clock_nets [$net getId] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[is_buffer $master_name]} {
      set inputs [lsearch -all -inline -not [$driver getITerms] $iterm]
    } elseif {[is_clock_gate $master_name]} {
      set inputs [list [$driver findITerm CLK]]
    } else {
      continue
    }
    dict set clock_cells [$driver getId] 1
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# add the dangling loads that the tree hangs on its nets
set pending [dict values $clock_nets]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer [[$load getMaster] getName]]
        || [dict exists $clock_cells [$load getId]]} {
      continue
    }
    dict set clock_cells [$load getId] 1
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "cell_breakdown: [dict size $clock_nets] clock nets,\
[dict size $clock_cells] buffers, inverters and gates on them"

# The netlist is flat, so units are an attribution by connectivity, not the synthesis hierarchy.
# A cell whose own name begins with a top-level instance (u_fft.stage2...) is in that unit:
# registers, their tie cells, clock gates and SRAMs. Any other cell is followed forward through
# unnamed cells to the first named or sequential cells. It is in their unit when they all lie in
# one, and in "shared" when they lie in several. A cell that reaches none (it drives only ports or
# nothing) is followed backward the same way, and is in "top" when that finds none either.
proc unit_of {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

# Named cells and every sequential cell end a cone. An unnamed register counts as top.
proc ends_cone {inst} {
  set master [$inst getMaster]
  if {[unit_of $inst] ne "" || [string match BLOCK* [$master getType]]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl[hl]|[a-z]*gcp)} [$master getName]]
}

proc end_unit {inst} {
  set unit [unit_of $inst]
  return [expr {$unit eq "" ? "top" : $unit}]
}

# find the units of the first cone ends forward or backward; a cell met again on its own path adds nothing
proc reach {inst direction} {
  upvar #0 reached_$direction reached
  set id [$inst getId]
  if {[info exists reached($id)]} {
    return $reached($id)
  }
  set reached($id) {}
  set forward [expr {$direction eq "forward"}]
  set units {}
  foreach iterm [$inst getITerms] {
    if {[expr {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]}] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[expr {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]}]} {
        continue
      }
      set next [$other getInst]
      if {[ends_cone $next]} {
        lappend units [end_unit $next]
      } else {
        lappend units {*}[reach $next $direction]
      }
    }
  }
  set reached($id) [lsort -unique $units]
  return $reached($id)
}
interp recursionlimit {} 100000

# Class and unit of every placed cell. The classes are tested in this order:
#   antenna     sg13g2_antenna*
#   ties        sg13g2_tiehi, sg13g2_tielo
#   clock_tree  clock gates, buffers and inverters traced above, cells named clkbuf_*, delaybuf_*, clkload*
#   hold        delay cells (sg13g2_dlygate*) and cells named hold*
#   scan_flops  sg13g2_sdf*
#   plain_flops sg13g2_df*
#   latches     sg13g2_dlh*, sg13g2_dll*
#   arithmetic  sg13g2_xor*, sg13g2_xnor*
#   buffers     sg13g2_buf_*, and sg13g2_inv_* inserted by the resizer (source TIMING)
#   logic       everything else
# The kit has no full or half adder cell, so only the XOR and XNOR cells mark arithmetic. The
# majority gates of every adder fall in logic, and arithmetic is a lower bound.
puts "cell_breakdown: classifying and attributing"
set counts [dict create]
set areas [dict create]
set rules [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set master_name [$master getName]
  set name [$inst getName]
  if {[string match BLOCK* $type] || [is_fill $master]} {
    continue
  }

  if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $master_name]} {
    set class antenna
  } elseif {[regexp {^sg13g2_tie(hi|lo)} $master_name]} {
    set class ties
  } elseif {[dict exists $clock_cells [$inst getId]] || [is_clock_gate $master_name]
            || [regexp {^(clkbuf_|delaybuf_|clkload)} $name]} {
    set class clock_tree
  } elseif {[string match sg13g2_dlygate* $master_name] || [regexp {^hold[0-9]} $name]} {
    set class hold
  } elseif {[string match sg13g2_sdf* $master_name]} {
    set class scan_flops
  } elseif {[string match sg13g2_df* $master_name]} {
    set class plain_flops
  } elseif {[regexp {^sg13g2_dl[hl]} $master_name]} {
    set class latches
  } elseif {[regexp {^sg13g2_x(n)?or} $master_name]} {
    set class arithmetic
  } elseif {[string match sg13g2_buf_* $master_name]
            || ([string match sg13g2_inv_* $master_name] && [$inst getSourceType] eq "TIMING")} {
    set class buffers
  } else {
    set class logic
  }

  set unit [unit_of $inst]
  if {$unit ne ""} {
    set rule name
  } else {
    set units [reach $inst forward]
    set rule fanout
    if {![llength $units]} {
      set units [reach $inst backward]
      set rule fanin
    }
    switch [llength $units] {
      0 {
        set unit top
        set rule none
      }
      1 {
        set unit [lindex $units 0]
      }
      default {
        set unit shared
        set rule "$rule, several units"
      }
    }
  }
  dict incr rules $rule

  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach key [list "$unit $class" "$unit total" "all $class" "all total"] {
    dict incr counts $key
    dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
  }

  # record what each tie cell holds
  if {$class eq "ties"} {
    set held other
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set load_master [[$sink getInst] getMaster]
          set pin [[$sink getMTerm] getName]
          if {[string match BLOCK* [$load_master getType]]} {
            set held "SRAM pins"
          } elseif {[regexp {^sg13g2_s?df} [$load_master getName]] && $pin eq "RESET_B"} {
            set held "flop reset pins"
          }
        }
      }
    }
    dict incr tie_loads "[string range $master_name 7 end] $held"
  }
}

# check that the classes and the units each add up to the placed count
set class_sum 0
foreach class $classes {
  if {[dict exists $counts "all $class"]} {
    incr class_sum [dict get $counts "all $class"]
  }
}
set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set units [lsearch -all -inline -not $units all]
set unit_sum 0
foreach unit $units {
  incr unit_sum [dict get $counts "$unit total"]
}
if {$class_sum != $placed_count} {
  fail "the classes add up to $class_sum cells, not $placed_count"
}
if {$unit_sum != $placed_count} {
  fail "the units add up to $unit_sum cells, not $placed_count"
}

# sort the units by cell count, shared and top last
proc count_of {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}
proc area_of {key} {
  return [expr {[dict exists $::areas $key] ? [dict get $::areas $key] : 0.0}]
}
set named [lsearch -all -inline -not -regexp $units {^(shared|top)$}]
set named [lsort -command {apply {{a b} {expr {[count_of "$b total"] - [count_of "$a total"]}}}} $named]
set order [concat $named [lsearch -all -inline -regexp $units {^(shared|top)$}]]

# write the tables
file mkdir $out
set stream [open $out/classes.tsv w]
puts $stream "class\tcells\tarea_um2"
foreach class $classes {
  puts $stream "$class\t[count_of "all $class"]\t[format %.1f [area_of "all $class"]]"
}
puts $stream "placed\t$placed_count\t[format %.1f [area_of "all total"]]"
puts $stream "fill_decap_tap\t$fill_count\t[format %.1f $fill_area]"
puts $stream "macros\t$macro_count\t[format %.1f $macro_area]"
close $stream

set stream [open $out/units.tsv w]
puts $stream "unit\t[join $classes \t]\ttotal\tarea_um2"
foreach unit [concat $order all] {
  set row [list $unit]
  foreach class [concat $classes total] {
    lappend row [count_of "$unit $class"]
  }
  lappend row [format %.1f [area_of "$unit total"]]
  puts $stream [join $row \t]
}
close $stream

# write the report
set report [list "cell_breakdown: $odb" ""]
lappend report [format "%-14s %8s %12s" class cells "area (um2)"]
foreach class $classes {
  lappend report [format "%-14s %8d %12.0f" $class [count_of "all $class"] [area_of "all $class"]]
}
lappend report [format "%-14s %8d %12.0f" placed $placed_count [area_of "all total"]]
lappend report [format "%-14s %8d %12.0f" "fill, decap" $fill_count $fill_area]
lappend report [format "%-14s %8d %12.0f" macros $macro_count $macro_area]
lappend report ""
set header [format "%-16s" unit]
foreach class [concat $classes total] {
  append header [format " %7s" [string range $class 0 6]]
}
lappend report "$header [format %10s area]"
foreach unit [concat $order all] {
  set line [format "%-16s" $unit]
  foreach class [concat $classes total] {
    append line [format " %7d" [count_of "$unit $class"]]
  }
  lappend report "$line [format %10.0f [area_of "$unit total"]]"
}
lappend report ""
foreach rule [lsort [dict keys $rules]] {
  lappend report "attributed by $rule: [dict get $rules $rule]"
}
foreach held [lsort [dict keys $tie_loads]] {
  lappend report "ties, $held: [dict get $tie_loads $held]"
}
set stream [open $out/report.txt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
puts "cell_breakdown: PASS $placed_count placed cells, written to $out"
