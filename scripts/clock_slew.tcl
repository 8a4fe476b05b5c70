# Clock tree slew at every corner and mode

set root [file normalize [file dirname [info script]]/..]
set results $root/build/flow/results/ihp-sg13g2/recife_sme/base
set odb [expr {[info exists ::env(CLOCK_SLEW_ODB)] ? $::env(CLOCK_SLEW_ODB) : "$results/6_final.odb"}]
set spef_folder [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : "$root/build/signoff_full/parasitics"}]
set out [expr {[info exists ::env(CLOCK_SLEW_OUT)] ? $::env(CLOCK_SLEW_OUT) : "$root/build/clock_slew"}]
set modes {func shift}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corner {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------------------------------
# One session: a mode at a corner, every clock tree pin written to a table
if {[info exists ::env(CLOCK_SLEW_MODE)]} {
  set mode $::env(CLOCK_SLEW_MODE)
  set corner $::env(CLOCK_SLEW_CORNER)
  set table $::env(CLOCK_SLEW_TABLE)
  set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

  # The flow and sign-off read the standard cells of the flow's platform, which differ from the
  # kit's newer Liberty.
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
  }
  read_db $odb

  # constraints with the clocks propagated
  set ::clock_tree_built 1
  read_sdc $root/flow/sdc/recife_sme_$mode.sdc

  # parasitics: sign-off's, the flow's, extracted here, or estimated from placement
  set block [ord::get_db_block]
  set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
  if {[file exists $spef_folder/$corner.spef]} {
    set source "$spef_folder/$corner.spef"
    read_spef $source
  } elseif {$routed && [file exists [file rootname $odb].spef]} {
    set source "[file rootname $odb].spef (nominal)"
    read_spef [file rootname $odb].spef
  } elseif {$routed} {
    set source "OpenRCX, nominal rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $root/build/platform/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef [file dirname $table]/extracted_$corner.spef
    read_spef [file dirname $table]/extracted_$corner.spef
  } else {
    set source "estimated from placement"
    source $root/build/platform/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  puts "clock_slew: $mode $corner, parasitics $source"

  # walk each clock from its port through buffers, inverters and gates
  set stream [open $table.part w]
  puts $stream "# parasitics: $source"
  set visited [dict create]
  foreach clock [all_clocks] {
    set port_name [get_full_name [get_property $clock sources]]
    set pending [get_nets [[[$block findBTerm $port_name] getNet] getName]]
    puts $stream "$port_name\tport\t[get_property [get_ports $port_name] slew_max]"
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]
        if {[string match RM_IHPSG13_* $master]} {
          set kind macro
        } elseif {[string match sg13g2_*gcp* $master]} {
          set kind [expr {$pin_name eq "CLK" ? "gate" : "other"}]
        } elseif {[string match sg13g2_antenna* $master]} {
          set kind antenna
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
          set kind buffer
        } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
          set kind [expr {$pin_name in {CLK GATE GATE_N} ? "register" : "other"}]
        } else {
          set kind logic
        }
        puts $stream "[get_full_name $pin]\t$kind\t[get_property $pin slew_max]"
        if {$kind in {buffer gate logic}} {
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            puts $stream "[get_full_name $output]\t${kind}_output\t[get_property $output slew_max]"
            foreach next [get_nets -quiet -of_objects $output] {
              if {$next ne "NULL"} {
                lappend pending $next
              }
            }
          }
        }
      }
    }
  }
  close $stream
  file rename -force $table.part $table
  exit 0
}

# ---------------------------------------------------------------------------------------------
# Driver: one session for each mode and corner, then the judgement
file mkdir $out
if {![file exists $odb]} {
  fail "missing $odb"
}
puts "clock_slew: $odb"

