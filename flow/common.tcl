set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ring_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tile_master RM_IHPSG13_2P_256x32_c2_bm_bist

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram [list $ring_master $tile_master] {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

proc load_design { odb } {
  read_db $odb
  read_sdc $::env(MCA_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc report_stage { stage { skip "" } } {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { $skip != "" && [string match $skip [$master getName]] } {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } elseif { ![$master isFiller] } {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set core [$block getCoreArea]
  set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if { $dx > 0 && $dy > 0 } {
      set free_area [expr {$free_area - [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
    }
  }

  set utilization -
  if { $free_area > 0 } {
    set utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
  }
  puts [format "STAGE %s cells %d cell_area_um2 %.0f macro_area_um2 %.0f utilization_pct %s" \
    $stage $cells $cell_area $macro_area $utilization]
}
