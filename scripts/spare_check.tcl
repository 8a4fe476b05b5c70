# Spare cell groups and revision ties

set root [file normalize [file dirname [info script]]/..]
set odb [expr {[info exists ::env(SPARE_CHECK_ODB)] ? $::env(SPARE_CHECK_ODB) : "$root/build/flow/results/ihp-sg13g2/recife_sme/final/6_final.odb"}]
set failures 0

# The groups that flow/scripts/spares.tcl lays out: a 9 by 7 grid, each group with this mix.
set grid_columns 9
set grid_rows 7
set mix {
  flop  sg13g2_dfrbp_1 1
  mux2  sg13g2_mux2_1  1
  a21oi sg13g2_a21oi_1 1
  buf   sg13g2_buf_2   1
  nand2 sg13g2_nand2_1 2
  nor2  sg13g2_nor2_1  2
  inv   sg13g2_inv_1   2
  tie   sg13g2_tielo   3
}
set share_range {0.8 1.5}
set reach_um 150.0
set sample_um 5.0
set tie_fanout 8
set pair_gap_sites 4
set load_reach_um 50.0

proc verdict {name ok detail} {
  global failures
  puts "CHECK $name: [expr {$ok ? "PASS" : "FAIL"}] $detail"
  if {!$ok} {
    incr failures
  }
}

proc cannot_read {what} {
  puts "CHECK read: FAIL $what"
  puts "spare_check: FAIL, cannot continue"
  exit 2
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Name the first few entries of a list, and count the rest.
proc first_of {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

# read the layout
if {![file exists $odb]} {
  cannot_read "database $odb not found"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_read "no block in $odb"
}
set ::dbu [$block getDbUnitsPerMicron]
puts "spare_check: $odb"

# every spare cell by group
set groups [dict create]
set misnamed {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$inst isPlaced]} {
    incr placed_cells
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> column row kind index]} {
    lappend misnamed $name
    continue
  }
  dict lappend groups "$column $row" $inst
}
if {$placed_cells == 0} {
  cannot_read "no placed standard cells in $odb"
}

# count the groups
set wanted [expr {$grid_columns * $grid_rows}]
set missing {}
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    if {![dict exists $groups "$column $row"]} {
      lappend missing "$column $row"
    }
  }
}
set extra [expr {[dict size $groups] + [llength $missing] - $wanted}]
verdict groups [expr {![llength $missing] && $extra == 0 && ![llength $misnamed]}] \
  "[dict size $groups] groups of $wanted on a $grid_columns by $grid_rows grid, missing: [expr {[llength $missing] ? [first_of $missing] : "none"}], [llength $misnamed] misnamed cells"

# each group's mix, exactly
set mix_faults {}
set spare_count 0
set tie_count 0
dict for {group cells} $groups {
  set found [dict create]
  foreach inst $cells {
    regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict lappend found "$kind [[$inst getMaster] getName]" [$inst getName]
    if {$kind eq "tie"} {
      incr tie_count
    } else {
      incr spare_count
    }
  }
  set wanted_mix [dict create]
  foreach {kind master count} $mix {
    dict set wanted_mix "$kind $master" $count
  }
  foreach key [lsort -unique [concat [dict keys $found] [dict keys $wanted_mix]]] {
    set have [expr {[dict exists $found $key] ? [llength [dict get $found $key]] : 0}]
    set want [expr {[dict exists $wanted_mix $key] ? [dict get $wanted_mix $key] : 0}]
    if {$have != $want} {
      lappend mix_faults "group $group: $have of [lindex $key 1] as [lindex $key 0], wanted $want"
    }
  }
}
set mix_text {}
foreach {kind master count} $mix {
  lappend mix_text "$count $master"
}
verdict mix [expr {![llength $mix_faults] && [dict size $groups]}] \
  "every group [join $mix_text ", "], [llength $mix_faults] faults[expr {[llength $mix_faults] ? ": [first_of $mix_faults]" : ""}]"

