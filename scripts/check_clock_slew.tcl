set clock_slew_limit 0.45
set register_slew_limit 0.150
set corners {slow typ fast}
set modes {func shift}
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# TIMING SESSION
# Run from tclsh, the script starts one OpenROAD session of its own for each
# mode and corner. Inside OpenROAD it times the mode and corner that the
# variables below name.
if { [info commands read_db] != "" } {
  set corner $::env(CLOCK_SLEW_CORNER)
  set mode $::env(CLOCK_SLEW_MODE)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  array set suffix {slow slow_1p08V typ typ_1p20V fast fast_1p32V}

  read_db $::env(CLOCK_SLEW_DB)
  read_liberty [lindex [glob $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix($corner)_*.lib] 0]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [lsearch $macros [$master getName]] < 0 } {
      lappend macros [$master getName]
    }
  }
  foreach macro $macros {
    set views [glob -nocomplain $kit/sg13g2_sram/lib/${macro}_$suffix($corner)_*.lib]
    if { $views == {} } {
      error "no $corner Liberty for $macro"
    }
    read_liberty [lindex $views 0]
  }

  set ::clock_tree_built 1
  read_sdc $root/constraints/mca_$mode.sdc
  if { $::env(CLOCK_SLEW_SPEF) == "estimate" } {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(CLOCK_SLEW_SPEF)
  }

  # ANNOTATION
  # A driver that the SPEF leaves out would be timed with no wire at all.
  set unannotated {}
  if { $::env(CLOCK_SLEW_SPEF) != "estimate" } {
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    foreach line [split $report "\n"] {
      if { [string match " *" $line] } {
        dict set unannotated [string trim $line] 1
      }
    }
  }

  # CLOCK TREE PINS
  # Every pin and port on a net of the clock network, drivers and loads.
  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }
  set groups {port buffer gate mux other register macro}
  foreach group $groups {
    set count($group) 0
    set worst($group) 0.0
    set over_count($group) 0
  }
  set over {}
  set missing {}
  set register_worst 0.0
  set register_worst_pin -
  set nets [sta::find_all_clk_nets]
  foreach db_net $nets {
    set net [sta::find_net [$db_net getName]]
    if { $net == "NULL" || $net == "" } {
      error "clock net [$db_net getName] is not in the timing network"
    }
    set objects {}
    foreach port [get_ports -quiet -of_objects $net] {
      lappend objects port $port
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      set cell [$master getName]
      if { [$master isBlock] } {
        set group macro
      } elseif { [dict exists $register_clock_pins $name] } {
        set group register
      } elseif { [string match *gcp* $cell] } {
        set group gate
      } elseif { [regexp {_(buf|inv|dlygate)} $cell] } {
        set group buffer
      } elseif { [string match *mux* $cell] } {
        set group mux
      } else {
        set group other
      }
      lappend objects $group $pin
    }
    foreach {group object} $objects {
      if { [dict exists $unannotated [get_full_name $object]] } {
        lappend missing [get_full_name $object]
      }
      set slew [get_property $object slew_max]
      incr count($group)
      set worst($group) [expr {max($worst($group), $slew)}]
      if { $slew > $clock_slew_limit } {
        incr over_count($group)
        lappend over [list $slew [get_full_name $object]]
      }
      if { $group == "register" && $slew > $register_worst } {
        set register_worst $slew
        set register_worst_pin [get_full_name $object]
      }
    }
  }

  if { $count(register) == 0 } {
    error "no register clock pin is on a clock net: the clocks reach no register"
  }
  if { $missing != {} } {
    error "[llength $missing] clock net drivers have no parasitics in the SPEF, such as [lindex $missing 0]"
  }

  # RESULT
  # Rows for the table, read back by the tclsh side.
  puts "NETS [llength $nets]"
  foreach group $groups {
    puts [format "ROW %s %d %.3f %d" $group $count($group) $worst($group) $over_count($group)]
  }
  puts [format "REGISTER %.3f %s" $register_worst $register_worst_pin]
  puts "OVER [llength $over]"
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
    puts [format "WORST %.3f %s" {*}$item]
  }
  exit 0
}

# ARGUMENTS
proc usage { message } {
  puts stderr "check_clock_slew: ERROR: $message"
  puts stderr "usage: tclsh scripts/check_clock_slew.tcl DB slow=SPEF typ=SPEF fast=SPEF | DB -estimate"
  exit 2
}

