# Hand-off views
set step $::env(VIEWS_STEP)
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set root [file normalize [file dirname [info script]]/../..]
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The standard cells are read from the run-time platform, as the flow and sign-off read them: the
# kit's libs.ref holds a later revision of the same Liberty, which times the block differently.
set cell_libraries $::env(VIEWS_PLATFORM)/lib

# Sign-off's corners: the SRAM's fast view is at -55 C, and the slow and fast parasitics are the
# nominal extraction with its capacitance scaled.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corner {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

proc read_corner_libraries {corner args} {
  global pdk macros sram_corner cell_libraries
  read_liberty {*}$args $cell_libraries/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    read_liberty {*}$args $pdk/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
  }
}

puts "views: step $step on $odb"
switch $step {
  parasitics {
    # Take a sign-off run's parasitics only when that run read this very database.
    set folder [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : ""}]
    set digest [lindex [exec sha256sum $odb] 0]
    set report [file dirname $folder]/report.json
    set reason ""
    if {$folder eq ""} {
      set reason "no sign-off parasitics folder given"
    } elseif {![file exists $report]} {
      set reason "$report not found"
    } else {
      set handle [open $report]
      set inputs [read $handle]
      close $handle
      if {[string first "\"$digest\"" $inputs] < 0} {
        set reason "the run in [file dirname $folder] read another database"
      }
      foreach corner $corners {
        if {$reason eq "" && ![file exists $folder/$corner.spef]} {
          set reason "$folder/$corner.spef not found"
        }
      }
    }

    if {$reason eq ""} {
      puts "views: parasitics from the sign-off run in [file dirname $folder], which read this database"
      foreach corner $corners {
        file copy -force $folder/$corner.spef $out/recife_sme_$corner.spef
      }
    } else {
      puts "views: parasitics extracted here with sign-off's rules and cut resistances ($reason)"
      read_db $odb

      # set the cut resistances that sign-off extracts with
      foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }

      # extract once at nominal
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $pdk/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
      write_spef $out/recife_sme_nominal.spef

      # scale the capacitance unit for each corner, as sign-off does
      set handle [open $out/recife_sme_nominal.spef]
      set nominal [read $handle]
      close $handle
      foreach corner $corners {
        set scaled $nominal
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $capacitance_scale $corner] PF" scaled]} {
          error "views: no *C_UNIT 1 PF line in the extracted SPEF"
        }
        set handle [open $out/recife_sme_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
      }
      file delete $out/recife_sme_nominal.spef
    }
    foreach corner $corners {
      puts "views: wrote recife_sme_$corner.spef"
    }
  }

  model {
    set corner $::env(VIEWS_CORNER)
    read_corner_libraries $corner
    read_db $odb

    # Functional constraints with the tree built, read without set_driving_cell: the model's arcs
    # start at the block's ports, and a driving cell at the clock port would count its delay into
    # every arc, which the chip's own tree already counts.
    set ::clock_tree_built 1
    rename set_driving_cell held_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $root/flow/sdc/recife_sme_func.sdc
    rename set_driving_cell {}
    rename held_set_driving_cell set_driving_cell

    # Clear the output loads before the SPEF is read. write_timing_model sets the loads aside, but
    # not out of the nets that were already timed with them, and every clock-to-output delay would
    # then count the chip's load twice.
    set_load 0 [all_outputs]
    read_spef $out/recife_sme_$corner.spef

    write_timing_model -library_name recife_sme_$corner -cell_name recife_sme $out/recife_sme_$corner.lib
    puts "views: wrote recife_sme_$corner.lib"
  }

  constraints {
    set mode $::env(VIEWS_MODE)

    # every corner in one session, so that each port budget counts from one register at all corners
    define_corners {*}$corners
    foreach corner $corners {
      read_corner_libraries $corner -corner $corner
    }
    read_db $odb
    foreach corner $corners {
      read_spef -corner $corner $out/recife_sme_$corner.spef
    }

    # Write the constraints out as the timer holds them, so that the view needs no helper script.
    set ::clock_tree_built 1
    read_sdc $root/flow/sdc/recife_sme_$mode.sdc
    write_sdc -no_timestamp -digits 4 $out/written_$mode.sdc

    # name the source in a header
    set handle [open $out/written_$mode.sdc]
    set constraints [read $handle]
    close $handle
    set handle [open $out/recife_sme_$mode.sdc w]
    puts $handle "# Recife-SME $mode mode, as the ports are timed on the routed block"
    puts $handle "# Written by flow/scripts/views.tcl (make views) from flow/sdc/recife_sme_$mode.sdc, which"
    puts $handle "# gives the reason for each exception, on [file tail $odb] with sign-off's three corners."
    puts -nonewline $handle $constraints
    close $handle
    file delete $out/written_$mode.sdc
    puts "views: wrote recife_sme_$mode.sdc"
  }

  abstract {
    read_db $odb

    # The netlists leave out the cells that have no signal pin (fill), as sign-off's own export does.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {!$signals} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/recife_sme.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/recife_sme_pg.v
    puts "views: wrote recife_sme.v and recife_sme_pg.v without [join $physical {, }]"

    # Obstruct every occupied layer over the whole block. Metal1 to TopMetal1 carry shapes, so the
    # chip can route over the block on TopMetal2 only.
    write_abstract_lef -bloat_occupied_layers $out/recife_sme.lef
    puts "views: wrote recife_sme.lef"
  }

  default {
    error "views: unknown step $step"
  }
}
