source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
load_design $::env(MCA_IN)
set stem [file rootname $::env(MCA_OUT)]

# FILL
# Plain fill only: the decap cells break Metal1 spacing (M1.b) beside
# routed pins.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DATABASE AND VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
report_stage finish
write_db $::env(MCA_OUT)
write_def $stem.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stem.v

# REPORTS
read_flow_sdc
extract_corners $stem
report_timing_summary finish
