# RESETS
# The resets are asynchronous inputs with no clock. Their delay to the reset synchronizers, or to every
# register when scan mode bypasses those, is bounded. The synchronizers release each reset on their own
# clock, so removal from the port is not timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n sensor_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n sensor_rst_n}]

# SENSOR CROSSINGS
# sensor_clk is asynchronous to core_clk and ctrl_clk. Paths between them are the FIFO's Gray pointers into
# two-flop synchronizers, the FIFO words, which are read only once the synchronized pointer shows them, and
# resets into reset synchronizers. The bound stays below one core_clk period, so that pointer bits arrive
# within one code step of each other and each word settles before the synchronized pointer releases it.
# Hold is not timed across the crossing.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks {core_clk ctrl_clk}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks {core_clk ctrl_clk}]
set_false_path -hold -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks sensor_clk]
