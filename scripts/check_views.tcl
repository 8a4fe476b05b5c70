# Hand-off view facts
set role $::env(CHECK_VIEWS_ROLE)
set views $::env(CHECK_VIEWS_DIR)
set root [file normalize [file dirname [info script]]/..]
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(CHECK_VIEWS_PLATFORM)
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_corner {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
set facts [open $::env(CHECK_VIEWS_FACTS) w]

# one fact a line, fields split by tabs
proc emit {args} {
  puts $::facts [join $args \t]
}

proc um {value} {
  return [format %.3f [expr {double($value) / 1000}]]
}

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

proc read_corner_libraries {corner args} {
  global pdk platform macros sram_corner
  read_liberty {*}$args $platform/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    read_liberty {*}$args $pdk/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
  }
}

# edges of the die that a box touches
proc sides {box width height} {
  set found {}
  if {[$box xMin] <= 0} { lappend found west }
  if {[$box xMax] >= $width} { lappend found east }
  if {[$box yMin] <= 0} { lappend found south }
  if {[$box yMax] >= $height} { lappend found north }
  return [join $found ,]
}

# a port or LEF pin with its layers and the die edges it touches
proc emit_pin {kind terminal boxes width height} {
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  set edges [lsort -unique [lmap box $boxes { sides $box $width $height }]]
  emit $kind [$terminal getName] [$terminal getIoType] [$terminal getSigType] \
    [join $layers ,] [join $edges ,] [llength $boxes]
}

# total capacitance of a net in pF, the larger of the min and max figures
proc net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 6 $net
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance for net $net"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

