set view $::env(MCA_VIEW)
set stem [file rootname $::env(MCA_IN)]
set out $::env(MCA_OUT)

# LIBERTY TEXT
# The first and last index of the group pin("NAME") { ... } in a Liberty
# text that write_timing_model wrote.
proc liberty_pin_block { text name } {
  set start [string first "pin(\"$name\") \{" $text]
  if { $start < 0 } {
    error "no pin $name in the timing model"
  }
  set depth 0
  set length [string length $text]
  for { set index [string first "\{" $text $start] } { $index < $length } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [list $start $index]
        }
      }
    }
  }
  error "pin $name has no closing brace in the timing model"
}

# MODE
# The views are of the functional mode, which holds scan_en at 0 whatever
# the flow leaves it at.
set ::env(MCA_SCAN_EN_FREE) 0
set ::clock_tree_built 1

# LIBRARIES
# A Liberty view is timed with its own corner alone: with both corners
# defined, write_timing_model gives the fast view the slow corner's delays.
if { $view in {liberty liberty_min} } {
  set corner $::env(MCA_CORNER)
  array set stdcell_suffix {slow 1p08V_125C fast 1p32V_m40C}
  array set sram_suffix {slow 1p08V_125C fast 1p32V_m55C}
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_$stdcell_suffix($corner).lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_${corner}_$sram_suffix($corner).lib
  }
} elseif { $view == "sdc" } {
  source [file dirname [info script]]/common.tcl
}
read_db $::env(MCA_IN)

