# ORFS reads a copy of this file from its results folder, and then finds the checkout by MCA_ROOT.
if {[info exists ::env(MCA_ROOT)]} {
    set mca_root [file normalize $::env(MCA_ROOT)]
} else {
    set mca_root [file dirname [file dirname [file normalize [info script]]]]
}
if {![file exists $mca_root/constraints/mca_clocks.tcl]} {
    error "no constraints/mca_clocks.tcl under $mca_root: set MCA_ROOT to the checkout"
}

# CLOCKS
set core_period 8.695
set ctrl_period 17.39
set sensor_period 17.39
set core_setup_uncertainty 0.261
set ctrl_setup_uncertainty 0.522
set sensor_setup_uncertainty 0.522
set hold_uncertainty 0.05
source $mca_root/constraints/mca_clocks.tcl

# MODE
# Functional mode: clock gates and reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Scan muxes pass functional data. The flow may leave the enable free (MCA_SCAN_EN_FREE=1) so that
# shift paths get hold repair too.
if {![info exists ::env(MCA_SCAN_EN_FREE)] || !$::env(MCA_SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# GRADE OVERLAY
# Derates and transition limits come from the grade overlay, built from the installed kit at build time,
# so that the SDC, the flow and the hand-off views share one copy of each number.
set overlay $mca_root/build/overlay/grade_timing.tcl
if {![file exists $overlay]} {
    error "$overlay is missing: run scripts/grade_overlay.py --out build/overlay first"
}
source $overlay

# PORTS
set sensor_budget 6.7
set dma_budget 3.8
set axi_budget 8.3
set scan_budget 3.8
source $mca_root/constraints/mca_ports.tcl

# RESETS AND CROSSINGS
source $mca_root/constraints/mca_async.tcl