if { [llength $argv] < 2 } {
  usage "give the database and the parasitics of each corner"
}
set db [file normalize [lindex $argv 0]]
if { ![file isfile $db] } {
  usage "no database $db"
}
if { [lindex $argv 1] == "-estimate" && [llength $argv] == 2 } {
  foreach corner $corners {
    set parasitics($corner) estimate
  }
} else {
  foreach argument [lrange $argv 1 end] {
    if { ![regexp {^(\w+)=(.+)$} $argument -> corner path] || [lsearch $corners $corner] < 0 } {
      usage "'$argument' is not CORNER=SPEF with a corner of $corners"
    }
    set parasitics($corner) [file normalize $path]
  }
  foreach corner $corners {
    if { ![info exists parasitics($corner)] } {
      usage "no parasitics for the $corner corner"
    }
    if { ![file isfile $parasitics($corner)] } {
      usage "no SPEF file $parasitics($corner)"
    }
  }
}
foreach mode $modes {
  if { ![file isfile $root/constraints/mca_$mode.sdc] } {
    usage "no constraints/mca_$mode.sdc under $root"
  }
}
if { ![info exists ::env(MCA_ROOT)] } {
  set ::env(MCA_ROOT) $root
}

# SESSIONS
# Two sessions run at a time, one thread each.
set jobs {}
foreach mode $modes {
  foreach corner $corners {
    lappend jobs [list $mode $corner]
  }
}

proc start { mode corner } {
  set ::env(CLOCK_SLEW_DB) $::db
  set ::env(CLOCK_SLEW_MODE) $mode
  set ::env(CLOCK_SLEW_CORNER) $corner
  set ::env(CLOCK_SLEW_SPEF) $::parasitics($corner)
  return [open |[list openroad -exit -no_init -no_splash -threads 1 $::script 2>@1] r]
}

proc finish { channel } {
  set text [read $channel]
  set status 0
  if { [catch {close $channel} message options] } {
    set status 1
    set code [dict get $options -errorcode]
    if { [lindex $code 0] == "CHILDSTATUS" } {
      set status [lindex $code 2]
    }
  }
  return [list $status $text]
}

set running {}
set results {}
foreach job $jobs {
  lappend running $job [start {*}$job]
  if { [llength $running] == 4 } {
    lassign $running first channel
    set running [lrange $running 2 end]
    dict set results $first [finish $channel]
  }
}
foreach {job channel} $running {
  dict set results $job [finish $channel]
}

# TABLES
array set title {port "clock ports" buffer "buffers, inverters" gate "clock gates" mux "muxes" other "other cells" \
  register "register clock pins" macro "macro pins"}
set failed 0
set broken 0
if { $parasitics(slow) == "estimate" } {
  puts "check_clock_slew: [file tail $db], parasitics estimated from placement, limit $clock_slew_limit ns"
} else {
  puts "check_clock_slew: [file tail $db], parasitics from SPEF, limit $clock_slew_limit ns"
}
foreach job $jobs {
  lassign $job mode corner
  lassign [dict get $results $job] status text
  if { $status != 0 || ![regexp -line {^OVER (\d+)$} $text -> over] } {
    puts "\n$mode $corner: the timing session failed (exit $status)"
    puts [join [lrange [split [string trim $text] "\n"] end-15 end] "\n"]
    set broken 1
    continue
  }
  regexp -line {^NETS (\d+)$} $text -> nets
  puts "\n$mode $corner: $nets clock nets"
  puts [format "  %-22s %6s %9s %6s" group pins "worst ns" over]
  foreach {-> group pins worst over_group} [regexp -all -inline -line {^ROW (\w+) (\d+) (\S+) (\d+)$} $text] {
    if { $pins > 0 } {
      puts [format "  %-22s %6d %9.3f %6d" $title($group) $pins $worst $over_group]
    }
  }
  if { $over > 0 } {
    set failed 1
    puts "  $over pins over $clock_slew_limit ns, the worst:"
    foreach {-> slew pin} [regexp -all -inline -line {^WORST (\S+) (.*)$} $text] {
      puts "    $slew $pin"
    }
  }
  if { $corner == "typ" && [regexp -line {^REGISTER (\S+) (.*)$} $text -> slew pin] } {
    set verdict [expr {$slew > $register_slew_limit ? "over" : "within"}]
    puts [format "  register clock pins at typical: %.0f ps at %s, %s the %.0f ps that sign-off allows" \
      [expr {1000 * $slew}] $pin $verdict [expr {1000 * $register_slew_limit}]]
  }
}

if { $broken } {
  puts "\ncheck_clock_slew: ERROR"
  exit 2
}
puts "\ncheck_clock_slew: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
