source [file dirname [info script]]/common.tcl
load_design $::env(MCA_IN)
set block [ord::get_db_block]

# AREA
# The synthesized cell area leaves out ABC's buffers, which are removed below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![string match sg13g2_buf_* [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}

# NETLIST CLEAN-UP
# One tie cell per load, split before the ABC buffers go, since a tie can
# drive buffers that drive outputs.
repair_tie_fanout -separation 2 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# DIE AND CORE
# The outline was frozen with the RTL (specification, section RTL freeze),
# where its derivation from the synthesized area is kept: the 3:2 die at 52%
# starting utilization, the core on whole sites and rows with the margins
# all round. A later netlist keeps it; the utilization check reports what
# the netlist now fills.
set keepout 250.0
set site_width 0.48
set row_height 3.78
set die_width 2512.80
set die_height 1678.32
set margin_x 20.16
set margin_y 22.68
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set keepout_in_core [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# The cells sit on a 0.48 x 0.42 grid, so signal tracks follow it on every
# routing layer. The platform's own tracks miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
# TopMetal2 belongs to the SoC, and TopMetal1 carries the grid only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# KEEP-OUT
# The SoC's thermal sensor and process monitor sit in the south-east corner.
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
set keepout_dbu [lmap value $keepout_box {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# MACROS
# Every macro has its pins on its south edge, so a facing pair is MX below
# and R0 above, with the pin-row flops in the channel between.
proc macro_index { inst word } {
  regexp "${word}\\D*(\\d+)" [$inst getName] -> index
  return $index
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == $ring_master } {
    set ring([macro_index $inst ring]) $inst
  } elseif { $master == $tile_master } {
    set tile([macro_index $inst tile]) $inst
  }
}
if { [lsort [array names ring]] != {0 1 2 3 4 5 6 7} || [lsort [array names tile]] != {0 1} } {
  error "expected ring macros 0 to 7 and tile macros 0 and 1, found [array names ring] and [array names tile]"
}

proc place_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

set ring_width [ord::dbu_to_microns [[$ring(0) getMaster] getWidth]]
set ring_height [ord::dbu_to_microns [[$ring(0) getMaster] getHeight]]
set tile_height [ord::dbu_to_microns [[$tile(0) getMaster] getHeight]]
set channel [expr {27 * $row_height}]
set ring_pair [expr {2 * $ring_height + $channel}]
set tile_pair [expr {2 * $tile_height + $channel}]

# West column from the south edge up: ring0 and ring1, ring2 and ring3, then
# tile0 and tile1. The pairs stand back to back, two rows apart, so that the
# halos leave no row between them. Logic there could reach its neighbours
# only across a macro, which has no vertical tracks below Metal5. The height
# left over stays above the tiles for the DMA interface and its ports.
set gap [expr {2 * $row_height}]
set west_top [expr {$core_ly + 2 * $ring_pair + $tile_pair + 2 * $gap}]
if { $core_uy - $west_top < $channel / 2 } {
  error [format "west column does not fit: %.1f um above the tiles" [expr {$core_uy - $west_top}]]
}

set x $core_lx
set y $core_ly
foreach {lower upper} {0 1 2 3} {
  place_at $ring($lower) $x $y MX
  place_at $ring($upper) $x [expr {$y + $ring_height + $channel}] R0
  set y [expr {$y + $ring_pair + $gap}]
}
place_at $tile(0) $x $y MX
place_at $tile(1) $x [expr {$y + $tile_height + $channel}] R0

# East column: ring4 to ring7 likewise, flush with the east edge, from the
# first row clear of the keep-out's halo.
set x [expr {$core_ux - $ring_width}]
set y [expr {ceil(($keepout - $core_ly) / $row_height + 1) * $row_height + $core_ly}]
foreach {lower upper} {4 5 6 7} {
  place_at $ring($lower) $x $y MX
  place_at $ring($upper) $x [expr {$y + $ring_height + $channel}] R0
  set y [expr {$y + $ring_pair + $gap}]
}
if { $y - $gap > $core_uy } {
  error "east column does not fit"
}

# CHANNELS
# The pin-row flops sit in a band along each macro's pin edge. The middle of
# each channel gets a soft blockage, so that the placer keeps other logic out
# and the buses run along it to the mouth. Logic in a channel that talks to
# the next channel up would have to route over a macro.
set band [expr {6 * $row_height}]
foreach {lower upper} [list $ring(0) $ring(1) $ring(2) $ring(3) $ring(4) $ring(5) $ring(6) $ring(7) $tile(0) $tile(1)] {
  set south [$lower getBBox]
  set north [$upper getBBox]
  set blockage [odb::dbBlockage_create $block [$south xMin] [expr {[$south yMax] + [ord::microns_to_dbu $band]}] \
    [$south xMax] [expr {[$north yMin] - [ord::microns_to_dbu $band]}]]
  $blockage setSoft
}

# ROWS
# No rows under the macros and their halo. cut_rows ignores the keep-out's
# blockage, so rows that reach into it are shortened.
cut_rows -halo_width_x 2.88 -halo_width_y $row_height

set keepout_west [ord::microns_to_dbu [expr {$die_width - $keepout - 2.88}]]
set keepout_north [ord::microns_to_dbu [expr {$keepout + $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_north || [$box xMax] <= $keepout_west } {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_west - [$box xMin]) / [$site getWidth]}]
  if { $sites > 0 } {
    odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
  }
  odb::dbRow_destroy $row
}

# PINS
# Sensor ports face the upper channel of the west column, all of them, so
# that the front end is not split across a macro. The DMA ports lie over the
# tiles' east half and the channel mouth, control over the east column, and
# clocks, resets and scan in between. Each group is spread evenly in bus
# order on the signal track grid.
proc ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

proc spread_pins { names edge from to } {
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if { $edge == "north" } {
      set x [expr {round($position / 0.48) * 0.48}]
      place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$::die_height - 0.36}]] -pin_size {0.2 0.72}
    } else {
      set y [expr {round($position / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list 0.36 $y] -pin_size {0.72 0.2}
    }
    set position [expr {$position + $step}]
  }
}

