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
# The tester shifts at 25 MHz on all three clock ports.
set core_period 40.0
set ctrl_period 40.0
set sensor_period 40.0
set core_setup_uncertainty 1.2
set ctrl_setup_uncertainty 1.2
set sensor_setup_uncertainty 1.2
set hold_uncertainty 0.05
source $mca_root/constraints/mca_clocks.tcl

# MODE
# Scan shift: clock gates open and reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its chain neighbour.
set_case_analysis 1 [get_ports scan_en]

# GRADE OVERLAY
# Derates and transition limits come from the grade overlay, built from the installed kit at build time,
# so that the SDC, the flow and the hand-off views share one copy of each number.
set overlay $mca_root/build/overlay/grade_timing.tcl
if {![file exists $overlay]} {
    error "$overlay is missing: run scripts/grade_overlay.py --out build/overlay first"
}
source $overlay

# PORTS
set sensor_budget 16.0
set dma_budget 16.0
set axi_budget 16.0
set scan_budget 16.0
source $mca_root/constraints/mca_ports.tcl

# RESETS AND CROSSINGS
source $mca_root/constraints/mca_async.tcl
