# CORE AND CONTROL
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ctrl_clk is divided from core_clk in the SoC, rising on every other core_clk edge. A generated clock on an
# input port has no path to its master, so it is a clock of its own at twice the period, edges at zero.
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

# SENSOR
create_clock -name sensor_clk -period $sensor_period [get_ports sensor_clk]

# UNCERTAINTY
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $ctrl_setup_uncertainty [get_clocks ctrl_clk]
set_clock_uncertainty -setup $sensor_setup_uncertainty [get_clocks sensor_clk]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# CORE TO CONTROL SKEW WINDOW
# The SoC's divider delays ctrl_clk by 0.25 ns (fast) to 0.5 ns (slow), so we allow ctrl_clk from 0.3 ns before
# to 0.6 ns after core_clk, in every mode. An inter-clock uncertainty replaces the capture clock's own, so each
# value below adds the worst end of the window to it. A source latency on ctrl_clk would add the whole 0.9 ns
# spread to every AXI port path as well.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup [expr {$ctrl_setup_uncertainty + 0.3}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold [expr {$hold_uncertainty + 0.6}]
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup [expr {$core_setup_uncertainty + 0.6}]
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold [expr {$hold_uncertainty + 0.3}]

# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