puts "check_views: $role"
switch $role {
  database {
    read_db $::env(CHECK_VIEWS_ODB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    emit die [um [$die xMin]] [um [$die yMin]] [um $width] [um $height]
    set core [$block getCoreArea]
    emit core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]

    # ports with their layers and edges
    foreach bterm [$block getBTerms] {
      set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
      emit_pin port $bterm $boxes $width $height
    }

    # instances, apart from the cells that have no signal pin
    set physical 0
    set supplies {VDD 0 VSS 0}
    set masters {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      dict incr masters [$master getName]
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        incr physical
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
          dict incr supplies [$net getName]
        }
      }
    }
    emit instances [llength [$block getInsts]] $physical
    emit supply_connections VDD [dict get $supplies VDD] VSS [dict get $supplies VSS]
    dict for {master count} $masters {
      emit master $master $count
    }
    set signal_nets 0
    set routed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
        incr routed [expr {[$net getWire] ne "NULL"}]
      }
    }
    emit signal_nets $signal_nets $routed

    # the abstract as OpenROAD reads it
    if {![file exists $views/recife_sme.lef]} {
      emit lef_missing
      close $facts
      puts "check_views: $role done"
      exit 0
    }
    read_lef $views/recife_sme.lef
    set master [[ord::get_db] findMaster recife_sme]
    if {$master eq "NULL"} {
      error "no macro recife_sme in $views/recife_sme.lef"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    emit lef_size [um $width] [um $height]
    foreach mterm [$master getMTerms] {
      set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
      emit_pin lef_pin $mterm $boxes $width $height
    }
    foreach box [$master getObstructions] {
      emit lef_obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
  }

  netlist {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
      read_lef $pdk/libs.ref/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $::env(CHECK_VIEWS_NETLIST)
    link_design recife_sme
    set block [ord::get_db_block]
    emit instances [llength [$block getInsts]]
    emit ports [llength [$block getBTerms]]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      emit supply_connections $name [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    }
  }

  timing {
    set corner $::env(CHECK_VIEWS_CORNER)
    read_corner_libraries $corner
    read_db $::env(CHECK_VIEWS_ODB)

    # Hold back the port delays, as write_timing_model does, and note each port's clock.
    set ::clock_tree_built 1
    set port_clock {}
    foreach command {set_input_delay set_output_delay} {
      rename $command held_$command
      proc $command {args} [format {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        foreach port [lindex $args end] {
          dict set ::port_clock %s [get_full_name $port] $clock
        }
      } $command]
    }
    # The model is written without the SDC's driving cells (flow/scripts/views.tcl): time the
    # block the same way.
    rename set_driving_cell held_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $root/flow/sdc/recife_sme_func.sdc
    rename set_driving_cell {}
    rename held_set_driving_cell set_driving_cell
    foreach command {set_input_delay set_output_delay} {
      rename $command {}
      rename held_$command $command
    }

    # The SPEF comes after the SDC, so that the output loads are timed. The model has no derates.
    read_spef $views/recife_sme_$corner.spef
    unset_timing_derate

    # input setup and hold as the model states them: data delay against the capture clock's latency
    dict for {port clock} [dict get $port_clock set_input_delay] {
      set_input_delay 0 -clock $clock [get_ports $port]
      foreach side {max min} check {setup hold} {
        foreach edge {rise fall} {
          set worst ""
          foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set value [expr {$side eq "max" ? $arrival - $latency : $latency - $arrival}]
            set value [expr {$value + [$end margin]}]
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
            if {[$end is_check] && ![$end is_gated_clock] && [get_name [$end target_clk]] eq $clock} {
              emit latency $clock [ns $latency]
            }
          }
          if {$worst ne ""} {
            emit $check $port $edge [ns $worst] $clock
          }
        }
      }
    }

    # clock to output at the load the SDC puts on each port
    set block [ord::get_db_block]
    dict for {port clock} [dict get $port_clock set_output_delay] {
      set_output_delay 0 -clock $clock [get_ports $port]
      set load [net_capacitance [[[$block findBTerm $port] getNet] getName]]
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
        if {$end ne ""} {
          emit clock_to_output $port $edge [ns [$end data_arrival_time]] $clock $load
        }
      }

      # launch register's clock arrival, as the path report gives it
      sta::redirect_string_begin
      report_checks -to [get_ports $port] -path_delay max -digits 6
      set text [sta::redirect_string_end]
      if {[regexp {([0-9.]+)\s+[0-9.]+\s+clock network delay \(propagated\)} $text -> latency]} {
        emit latency $clock $latency
      }
    }

    # clock pins and insertion delay
    foreach clock {clk apb_pclk} {
      emit clock_capacitance $clock [net_capacitance $clock]
      sta::redirect_string_begin
      report_clock_latency -include_internal_latency -clock $clock -digits 6
      set text [sta::redirect_string_end]
      foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\\s.*?\\n\\s*(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+latency\\s*\\n" $text -> early late]} {
          error "no $edge latency for $clock"
        }
        emit insertion $clock $edge $early $late
      }
    }

    # the model as OpenSTA reads it
    read_liberty $views/recife_sme_$corner.lib
    emit model_pins [llength [get_lib_pins recife_sme_$corner/recife_sme/*]]
  }

  constraints {
    define_corners {*}[dict keys $capacitance_scale]
    foreach corner [dict keys $capacitance_scale] {
      read_corner_libraries $corner -corner $corner
    }
    read_db $::env(CHECK_VIEWS_ODB)
    foreach corner [dict keys $capacitance_scale] {
      read_spef -corner $corner $views/recife_sme_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_VIEWS_SDC)
    foreach clock [all_clocks] {
      emit clock [get_name $clock] [get_property $clock period]
    }
    emit slack setup [ns [sta::worst_slack_cmd max]]
    emit slack hold [ns [sta::worst_slack_cmd min]]

    # How far each reference register lies from its clock's mean arrival at each corner, by the
    # sign-off helper's own measure.
    set handle [open $::env(CHECK_VIEWS_SDC)]
    set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
    close $handle
    if {[llength $references]} {
      source /opt/signoff/sdc.tcl
      foreach clock {clk apb_pclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {corner time} $means {
          emit mean $clock $corner [ns $time]
        }
        dict for {pin corners} $pins {
          set label [get_full_name $pin]
          if {[lsearch -exact $references "reference_pin \[get_pins \{$label\}\]"] < 0} {
            continue
          }
          dict for {corner time} $corners {
            emit reference $clock $label $corner [ns [expr {$time - [dict get $means $corner]}]]
          }
        }
      }
    }
  }

  default {
    error "check_views: unknown role $role"
  }
}
close $facts
puts "check_views: $role done"
