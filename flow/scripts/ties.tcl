# Tie cell sharing

# Every load lies within 30 um (Manhattan) of its tie cell, which keeps a shared tie net near
# the mean placed signal net of this block (33 um of half-perimeter against 29 um).
set ::tie_reach_um 30.0

# Liberty's default_max_fanout on this kit. The STA fanout check passes over tie cell
# outputs, so the limit is held here.
set ::tie_fanout 8

# The place stage erases the platform's tie settings from ::env; flow/config.mk passes them on
# under the project's own names.
proc tie_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "ties: $name is not set"
  }
  return $::env($name)
}

# find a pin's center
proc tie_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# merge one master's tie cells
proc share_ties {kind cell_and_port} {
  set block [ord::get_db_block]
  lassign $cell_and_port cell_name port_name
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "ties: tie cell $cell_name not found"
  }
  set master_name [$master getName]
  set reach [expr {round($::tie_reach_um * [$block getDbUnitsPerMicron])}]

  # collect the tie cells and their loads
  set ties {}
  set loads {}
  set tie_of_net [dict create]
  set protected 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }

    # Leave the dont_touch tie cells of the spare groups and the revision field alone.
    if {[$inst isDoNotTouch]} {
      incr protected
      continue
    }
    set output [$inst findITerm $port_name]
    if {$output eq "NULL"} {
      utl::error FLW 982 "ties: $master_name has no pin $port_name"
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      utl::error FLW 983 "ties: [$inst getName] drives no net"
    }
    if {[llength [$net getBTerms]]} {
      utl::error FLW 984 "ties: tie net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {![$iterm isInputSignal] || [$iterm isOutputSignal]} {
        utl::error FLW 985 "ties: tie net [$net getName] has a non-tie driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm getModNet] ne "NULL"} {
        utl::error FLW 986 "ties: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on a hierarchical net"
      }
      lassign [tie_pin_point $iterm] x y
      lappend loads [list [llength $loads] $x $y $iterm]
    }
    dict set tie_of_net [$net getName] $inst
    lappend ties $inst
  }
  set tie_count [llength $ties]
  set load_count [llength $loads]
  puts "ties: $kind $master_name, $tie_count cells, $load_count loads, $protected dont_touch cells left alone"

  # bucket the loads on a grid of the reach
  set buckets [dict create]
  foreach load $loads {
    lassign $load index x y
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" $index
  }

  # Sweep from west to east. Each free load seeds a group with its nearest free loads, and the
  # farthest member leaves until every member lies within reach of the group centroid.
  set free [lrepeat $load_count 1]
  set groups {}
  foreach seed [lsort -integer -index 1 [lsort -integer -index 2 $loads]] {
    lassign $seed seed_index seed_x seed_y
    if {![lindex $free $seed_index]} {
      continue
    }
    set column [expr {$seed_x / $reach}]
    set row [expr {$seed_y / $reach}]
    set candidates {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key "[expr {$column + $i}] [expr {$row + $j}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach index [dict get $buckets $key] {
          if {$index == $seed_index || ![lindex $free $index]} {
            continue
          }
          lassign [lindex $loads $index] - x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $reach} {
            lappend candidates [list $index $distance]
          }
        }
      }
    }
    set members [list $seed_index]
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$::tie_fanout - 2}]] {
      lappend members [lindex $candidate 0]
    }
    while {1} {
      set sum_x 0
      set sum_y 0
      foreach index $members {
        lassign [lindex $loads $index] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $members]}]
      set center_y [expr {$sum_y / [llength $members]}]
      set farthest -1
      set farthest_distance 0
      foreach index [lrange $members 1 end] {
        lassign [lindex $loads $index] - x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance > $farthest_distance} {
          set farthest $index
          set farthest_distance $distance
        }
      }
      set seed_distance [expr {abs($seed_x - $center_x) + abs($seed_y - $center_y)}]
      if {$farthest < 0 || max($farthest_distance, $seed_distance) <= $reach} {
        break
      }
      set members [lsearch -all -inline -not -exact $members $farthest]
    }
    foreach index $members {
      lset free $index 0
    }
    lappend groups [list $center_x $center_y $members]
  }
  puts "ties: $kind [llength $groups] groups"

  # keep the free tie cell nearest each centroid
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set kept [dict create]
  set histogram [dict create]
  foreach group $groups {
    lassign $group center_x center_y members
    set own {}
    foreach index $members {
      set tie [dict get $tie_of_net [[[lindex [lindex $loads $index] 3] getNet] getName]]
      if {![dict exists $kept $tie]} {
        lappend own $tie
      }
    }
    if {![llength $own]} {
      foreach tie $ties {
        if {![dict exists $kept $tie]} {
          lappend own $tie
        }
      }
    }
    set keeper ""
    set best_distance 0
    foreach tie $own {
      lassign [$tie getLocation] x y
      set distance [expr {abs($x + $width / 2 - $center_x) + abs($y + $height / 2 - $center_y)}]
      if {$keeper eq "" || $distance < $best_distance} {
        set keeper $tie
        set best_distance $distance
      }
    }
    if {$keeper eq ""} {
      utl::error FLW 987 "ties: no $master_name left for a group at $center_x $center_y"
    }
    dict set kept $keeper $members

    # move the kept cell to the centroid, inside the core
    set x [expr {min(max($center_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($center_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $keeper setLocation $x $y
    $keeper setPlacementStatus PLACED
    dict incr histogram [llength $members]
  }

  # reconnect every load to its group's net
  dict for {keeper members} $kept {
    set net [[$keeper findITerm $port_name] getNet]
    foreach index $members {
      set iterm [lindex [lindex $loads $index] 3]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }

  # remove the cells and nets left without loads
  set removed 0
  set removed_area 0.0
  foreach tie $ties {
    if {[dict exists $kept $tie]} {
      continue
    }
    set net [[$tie findITerm $port_name] getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      utl::error FLW 988 "ties: [$tie getName] is not kept but still drives [$net getName]"
    }
    set removed_area [expr {$removed_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }

  # check every load against its kept cell
  set held 0
  set longest 0
  set total 0
  dict for {keeper members} $kept {
    set net [[$keeper findITerm $port_name] getNet]
    foreach index $members {
      set iterm [lindex [lindex $loads $index] 3]
      if {[$iterm getNet] ne $net} {
        utl::error FLW 990 "ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left off tie net [$net getName]"
      }
    }
    set pins [expr {[llength [$net getITerms]] - 1}]
    if {$pins != [llength $members] || $pins > $::tie_fanout} {
      utl::error FLW 989 "ties: [$net getName] holds $pins pins, expected [llength $members]"
    }
    set box [$net getTermBBox]
    set longest [expr {max($longest, [$box dx] + [$box dy])}]
    incr total [expr {[$box dx] + [$box dy]}]
    incr held $pins
  }
  if {$held != $load_count} {
    utl::error FLW 991 "ties: $held of $load_count $master_name loads connected"
  }

  # report the group sizes
  set sizes {}
  foreach size [lsort -integer [dict keys $histogram]] {
    lappend sizes "$size:[dict get $histogram $size]"
  }
  set mean [expr {[ord::dbu_to_microns $total] / max([dict size $kept], 1)}]
  puts [format "ties: %s pins per cell %s, net half-perimeter mean %.1f um, longest %.1f um" \
    $kind $sizes $mean [ord::dbu_to_microns $longest]]
  return [list [dict size $kept] $held $removed $removed_area]
}

# share the tie-high and tie-low cells
lassign [share_ties tie-high [tie_setting RECIFE_TIEHI]] high_cells high_pins high_removed high_area
lassign [share_ties tie-low [tie_setting RECIFE_TIELO]] low_cells low_pins low_removed low_area
puts [format "ties: %d tie-high cells hold %d pins, %d tie-low cells hold %d pins, %d cells removed (%.1f um2)" \
  $high_cells $high_pins $low_cells $low_pins [expr {$high_removed + $low_removed}] [expr {$high_area + $low_area}]]
