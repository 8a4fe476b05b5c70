# Metal revision ties beside their loads
set block [ord::get_db_block]

# Put each bit's pair of tie cells side by side at the load that global placement gave the wired
# one, on the nearest free sites, and fix it there. The unused cell keeps an open output, ready
# for a metal-only change to move the load onto it. free_block comes from spares.tcl, which ran
# before global placement in this session.
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_apb_regs.u_revision.bit_cell\\\[$bit\\\].tie_high"]
  set low [$block findInst "u_apb_regs.u_revision.bit_cell\\\[$bit\\\].tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 995 "revision: tie cells of bit $bit not found"
  }

  # find the one load of the wired cell
  set loads {}
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 996 "revision: bit $bit drives [llength $loads] loads, expected one"
  }
  set load_inst [[lindex $loads 0] getInst]
  lassign [$load_inst getLocation] load_x load_y

  # place the pair
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set spot [free_block $load_x $load_y $width 1]
  if {$spot eq ""} {
    utl::error FLW 997 "revision: no room for bit $bit near [$load_inst getName]"
  }
  lassign $spot x y orients
  foreach inst [list $high $low] {
    $inst setDoNotTouch 0
    fix_cell $inst $x $y [lindex $orients 0]
    incr x [[$inst getMaster] getWidth]
    lappend pairs $inst
  }
  puts [format "revision: bit %d at (%.1f, %.1f) um, load %s" $bit \
    [expr {double([lindex $spot 0]) / $::dbu}] [expr {double($y) / $::dbu}] [$load_inst getName]]
}

# Connect their supplies, which global_connect passed over while they were dont_touch, and
# protect them again. Their nets become dont_touch only now, since the floorplan step's buffer
# removal keeps the synthesis buffer behind a dont_touch net.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383
foreach inst $pairs {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

source [file join [file dirname [info script]] stitch.tcl]
