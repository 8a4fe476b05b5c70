# Spare cell groups

# Anchor the read registers first, so that the groups take the sites left around them.
source [file join [file dirname [info script]] anchors.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the free spot nearest a point for a block of cells, its lower-left corner on a site of
# a row and every row of it clear of macros, hard keep-outs and the cells fixed so far. The
# search runs outwards from the point in steps of four sites, up to 300 um away.
set ::spare_offsets {}
set spare_step [expr {4 * $::site_width}]
set spare_reach [expr {300 * $::dbu}]
for {set row -80} {$row <= 80} {incr row} {
  for {set shift -156} {$shift <= 156} {incr shift} {
    set dx [expr {$shift * $spare_step}]
    set dy [expr {$row * $::row_height}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $spare_reach} {
      lappend ::spare_offsets [list $distance $dx $dy]
    }
  }
}
set ::spare_offsets [lsort -real -index 0 $::spare_offsets]

proc free_block {centre_x centre_y width height} {
  set first_x [expr {$centre_x - $width / 2}]
  set first_y [expr {$centre_y - $height * $::row_height / 2}]
  set x [expr {$::core_left + round(double($first_x - $::core_left) / $::site_width) * $::site_width}]
  set y [expr {$::core_bottom + round(double($first_y - $::core_bottom) / $::row_height) * $::row_height}]
  foreach offset $::spare_offsets {
    lassign $offset distance dx dy
    set spot_x [expr {$x + $dx}]
    set spot_y [expr {$y + $dy}]
    set orients {}
    for {set row 0} {$row < $height} {incr row} {
      set orient [is_free $spot_x [expr {$spot_y + $row * $::row_height}] $width]
      if {$orient eq ""} {
        break
      }
      lappend orients $orient
    }
    if {[llength $orients] == $height} {
      lappend ::taken [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $height * $::row_height}]]
      return [list $spot_x $spot_y $orients]
    }
  }
  return ""
}

# Place and fix one cell.
proc fix_cell {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Each group holds the kit's cells that late logic changes need most: two-input gates of both
# kinds, inverters, an and-or-invert, a multiplexer, a buffer and a flip-flop with reset.
set spare_kinds {
  flop  sg13g2_dfrbp_1 1
  mux2  sg13g2_mux2_1  1
  a21oi sg13g2_a21oi_1 1
  buf   sg13g2_buf_2   1
  nand2 sg13g2_nand2_1 2
  nor2  sg13g2_nor2_1  2
  inv   sg13g2_inv_1   2
}
set tie_master [[ord::get_db] findMaster [lindex $::env(RECIFE_TIELO) 0]]
set tie_port [lindex $::env(RECIFE_TIELO) 1]
set tie_fanout 8

# count the inputs and the tie cells that hold them
set group_masters {}
set group_width 0
set inputs 0
foreach {kind master_name count} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 992 "spares: cell $master_name not found"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_masters [list ${kind}_$index $master]
    incr group_width [$master getWidth]
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $ties} {incr index} {
  lappend group_masters [list tie_$index $tie_master]
  incr group_width [$tie_master getWidth]
}

# Pack cells into rows from the west, each row at most width wide, and give each cell its row
# and its offset from the block's west edge.
proc pack_rows {masters width} {
  set spots {}
  set x 0
  set level 0
  foreach master $masters {
    if {$x + [$master getWidth] > $width} {
      incr level
      set x 0
    }
    lappend spots [list $level $x]
    incr x [$master getWidth]
  }
  return $spots
}

# Stack each group on two rows, the flop first, so that no group is wider than about 21 um.
set masters [lmap entry $group_masters {lindex $entry 1}]
set spare_width [expr {int(ceil(double($group_width) / 2 / $::site_width)) * $::site_width}]
while {[lindex [pack_rows $masters $spare_width] end 0] > 1} {
  incr spare_width $::site_width
}
set slots [pack_rows $masters $spare_width]

# Lay the groups on a 9 by 7 grid over the core, one at the middle of each 192.96 by 176.04 um
# cell. A row point then lies at most 131 um from its nearest grid point, which leaves room for
# the groups that the macros and keep-outs push aside.
set grid_columns 9
set grid_rows 7
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set spare_cells 0
set protected {}
set tie_cells 0
set moved 0
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set grid_x [expr {round($::core_left + ($column + 0.5) * $pitch_x)}]
    set grid_y [expr {round($::core_bottom + ($row + 0.5) * $pitch_y)}]
    set spot [free_block $grid_x $grid_y $spare_width 2]
    if {$spot eq ""} {
      utl::error FLW 993 "spares: no room for group $column $row near $grid_x $grid_y"
    }
    lassign $spot left bottom orients
    set centre_x [expr {$left + $spare_width / 2}]
    set centre_y [expr {$bottom + $::row_height}]
    set shift [expr {hypot($centre_x - $grid_x, $centre_y - $grid_y) / $::dbu}]
    if {$shift > 10} {
      incr moved
      puts [format "spares: group %d %d moved %.1f um off its grid point" $column $row $shift]
    }

    # place the cells in the two rows
    set prefix spare_${column}_${row}
    set cells {}
    foreach entry $group_masters slot $slots {
      lassign $entry kind master
      lassign $slot level offset
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      fix_cell $inst [expr {$left + $offset}] [expr {$bottom + $level * $::row_height}] [lindex $orients $level]
      lappend cells $inst
    }

    # tie every input low, eight to a tie cell, and leave every output open
    set tie_index 0
    set loads 0
    set net ""
    set nets {}
    foreach inst $cells {
      if {[string match *_tie_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$loads % $tie_fanout == 0} {
          set tie [$block findInst ${prefix}_tie_$tie_index]
          set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
          lappend nets $net
          [$tie findITerm $tie_port] connect $net
          incr tie_index
        }
        $iterm connect $net
        incr loads
      }
    }

    lappend protected {*}$cells {*}$nets
    incr spare_cells [expr {[llength $cells] - $ties}]
    incr tie_cells $ties
  }
}

# Connect the supplies, then protect every group from repair, power recovery and buffer
# removal. Nets are protected too, so that repair buffers none of them. global_connect passes
# over dont_touch cells, so it must run first.
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}
puts [format "spares: %d groups of %d cells and %d tie cells, %d spare cells, %d moved off their grid point, pitch %.2f by %.2f um" \
  [expr {$grid_columns * $grid_rows}] [expr {[llength $group_masters] - $ties}] $ties $spare_cells $moved \
  [expr {$pitch_x / $::dbu}] [expr {$pitch_y / $::dbu}]]
