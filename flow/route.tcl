source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
load_design $::env(MCA_IN)
source $::env(MCA_ROOT)/build/overlay/grade_routing.tcl
set_routing_layers -signal Metal2-Metal5 -clock [join $::grade_trunk_layers -]
read_flow_sdc
set stem [file rootname $::env(MCA_OUT)]

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access, so they are derated most. With
# 0.65 and 0.5 there, the mouths of the east ring6/ring7 channel and the
# west ring2/ring3 channel overflowed on Metal3 and Metal5. The router's own
# congestion limit stops the stage on any overflow.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_iterations 30 -congestion_report_file $stem.congestion.rpt -verbose

# ANTENNAS
# Diodes go in first, so that the design repair below sees their load.
# Added after it, in an earlier pass, they pushed nets past the slew limit.
# Parasitics are first estimated after them: estimated before them as well,
# design repair stopped on an inconsistent parasitics state (EST-0104).
set diodes [count_diodes]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
puts "ANTENNA grt [expr {[count_diodes] - $diodes}] diodes before design repair"

# REPAIR
# A fifth of each slew and capacitance limit is kept in hand: extraction
# after detailed routing reads longer wires than the global routes.
estimate_parasitics -global_routing
report_timing_summary grt_antennas
repair_design_all
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stem.congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup repair here only sizes and swaps. With buffering allowed, it strung
# dozens of small buffers in series on single nets.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.08 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stem.congestion_repair_timing.rpt

# Nets that the repairs made or lengthened get their diodes too.
set diodes [count_diodes]
repair_antennas sg13g2_antennanp -iterations 2 -ratio_margin 10
check_placement -verbose
global_connect
puts "ANTENNA grt [expr {[count_diodes] - $diodes}] diodes after design repair"
check_antennas -report_file $stem.antenna_grt.rpt

estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt
report_timing_summary grt
write_db ${stem}_grt.odb

# DETAILED ROUTE
tighten_trunk_guides 2.4
set route_args [list -output_drc $stem.drc.rpt -verbose 1]
detailed_route {*}$route_args

# Diodes added after routing need another pass of the router. Their
# legalization moves the cells around them, whose nets are routed again too.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  record_state
  set diodes [count_diodes]
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  puts "ANTENNA route round $round: [expr {[count_diodes] - $diodes}] diodes, [llength [unroute_changed]] nets rerouted"
  detailed_route {*}$route_args
}
check_antennas -report_file $stem.antenna.rpt

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(MCA_OUT)

# REPORTS
extract_corners $stem
report_stage route
report_timing_summary route
