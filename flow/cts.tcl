source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
load_design $::env(MCA_IN)
source $::env(MCA_ROOT)/build/overlay/grade_routing.tcl
set_routing_layers -signal Metal2-Metal5 -clock [join $::grade_trunk_layers -]

# BRANCHES
# The SRAM read path binds, so the macros take their clock from an early
# branch of their own, well ahead of the registers. The clock gates share
# it, since their own trees come after them. A gate's weak output drives
# one buffer beside it.
split_clock core_clk
split_clock ctrl_clk
split_clock sensor_clk
buffer_gates core_clk
buffer_gates sensor_clk

# CLOCK TREE
# Liberty limits every pin to a fanout of 8, the clock pins too, so a leaf
# buffer drives at most 8 sinks. The tree builder's own latency balancing
# is left off: it stacks delay buffers on the deepest tree, and the
# branches are balanced below instead.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100 -apply_ndr none -no_insertion_delay

# BALANCE
# ctrl_clk comes from core_clk's divider in the SoC, so its tree matches
# core_clk's mean register arrival.
read_flow_sdc
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
isolate_register_clocks
separate_macro_clocks
balance_clock core_clk
balance_clock sensor_clk
balance_clock ctrl_clk core_clk
split_clock_fanout
isolate_register_clocks
separate_macro_clocks
estimate_parasitics -placement
detailed_placement

# TRUNK RULE
assign_trunk_rule
estimate_parasitics -placement
report_clock_tree cts
report_timing_summary cts_tree

# TIMING REPAIR
# Port delays follow the mean register arrival, which the built tree now
# gives. Routing takes part of both margins back.
read_flow_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_timing_summary cts
write_db $::env(MCA_OUT)
