source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
load_design $::env(MCA_IN)
source $::env(MCA_ROOT)/build/overlay/grade_routing.tcl
set_routing_layers -signal Metal2-Metal5 -clock [join $::grade_trunk_layers -]
read_flow_sdc
set stem [file rootname $::env(MCA_OUT)]
set block [ord::get_db_block]

# PARASITICS
# The routing stage's extraction is read back. Extraction in this session
# would leave the router's patches as wires that it cannot read again.
set routed [file rootname $::env(MCA_IN)]
read_spef -corner slow ${routed}_slow.spef
read_spef -corner fast ${routed}_fast.spef
report_timing_summary eco_before

# STATE BEFORE REPAIR
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  return [lsort $names]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set pins([$net getName]) [net_pins $net]
  }
}

# REPAIR
global_route -start_incremental
remove_rebuffer_chains
repair_design
repair_timing -setup -setup_margin 0.02 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.1 -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net whose pins changed or moved loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins($name)] || $pins($name) != [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { ![info exists before($inst_name)] || $before($inst_name) != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      set changed 1
    }
  }
  if { $changed && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO $touched nets rerouted"
global_route -end_incremental -congestion_report_file $stem.congestion.rpt

set route_args [list -output_drc $stem.drc.rpt -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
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