switch $view {
  lef {
    # ABSTRACT
    # Every layer with a wire or a stripe is obstructed over the whole die.
    # The signal pins lie on the die edge, where the router reaches them
    # through the obstruction.
    write_abstract_lef -bloat_occupied_layers $out
    set die [[ord::get_db_block] getDieArea]

    # KEEP-OUT
    # The bloated obstructions cover the whole die, the keep-out corner too,
    # where the SoC places its sensor and monitor. Each is split around the
    # corner's hard blockage.
    set keepout ""
    foreach blockage [[ord::get_db_block] getBlockages] {
      if { ![$blockage isSoft] } {
        set keepout [$blockage getBBox]
      }
    }
    if { $keepout == "" } {
      error "no keep-out blockage in the database"
    }
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set west [ord::dbu_to_microns [$keepout xMin]]
    set north [ord::dbu_to_microns [$keepout yMax]]
    set file [open $out]
    set text [read $file]
    close $file
    set full [format "RECT  0 0 %g %g ;" $width $height]
    set count [regsub -all -- [string map {. \\.} $full] $text \
      [format "RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" $west $height $west $north $width $height] text]
    if { $count == 0 } {
      error "no whole-die obstruction in the abstract to split"
    }
    set file [open $out w]
    puts -nonewline $file $text
    close $file
    puts [format "VIEW lef %d obstructions split around the keep-out (%.2f, 0) to (%.2f, %.2f) um" $count $west $width $north]
    puts [format "VIEW lef die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  }

  netlist {
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out
  }

  pins {
    # PIN ORDER
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach bterm [$block getBTerms] {
      if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if { [$box yMax] == [$die yMax] } {
        set edge north
        set position $x
      } elseif { [$box yMin] == [$die yMin] } {
        set edge south
        set position $x
      } elseif { [$box xMax] == [$die xMax] } {
        set edge east
        set position $y
      } elseif { [$box xMin] == [$die xMin] } {
        set edge west
        set position $y
      } else {
        error "pin [$bterm getName] is not on the die edge"
      }
      lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
    set file [open $out w]
    puts $file "name,direction,edge,layer,x_um,y_um"
    foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
      lassign $row edge position name direction layer x y
      puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
    }
    close $file
    puts "VIEW pins [llength $rows]"
  }

  sdc {
    # CONSTRAINTS
    # The port delays refer to the register nearest each clock's mean
    # arrival, which is found on the extracted wires at both corners.
    read_spef -corner slow ${stem}_slow.spef
    read_spef -corner fast ${stem}_fast.spef
    read_sdc $::env(MCA_SDC)
    write_sdc -no_timestamp $out
  }

  liberty -
  liberty_min {
    read_spef ${stem}_$corner.spef

    # DRIVE AND LOAD
    # The SDC's set_driving_cell and set_load are dropped for every port, the
    # clock ports included. A driver on a clock port would add its delay to
    # every clock-to-output and clock-tree arc and take it from every setup
    # arc, about 0.2 ns at the slow corner; on a data port it would count the
    # SoC's own driver twice. The SoC times its drivers and loads against the
    # model's pin capacitances and output tables.
    proc set_driving_cell { args } {}
    proc set_load { args } {}

    # DERATES
    # write_timing_model sets the SDC's derates aside, so they are folded
    # into the delays instead: every cell and net arc is annotated with its
    # early and late delay times the SDC's factor, and the derates are then
    # removed. Timing checks keep their library values, as the SDC does not
    # derate them. The factors are caught as the SDC sets them.
    rename sta::set_timing_derate_cmd sta::set_timing_derate_sdc
    proc sta::set_timing_derate_cmd { type path rf min_max factor } {
      if { $rf != "rise_fall" } {
        error "derates that differ between rise and fall are not folded into the Liberty view"
      }
      dict set ::derates $type $min_max $path $factor
      sta::set_timing_derate_sdc $type $path $rf $min_max $factor
    }
    set derates {}
    read_sdc $::env(MCA_SDC)

    foreach type {cell_delay net_delay} {
      foreach min_max {min max} {
        set factors [dict create clk 1.0 data 1.0]
        if { [dict exists $derates $type $min_max] } {
          set factors [dict merge $factors [dict get $derates $type $min_max]]
        }
        if { [dict get $factors clk] != [dict get $factors data] } {
          error "clock and data $type derates differ, which the Liberty view cannot hold"
        }
        set factor($type,$min_max) [dict get $factors data]
      }
    }

    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    set scene [sta::cmd_scene]
    set vertices [sta::vertex_iterator]
    while { [$vertices has_next] } {
      set edges [[$vertices next] out_edge_iterator]
      while { [$edges has_next] } {
        set edge [$edges next]
        set role [$edge role]
        if { [sta::timing_role_is_check $role] } {
          continue
        }
        set type [expr {$role == "wire" ? "net_delay" : "cell_delay"}]
        foreach arc [$edge timing_arcs] {
          foreach min_max {min max} {
            set delay [$edge arc_delay $arc $scene $min_max]
            sta::set_arc_delay $edge $arc $scene $min_max [expr {$delay * $factor($type,$min_max)}]
          }
        }
      }
      $edges finish
    }
    $vertices finish
    unset_timing_derate

    puts [format "VIEW liberty %s setup_wns %.3f hold_wns %.3f derated, %.3f %.3f annotated" $corner \
      $setup_wns $hold_wns [sta::worst_slack -max] [sta::worst_slack -min]]
    if { abs([sta::worst_slack -max] - $setup_wns) > 1e-3 || abs([sta::worst_slack -min] - $hold_wns) > 1e-3 } {
      error "the annotated delays do not reproduce the derated timing"
    }

    if { $view == "liberty" } {
      write_timing_model -library_name mca_$corner -cell_name mca $out
    } else {
      # MIN LIBRARY
      # write_timing_model gives each output one clock-to-output table, from
      # the late paths. The min library, which a timer reads for early paths
      # (read_liberty -min, set_min_library), takes its outputs from a second
      # model in which every arc's late delay is its derated early delay, and
      # everything else from the first: the setup and hold arcs and the clock
      # tree's latencies are correct there. Where an output has several
      # paths, the table is the longest of them at early delays, which
      # check_views compares with the database's early arrival.
      write_timing_model -library_name mca_${corner}_min -cell_name mca $out.late
      set vertices [sta::vertex_iterator]
      while { [$vertices has_next] } {
        set edges [[$vertices next] out_edge_iterator]
        while { [$edges has_next] } {
          set edge [$edges next]
          if { [sta::timing_role_is_check [$edge role]] } {
            continue
          }
          foreach arc [$edge timing_arcs] {
            sta::set_arc_delay $edge $arc $scene max [$edge arc_delay $arc $scene min]
          }
        }
        $edges finish
      }
      $vertices finish
      write_timing_model -library_name mca_${corner}_min -cell_name mca $out.early
      set file [open $out.late]
      set text [read $file]
      close $file
      set file [open $out.early]
      set early [read $file]
      close $file
      file delete $out.late $out.early
      set replaced 0
      foreach bterm [[ord::get_db_block] getBTerms] {
        if { [$bterm getIoType] != "OUTPUT" } {
          continue
        }
        set name [$bterm getName]
        set late_range [liberty_pin_block $text $name]
        set early_range [liberty_pin_block $early $name]
        set text [string replace $text {*}$late_range [string range $early {*}$early_range]]
        incr replaced
      }
      puts "VIEW liberty_min $corner $replaced outputs with early clock-to-output tables"
      set file [open $out w]
      puts -nonewline $file $text
      close $file
    }

    # SUPPLY PINS
    # write_timing_model lists VDD and VSS as signal inputs. They are
    # rewritten as supply pins at the library's voltage.
    set file [open $out]
    set text [read $file]
    close $file
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    set voltage_maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      switch [[$bterm getNet] getSigType] {
        POWER {
          set pg_type primary_power
          set level $voltage
        }
        GROUND {
          set pg_type primary_ground
          set level 0.0
        }
        default {
          continue
        }
      }
      append voltage_maps "  voltage_map ($name, $level);\n"
      set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
      set pattern [string cat {pin\("} $name {"\)\s*\{[^\}]*\}}]
      if { ![regsub $pattern $text $pg_pin text] } {
        error "no pin $name in the timing model"
      }
    }
    regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltage_maps" text
    set file [open $out w]
    puts -nonewline $file $text
    close $file
  }

  default {
    error "unknown view $view"
  }
}