# spare share of the placed standard cells, ties left out
set share [expr {100.0 * $spare_count / $placed_cells}]
lassign $share_range share_low share_high
verdict share [expr {$share >= $share_low && $share <= $share_high}] \
  [format "%d spare cells and %d tie cells among %d placed standard cells, %.2f%% (%.1f%% to %.1f%%)" \
    $spare_count $tie_count $placed_cells $share $share_low $share_high]

# fixed and dont_touch
set loose {}
dict for {group cells} $groups {
  foreach inst $cells {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
      lappend loose "[$inst getName] ([$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : ", not dont_touch"}])"
    }
  }
}
verdict fixed [expr {![llength $loose] && [dict size $groups]}] \
  "[expr {$spare_count + $tie_count}] cells, [llength $loose] not fixed or not dont_touch[expr {[llength $loose] ? ": [first_of $loose]" : ""}]"

# Every input must hang on a tie cell of its own group, and every output must reach nothing.
set untied {}
set driven {}
set tie_faults {}
set flops 0
set scan_faults {}
dict for {group cells} $groups {
  lassign $group column row
  set prefix spare_${column}_${row}_
  foreach inst $cells {
    set is_tie [string match ${prefix}tie_* [$inst getName]]
    if {[[$inst getMaster] isSequential]} {
      incr flops
      foreach pin {SCD SCE} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend scan_faults "[$inst getName] has a scan pin $pin"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set tie ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set tie [$other getInst]
            }
          }
        }
        if {$tie eq "" || ![string match ${prefix}tie_* [$tie getName]] || [llength [$net getBTerms]]} {
          lappend untied $pin
        }
        continue
      }
      set loads {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend loads $other
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend loads port
        }
      }
      if {!$is_tie && [llength $loads]} {
        lappend driven $pin
      }
      if {$is_tie} {
        foreach load $loads {
          if {$load eq "port" || ![string match $prefix* [[$load getInst] getName]]} {
            lappend tie_faults "$pin drives outside its group"
          }
        }
        if {[llength $loads] > $tie_fanout} {
          lappend tie_faults "$pin drives [llength $loads] pins"
        }
      }
    }
  }
}
verdict inputs_tied [expr {![llength $untied] && [dict size $groups]}] \
  "[llength $untied] spare inputs not on their group's tie cell[expr {[llength $untied] ? ": [first_of $untied]" : ""}]"
verdict outputs_open [expr {![llength $driven] && [dict size $groups]}] \
  "[llength $driven] spare outputs with a load[expr {[llength $driven] ? ": [first_of $driven]" : ""}]"
verdict group_ties [expr {![llength $tie_faults] && [dict size $groups]}] \
  "[llength $tie_faults] tie faults (each tie cell holds at most $tie_fanout pins of its own group)[expr {[llength $tie_faults] ? ": [first_of $tie_faults]" : ""}]"

# The spare flops are plain flops with a tied D and an open Q, so no chain can pass them.
verdict off_chains [expr {$flops == [dict size $groups] && ![llength $scan_faults] && ![llength $untied] && ![llength $driven]}] \
  "$flops spare flops, [llength $scan_faults] with scan pins, data inputs tied and outputs open"

