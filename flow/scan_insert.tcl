source [file dirname [info script]]/common.tcl
load_design $::env(MCA_IN)
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on a block that has one. The chains are stitched after
# global placement, and only the enable is connected now.
scan_replace

set scan_en [[$block findBTerm scan_en] getNet]
set flops 0
set clock_gates 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  if { [string match sg13g2_*lgcp_* [$master getName]] } {
    incr clock_gates
  } elseif { [$inst findITerm SCD] == "NULL" } {
    lappend plain "[$inst getName] ([$master getName])"
  } else {
    [$inst findITerm SCE] connect $scan_en
    incr flops
  }
}
if { [llength $plain] > 0 } {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

puts "SCAN $flops scan flops on scan_en, $clock_gates clock gates"
report_stage scan
write_db $::env(MCA_OUT)
