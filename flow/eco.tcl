source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
load_design $::env(MCA_IN)
source $::env(MCA_ROOT)/build/overlay/grade_routing.tcl
set_routing_layers -signal Metal2-Metal5 -clock [join $::grade_trunk_layers -]
read_flow_sdc
set stem [file rootname $::env(MCA_OUT)]
set block [ord::get_db_block]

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
global_route -start_incremental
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
# swapping, with a margin for the reroute below. Hold repair keeps a smaller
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
puts "ECO [llength [unroute_changed]] nets changed"

# REROUTE
# Routed again incrementally, the router read the trunk-rule clock nets back
# from the database, ripped up some of them and left 104 open, whatever the
# repair had changed. Every net is therefore routed again from its global
# route, and the loop repeats until the extraction shows nothing to repair.
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $stem.congestion.rpt

# Every net is routed from its guides, so the trunks' guides below Metal4
# are cut again, the new trunks' among them.
tighten_trunk_guides 2.4
set route_args [list -output_drc $stem.drc.rpt -verbose 1]
detailed_route {*}$route_args
# Diode insertion legalizes the cells around each diode, and the nets of
# cells it moved must be routed again, or their old wires miss the pins.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  record_state
  set diodes [count_diodes]
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  puts "ANTENNA eco round $round: [expr {[count_diodes] - $diodes}] diodes, [llength [unroute_changed]] nets rerouted"
  detailed_route {*}$route_args
}
check_antennas -report_file $stem.antenna.rpt
global_connect
check_placement -verbose
write_db $::env(MCA_OUT)

# REPORTS
extract_corners $stem
report_stage eco
report_timing_summary eco