set sensor_channel [ord::dbu_to_microns [[$ring(2) getBBox] yMax]]
spread_pins [ports {sensor_clk sensor_rst_n sensor_valid sensor_line_start sensor_slice_start sensor_bin* sensor_pixel0* sensor_pixel1*}] \
  west [expr {$sensor_channel + 10}] [expr {$sensor_channel + $channel - 10}]

set tile_east [ord::dbu_to_microns [[$tile(0) getBBox] xMax]]
set east_column [ord::dbu_to_microns [[$ring(4) getBBox] xMin]]
set dma_west [expr {$core_lx + ($tile_east - $core_lx) / 2}]
set dma_east [expr {$tile_east + $channel}]
spread_pins [ports {dma_rd_valid dma_rd_ready dma_rd_first dma_rd_data* dma_wr_valid dma_wr_ready dma_wr_last dma_wr_data* dma_cmd*}] \
  north $dma_west $dma_east
spread_pins [ports {core_clk core_rst_n scan_en scan_mode scan_in* scan_out*}] \
  north [expr {$dma_east + 20}] [expr {$east_column - 20}]
spread_pins [ports {ctrl_clk ctrl_rst_n axi_aw* axi_w* axi_b* axi_ar* axi_r* irq}] \
  north $east_column [expr {$core_ux - 10}]

if { [llength [get_ports *]] != [llength [concat [ports {sensor_* dma_* core_* scan_* ctrl_* axi_* irq}]]] } {
  error "a port is not in any pin group"
}

puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um, channel %.2f um, %.2f um above the tiles" \
  $die_width $die_height $core_width $core_height $channel [expr {$core_uy - $west_top}]]
puts [format "FLOORPLAN starting utilization %.2f%% (synthesized cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}] $cell_area $macro_area]
report_stage floorplan
write_db $::env(MCA_OUT)
