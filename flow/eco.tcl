source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/hold.tcl
load_design $::env(MCA_IN)
source $::env(MCA_ROOT)/build/overlay/grade_routing.tcl
set_routing_layers -signal Metal2-Metal5 -clock [join $::grade_trunk_layers -]
read_flow_sdc
set stem [file rootname $::env(MCA_OUT)]
set block [ord::get_db_block]

# PASSES
# A round is several sessions (flow/backend.mk): the repair pass changes
# cells and finds the nets to route, the route pass routes only those with
# every other net held, the trunk stage's repair passes clear what they
# violate against held neighbours, the antenna pass adds diodes and routes
# their nets the same way, and the extract pass gives the round's figures.
# The router keeps its nets from one session to the next within one, so
# each of these is a session of its own.
set pass $::env(MCA_ECO_PASS)

# Nets to route after a change: those whose pins or cells changed since
# record_state, whose wires unroute_changed destroys, and new nets.
proc nets_to_route { } {
  set changed [unroute_changed]
  set nets {}
  foreach name $changed {
    lappend nets [[ord::get_db_block] findNet $name]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
         && [lsearch -exact $changed [$net getName]] < 0 } {
      lappend nets $net
    }
  }
  return $nets
}

# Global routing is run in full: the held nets lost their guides in the
# last round, and an incremental global route from that state gave the
# changed nets none (DRT-0626). Pin access is computed here, with every net
# a normal one: the route pass holds the other nets, and the router then
# finds no access for the pins of held nets and stops on them when it
# writes back (DRT-0300).
proc finish_targets { nets } {
  global stem
  global_route -allow_congestion -congestion_report_file $stem.congestion.rpt
  pin_access
  set file [open $stem.targets w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
  global_connect
  write_db $::env(MCA_OUT)
}

if { $pass == "route" } {
  set file [open [file rootname $::env(MCA_IN)].targets]
  set names [string trim [read $file]]
  close $file
  set file [open $stem.targets w]
  puts $file $names
  close $file
  set nets {}
  foreach name [split $names \n] {
    if { $name != "" } {
      lappend nets [$block findNet $name]
    }
  }
  set trunks {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] == $::grade_trunk_rule } {
      lappend trunks $net
    }
  }
  if { [llength $nets] > 0 } {
    set held {}
    hold_nets $nets
    cut_guides $trunks 2.4
    # Violations against held neighbours stay to the last iteration; the
    # repair passes route those neighbours again.
    detailed_route -output_drc $stem.drc.rpt -droute_end_iter 8 -no_pin_access -verbose 1
    release_nets
  } else {
    close [open $stem.drc.rpt w]
  }
  set unrouted 0
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  puts "ECO route pass: [llength $nets] nets routed, [llength [violations $stem.drc.rpt]] violations, $unrouted unrouted"
  write_db $::env(MCA_OUT)
  exit 0
}

if { $pass == "antenna" } {
  set violations [check_antennas]
  if { $violations == 0 } {
    puts "ANTENNA eco: 0 nets in violation"
    close [open $stem.targets w]
    write_db $::env(MCA_OUT)
    exit 0
  }
  record_state
  global_route -start_incremental
  set diodes [count_diodes]
  repair_antennas sg13g2_antennanp -iterations 1
  global_route -end_incremental
  set nets [nets_to_route]
  puts "ANTENNA eco: $violations nets in violation, [expr {[count_diodes] - $diodes}] diodes, [llength $nets] nets to route"
  finish_targets $nets
  exit 0
}

# The trunk stage ends with this pass too, and names its figures with
# MCA_REPORT_STAGE.
if { $pass == "extract" } {
  set label eco
  if { [info exists ::env(MCA_REPORT_STAGE)] } {
    set label $::env(MCA_REPORT_STAGE)
  }
  check_antennas -report_file $stem.antenna.rpt
  check_placement -verbose
  write_db $::env(MCA_OUT)
  extract_corners $stem
  report_stage $label
  report_timing_summary $label
  exit 0
}

# PARASITICS
# The extraction of the round before is read back. Extraction in this
# session would leave the router's patches as wires that it cannot read
# again.
set routed [file rootname $::env(MCA_IN)]
read_spef -corner slow ${routed}_slow.spef
read_spef -corner fast ${routed}_fast.spef
report_timing_summary eco_before

# REGISTER CLOCK PINS
# Sign-off limits the transition at register clock pins to 150 ps at the
# typical corner, which the flow does not load. Transitions are longest at
# the slow corner, so a register clock pin over 150 ps there gets a buffer
# of its own beside it below, which takes it off its long leaf net. Macro
# clock pins have their own limit.
proc slow_clock_pins { limit } {
  set iterms {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    if { [get_property $pin slew_max] > $limit } {
      lappend iterms $iterm
    }
  }
  return $iterms
}
set clock_pins [slow_clock_pins 0.150]
puts "ECO [llength $clock_pins] register clock pins over 0.150 ns at the slow corner"

# CONVERGENCE
# A round that finds nothing to repair ends the loop and leaves the
# database as it is.
set clean [expr {[llength $clock_pins] == 0}]
foreach corner {slow fast} {
  if { [sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0 } {
    set clean 0
  }
}
set file [open ${stem}_eco_before.drv]
if { [regexp {VIOLATED} [read $file]] } {
  set clean 0
}
close $file
if { [check_antennas] > 0 } {
  set clean 0
}
if { $clean } {
  puts "ECO converged: nothing to repair"
  exit 0
}

# REPAIR
# Design repair reads the extraction for the nets that exist, and an
# estimate for those that it creates: on the SPEF alone a new net has no
# parasitics, and a 700 um net got the smallest buffer. The estimate is the
# placement's, since a routed round's diodes are missing from the global
# routes, and the estimate from those stopped with RSZ-0074.
record_state
set count 0
foreach iterm $clock_pins {
  insert_clock_buffer $iterm [[$iterm getInst] getName]_clock_pin_buffer_[incr count]
}
if { $count > 0 } {
  assign_trunk_rule
}
estimate_parasitics -placement
read_spef -corner slow ${routed}_slow.spef
read_spef -corner fast ${routed}_fast.spef
repair_design_all

# Timing repair works only on the endpoints that miss, by sizing and
# swapping, with a margin for the routing that follows. Hold repair keeps a smaller
# margin, since each hold buffer lengthens a setup path.
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists cell_state($name)] && [lindex $cell_state($name) 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets [nets_to_route]
puts "ECO [llength $nets] nets to route"
finish_targets $nets
