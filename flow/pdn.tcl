source [file dirname [info script]]/common.tcl
load_design $::env(MCA_IN)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. The Metal1 rails reach them
# through via stacks at every crossing. The Metal5 straps run along the middle
# of a row, clear of the rails, so that no strap of one net caps a rail of the
# other and cuts off its stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supplies run north-south on Metal4 (VDD! near the pins,
# VDDARRAY! over the array, VSS! throughout). Metal5 straps at a pitch below
# the 39 um of the VDD! band cross every one of them.
define_pdn_grid -name sram -macro -cells [list $ring_master $tile_master] -voltage_domains CORE \
  -halo {2.88 3.78} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.24 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

report_stage pdn
write_db $::env(MCA_OUT)
