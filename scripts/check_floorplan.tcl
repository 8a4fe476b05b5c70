# Floorplan, pin, chain and layer checks
set failures 0

proc verdict {name ok detail} {
  global failures
  puts "CHECK $name: [expr {$ok ? "PASS" : "FAIL"}] $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

# Stop with a failure when something cannot be read.
proc unreadable {what} {
  puts "CHECK read: FAIL $what"
  puts "check_floorplan: cannot continue"
  exit 2
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# inputs
foreach name {RECIFE_ODB REPORTS_DIR RECIFE_UTILIZATION RECIFE_ASPECT MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    unreadable "setting $name is not set"
  }
}
if {![file exists $::env(RECIFE_ODB)]} {
  unreadable "database $::env(RECIFE_ODB) not found"
}
read_db $::env(RECIFE_ODB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "check_floorplan: $::env(RECIFE_ODB), core [format %.2f $core_width] x [format %.2f $core_height] um"

# utilization at the floorplan
set record_file $::env(REPORTS_DIR)/2_floorplan_outline.txt
if {![file exists $record_file]} {
  unreadable "outline record $record_file not found"
}
set record [dict create]
set handle [open $record_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] >= 2} {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle
foreach key {standard_cell_area_um2 macro_area_um2 core_width_um core_height_um} {
  if {![dict exists $record $key]} {
    unreadable "$key missing from $record_file"
  }
}
set synthesized [expr {[dict get $record standard_cell_area_um2] + [dict get $record macro_area_um2]}]
set utilization [expr {$synthesized / ($core_width * $core_height)}]
set target $::env(RECIFE_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= 0.01}] \
  [format "%.2f%% of the core (target %.0f%%), from %.0f um2 synthesized" [expr {100 * $utilization}] [expr {100 * $target}] $synthesized]
set same_core [expr {abs([dict get $record core_width_um] - $core_width) < 0.01 && abs([dict get $record core_height_um] - $core_height) < 0.01}]
verdict outline_record $same_core "core in the database matches the floorplan record"
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - $::env(RECIFE_ASPECT)) <= 0.005}] \
  [format "die %.3f : 1, core %.3f : 1" $aspect [expr {$core_width / $core_height}]]

# find the macros by master and name
proc macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    unreadable "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set one_port RM_IHPSG13_1P_256x32_c2_bm_bist
set fft_delay32 [macro $two_port {fft_delay32\.}]
set fft_delay16 [macro $two_port {fft_delay16\.}]
set psd_bank0 [macro $two_port {(psd_bank0|\\?\[0\\?\]\.psd_bank)\.}]
set psd_bank1 [macro $two_port {(psd_bank1|\\?\[1\\?\]\.psd_bank)\.}]
set ct_bank0 [macro $one_port {(ct_bank0|\\?\[0\\?\]\.ct_bank)\.}]
set ct_bank1 [macro $one_port {(ct_bank1|\\?\[1\\?\]\.ct_bank)\.}]

# strips flush with their corners, pins facing the centre
set tolerance [expr {round(0.01 * $::dbu)}]
proc at {value reference} {
  return [expr {abs($value - $reference) <= $::tolerance}]
}
foreach {label inst corner orientation} [list fft_delay32 $fft_delay32 north-west R0 \
    fft_delay16 $fft_delay16 south-west MX psd_bank0 $psd_bank0 north-east R0 psd_bank1 $psd_bank1 south-east MX] {
  set box [$inst getBBox]
  set west [at [$box xMin] [$core xMin]]
  set east [at [$box xMax] [$core xMax]]
  set north [at [$box yMax] [$core yMax]]
  set south [at [$box yMin] [$core yMin]]
  switch $corner {
    north-west { set placed [expr {$north && $west}] }
    south-west { set placed [expr {$south && $west}] }
    north-east { set placed [expr {$north && $east}] }
    south-east { set placed [expr {$south && $east}] }
  }
  set turned [expr {[$inst getOrient] eq $orientation}]
  verdict macro_$label [expr {$placed && $turned}] \
    "[$inst getOrient] at [format "%.2f %.2f" [um [$box xMin]] [um [$box yMin]]], wanted $orientation in the $corner corner"
}

