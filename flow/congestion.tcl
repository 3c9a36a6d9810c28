source [file dirname [info script]]/common.tcl
load_design $::env(MCA_IN)

# GLOBAL ROUTE ESTIMATE
# Metal2 and Metal3 carry the pin access, so they are derated most. Ten
# rounds of rip-up keep this to a few minutes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(MCA_OUT).rpt