# Sample the standard-cell rows every 5 um, outside the macros and their hard keep-outs.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set samples {}
set step [expr {round($sample_um * $::dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach area $blocked {
      lassign $area left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples $x $y
    }
  }
}
if {![llength $samples]} {
  cannot_read "no row points outside the macros and keep-outs"
}

# The distance counts to the centre of a group's bounding box.
set centres {}
dict for {group cells} $groups {
  set left ""
  foreach inst $cells {
    set box [$inst getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  lappend centres [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]
}

proc farthest_point {samples centres} {
  set worst 0.0
  set worst_point {}
  foreach {x y} $samples {
    set nearest Inf
    foreach {centre_x centre_y} $centres {
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  return [list $worst $worst_point]
}

if {[llength $centres]} {
  lassign [farthest_point $samples $centres] worst worst_point
  set worst_um [um $worst]
  set where [format "(%.1f, %.1f) um" [um [lindex $worst_point 0]] [um [lindex $worst_point 1]]]
} else {
  set worst_um Inf
  set where "anywhere"
}
verdict distance [expr {$worst_um <= $reach_um}] \
  [format "%d row points sampled every %.0f um, farthest %.1f um from a group centre at %s (limit %.0f um)" \
    [expr {[llength $samples] / 2}] $sample_um $worst_um $where $reach_um]

# Each revision bit has a tie cell of each polarity side by side, and exactly one is wired.
set pair_faults {}
set wiring_faults {}
set value 0
set farthest_load 0.0
for {set bit 0} {$bit < 8} {incr bit} {
  set cells {}
  foreach polarity {high low} {
    set inst [$block findInst "u_apb_regs.u_revision.bit_cell\\\[$bit\\\].tie_$polarity"]
    if {$inst eq "NULL"} {
      lappend pair_faults "bit $bit: tie_$polarity missing"
      continue
    }
    dict set cells $polarity $inst
  }
  if {[dict size $cells] != 2} {
    continue
  }
  set high [dict get $cells high]
  set low [dict get $cells low]
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
  set site [[lindex [$block getRows] 0] getSite]
  if {[$high_box yMin] != [$low_box yMin] || $gap > $pair_gap_sites * [$site getWidth]} {
    lappend pair_faults [format "bit %d: cells %.2f um apart in x, rows at %.2f and %.2f um" $bit [um $gap] \
      [um [$high_box yMin]] [um [$low_box yMin]]]
  }
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
      lappend pair_faults "bit $bit: [$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : ", not dont_touch"}]"
    }
  }

  # count each cell's loads
  set wired {}
  foreach polarity {high low} {
    set inst [dict get $cells $polarity]
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {$other ne $iterm} {
            lappend loads $other
          }
        }
      }
    }
    if {[llength $loads]} {
      lappend wired [list $polarity $inst $loads]
    }
  }
  if {[llength $wired] != 1 || [llength [lindex $wired 0 2]] != 1} {
    lappend wiring_faults "bit $bit: [llength $wired] cells wired"
    continue
  }
  lassign [lindex $wired 0] polarity inst loads
  if {$polarity eq "high"} {
    set value [expr {$value | (1 << $bit)}]
  }
  set tie_box [$inst getBBox]
  set load_box [[[lindex $loads 0] getInst] getBBox]
  set distance [um [expr {abs([$tie_box xMin] + [$tie_box xMax] - [$load_box xMin] - [$load_box xMax]) / 2
    + abs([$tie_box yMin] + [$tie_box yMax] - [$load_box yMin] - [$load_box yMax]) / 2}]]
  set farthest_load [expr {max($farthest_load, $distance)}]
  if {$distance > $load_reach_um} {
    lappend wiring_faults [format "bit %d: load %.1f um away" $bit $distance]
  }
}
verdict revision_pairs [expr {![llength $pair_faults]}] \
  "8 bits, each pair fixed, dont_touch, in one row and at most $pair_gap_sites sites apart, [llength $pair_faults] faults[expr {[llength $pair_faults] ? ": [first_of $pair_faults]" : ""}]"
verdict revision_wiring [expr {![llength $wiring_faults]}] \
  [format "exactly one cell of each pair drives one load, the other is open, loads at most %.1f um away (limit %.0f um), value 0x%02x, %d faults%s" \
    $farthest_load $load_reach_um $value [llength $wiring_faults] [expr {[llength $wiring_faults] ? ": [first_of $wiring_faults]" : ""}]]

if {$failures} {
  puts "spare_check: FAIL, $failures checks failed"
  exit 1
}
puts "spare_check: PASS"