# corner-turn pair facing its channel at the west end of the band
set upper [$ct_bank0 getBBox]
set lower [$ct_bank1 getBBox]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_height [expr {[$upper yMin] - [$lower yMax]}]
set facing [expr {$channel_height >= 60 * $::dbu && $channel_height <= 80 * $::dbu}]
set centred [expr {abs(([$upper yMin] + [$lower yMax]) / 2 - $middle) <= 4 * $::dbu}]
set aligned [expr {[$upper xMin] == [$lower xMin]}]
set western [expr {[$upper xMax] < ([$core xMin] + [$core xMax]) / 2}]
verdict macro_ct_pair [expr {[$ct_bank0 getOrient] eq "R0" && [$ct_bank1 getOrient] eq "MX" && $facing && $centred && $aligned && $western}] \
  "ct_bank0 [$ct_bank0 getOrient] over ct_bank1 [$ct_bank1 getOrient], channel [format %.2f [um $channel_height]] um, west edge [format %.2f [um [$upper xMin]]] um"

# Every register that a macro output drives lies within 50 um of the pin. Its D pin and at most 9 fF
# of wire then load the output, which keeps the SRAM read path within the budget taken at 28 fF.
set reach 50.0
set read_registers 0
set far {}
foreach inst [list $fft_delay32 $fft_delay16 $psd_bank0 $psd_bank1 $ct_bank0 $ct_bank1] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {$reader eq $inst || ![regexp {^sg13g2_s?df} [[$reader getMaster] getName]]} {
        continue
      }
      incr read_registers
      set box [$load getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
      if {$distance > $reach} {
        lappend far [format "%s %.1f um" [$reader getName] $distance]
      }
    }
  }
}
verdict read_registers [expr {$read_registers > 0 && ![llength $far]}] \
  "$read_registers read registers, [llength $far] farther than $reach um from their macro pin [lrange $far 0 4]"

# keep-outs: a hard blockage around every macro, soft ones in the two strip channels
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
set missing {}
foreach inst [list $fft_delay32 $fft_delay16 $psd_bank0 $psd_bank1 $ct_bank0 $ct_bank1] {
  set box [$inst getBBox]
  set covered 0
  foreach keep $hard {
    set wider [expr {[$keep xMin] < [$box xMin] || [$keep xMax] > [$box xMax]}]
    if {[$keep xMin] <= [$box xMin] && [$keep xMax] >= [$box xMax] && [$keep yMin] <= [$box yMin] && [$keep yMax] >= [$box yMax] && $wider} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [$inst getName]
  }
}
set channels 0
foreach {west east} [list $fft_delay32 $psd_bank0 $fft_delay16 $psd_bank1] {
  foreach keep $soft {
    if {[$keep xMin] <= [[$west getBBox] xMax] && [$keep xMax] >= [[$east getBBox] xMin] && [$keep yMin] <= [[$west getBBox] yMin]} {
      incr channels
      break
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $hard {
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
verdict keepouts [expr {![llength $missing] && $channels == 2 && $intruders == 0}] \
  "[llength $hard] hard and [llength $soft] soft blockages, [llength $missing] macros without a halo, $channels of 2 channels covered, $intruders cells inside"

# every port on its edge, the north group inside the gap
set gap_left [[$fft_delay32 getBBox] xMax]
set gap_right [[$psd_bank0 getBBox] xMin]
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[string match s_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) < [$die dy] / 6}]
    set edge "middle of west"
  } elseif {[string match m_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) < [$die dy] / 6}]
    set edge "middle of east"
  } elseif {[regexp {^(apb_|scan_)} $name] || $name in {clk rst_n}} {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $gap_left && [$box xMax] <= $gap_right}]
    set edge "north gap"
  } else {
    set ok 0
    set edge "no edge assigned"
  }
  if {!$ok} {
    lappend misplaced "$name ($edge) at [format "%.2f %.2f" [um [$box xMin]] [um [$box yMin]]]"
  }
}
foreach line [lrange $misplaced 0 19] {
  puts "check_floorplan: port off its edge: $line"
}
verdict ports [expr {$ports > 0 && ![llength $misplaced]}] "$ports ports, [llength $misplaced] off their edge"