# limit: the SDC's clock-path max transition of each clock, in every mode
set limit_ps ""
foreach mode $modes {
  set sdc $root/flow/sdc/recife_sme_$mode.sdc
  if {![file exists $sdc]} {
    fail "missing $sdc"
  }
  set limited {}
  set stream [open $sdc]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*set_max_transition\M} $line] && [string match *-clock_path* $line]} {
      if {![regexp {\s([0-9]*\.?[0-9]+)\s+\[get_clocks\s+\{?([A-Za-z_0-9 ]+)\}?\]} $line -> value clocks]} {
        fail "unparsed line in $sdc: $line"
      }
      lappend limited {*}$clocks
      set value_ps [expr {$value * 1000.0}]
      if {$limit_ps eq "" || $value_ps < $limit_ps} {
        set limit_ps $value_ps
      }
    }
  }
  close $stream
  foreach clock {clk apb_pclk} {
    if {[lsearch -exact $limited $clock] < 0} {
      fail "$sdc sets no set_max_transition -clock_path for $clock"
    }
  }
}
set judged_corners $corners
set judged_kinds {port buffer buffer_output gate gate_output logic logic_output register macro}
puts "clock_slew: limit $limit_ps ps from the SDCs on every clock tree pin at every corner"

# run the sessions, three at a time
set jobs {}
foreach mode $modes {
  foreach corner $corners {
    lappend jobs [list $mode $corner]
  }
}
set timeout_s [expr {[info exists ::env(CLOCK_SLEW_TIMEOUT)] ? $::env(CLOCK_SLEW_TIMEOUT) : 1800}]
while {[llength $jobs]} {
  set running {}
  foreach job [lrange $jobs 0 2] {
    lassign $job mode corner
    set table $out/$mode.$corner.tsv
    file delete $table
    set log $out/$mode.$corner.log
    puts "clock_slew: starting $mode $corner"
    set command [list env CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_TABLE=$table \
      CLOCK_SLEW_ODB=$odb CLOCK_SLEW_SPEF=$spef_folder CLOCK_SLEW_OUT=$out \
      timeout $timeout_s openroad -no_init -no_splash -threads 1 -exit [info script]]
    lappend running [list [open "|$command 2>@1" r] $log]
  }
  foreach session $running {
    lassign $session channel log
    set stream [open $log w]
    puts -nonewline $stream [read $channel]
    close $stream
    if {[catch {close $channel}]} {
      puts "clock_slew: a session failed or timed out, see $log"
    }
  }
  set jobs [lrange $jobs 3 end]
}

# judge every table
set failures 0
foreach mode $modes {
  foreach corner $corners {
    set table $out/$mode.$corner.tsv
    if {![file exists $table]} {
      fail "$mode $corner gave no table, see $out/$mode.$corner.log"
    }
    set worst [dict create]
    set over 0
    set count 0
    set stream [open $table]
    while {[gets $stream line] >= 0} {
      if {[string match "#*" $line]} {
        set source [string range $line 2 end]
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        fail "unparsed line in $table: $line"
      }
      lassign $fields pin kind slew
      set slew_ps [expr {$slew * 1e3}]
      incr count
      if {![dict exists $worst $kind] || $slew_ps > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew_ps $pin]
      }
      if {$corner in $judged_corners && $kind in $judged_kinds && $slew_ps > $limit_ps} {
        if {$over < 5} {
          puts "clock_slew: $mode $corner $pin ($kind) [format %.1f $slew_ps] ps, over $limit_ps"
        }
        incr over
      }
    }
    close $stream
    if {$count == 0} {
      fail "$mode $corner: no clock tree pin found"
    }
    set summary {}
    foreach kind [lsort [dict keys $worst]] {
      lappend summary "$kind [format %.1f [lindex [dict get $worst $kind] 0]]"
    }
    puts "clock_slew: $mode $corner ($source): $count pins, worst ps: [join $summary {, }]"
    if {$over} {
      puts "clock_slew: $mode $corner: $over pins over $limit_ps ps"
      incr failures
    }
  }
}
if {$failures} {
  fail "$failures corner and mode pairs over the limit"
}
puts "clock_slew: PASS"