# Follow a net forward through buffers to the scan inputs and scan outputs it reaches.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# eight chains from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set visited [dict create]
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
  set wanted [expr {$index < 7 ? "clk" : "apb_pclk"}]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $index: scan_in\[$index\] not connected"
    continue
  }
  set loads [scan_loads [$in_port getNet]]
  set length 0
  set last ""
  set ended ""
  set clocks {}
  while {1} {
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend chain_faults "chain $index: [$object getName] reached twice"
      break
    }
    dict set visited [$object getName] $index
    lappend clocks [clock_port $object]
    incr length
    set last $object
    set output [$object findITerm Q]
    if {[$output getNet] eq "NULL"} {
      lappend chain_faults "chain $index: [$object getName] has no output net"
      break
    }
    set loads [scan_loads [$output getNet]]
  }
  if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index: ends on $ended"
  }
  if {[lsort -unique $clocks] ne [list $wanted]} {
    lappend chain_faults "chain $index: clocks [lsort -unique $clocks], wanted $wanted"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend chain_faults "chain $index: ends on synchronizer first stage [$last getName]"
  }
  puts "check_floorplan: chain $index on $wanted, $length flops, ends on [expr {$ended eq "" ? "nothing" : $ended}]"
}
# A first stage may feed only its own second stage, through D and the scan input alike.
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  incr first_stages
  set net [[$inst findITerm Q] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
  }
  if {[llength [lsort -unique $loads]] != 1} {
    lappend chain_faults "first stage [$inst getName] feeds [lsort -unique $loads]"
  }
}
puts "check_floorplan: $first_stages synchronizer first stages"
set unchained [expr {$scan_flops - [dict size $visited]}]
foreach line $chain_faults {
  puts "check_floorplan: $line"
}
verdict chains [expr {![llength $chain_faults] && $unchained == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [dict size $visited] on the eight chains, [llength $chain_faults] faults"

# routing layers and the grid's top
set tech [ord::get_db_tech]
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set metal5 [$tech findLayer Metal5]
set signal_ok [expr {$top_signal ne "NULL" && [$top_signal getRoutingLevel] <= [$metal5 getRoutingLevel]}]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$metal5 getRoutingLevel]} {
        set signal_ok 0
      }
      lappend pin_layers [$layer getName]
    }
  }
}
set wire_layers {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  foreach layer [$wire getLayers] {
    lappend wire_layers [$layer getName]
    if {[$layer getRoutingLevel] > [$metal5 getRoutingLevel]} {
      set signal_ok 0
    }
  }
}
set wire_layers [expr {[llength $wire_layers] ? [lsort -unique $wire_layers] : "none yet"}]
verdict signal_layers $signal_ok "routing up to $::env(MAX_ROUTING_LAYER), port pins on [lsort -unique $pin_layers], signal wires on $wire_layers"

set supply_layers {}
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    unreadable "supply net $name not found"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pins [lsort -unique $supply_pins]
set grid_ok [expr {[lsearch $supply_layers TopMetal2] < 0 && [lsearch $supply_layers TopMetal1] >= 0 && $supply_pins eq "TopMetal1"}]
verdict grid_layers $grid_ok "supply wires on $supply_layers, supply pins on $supply_pins"

# the grid reaches every cell and macro
foreach name {VDD VSS} {
  set error [catch {check_power_grid -net $name} message]
  verdict grid_$name [expr {!$error}] [expr {$error ? $message : "connected"}]
}

finish
