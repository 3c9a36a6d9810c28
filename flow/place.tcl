source [file dirname [info script]]/common.tcl
load_design $::env(MCA_IN)

# PIN-ROW CELLS
# Every SRAM output gets its first cell in the row beside its pin, in the
# channel: the ring's capture flop, which the output drives alone, or a
# buffer where the output drives logic, as the tile's read data does.
# Every SRAM input that logic drives gets its last cell there too: a buffer
# that drives that pin alone. The cells are fixed here, ahead of the logic
# that they feed or that feeds them, and released after global placement,
# so that sizing and legalization can move them as little as they need. A
# cell goes into the first of the six rows outward from the pin edge that
# has room for it within one cell width of the pin.
set pin_row_fixed {}
proc pin_row_cells { } {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.48]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set input_master [[ord::get_db] findMaster sg13g2_buf_2]
  set flops 0
  set buffers 0
  set input_buffers 0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    set cells {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
        # An input that logic drives gets a buffer of its own, which drives
        # the pin alone: the SRAM's input slew limit is tighter than the
        # cells', and a net shared by several macros or reaching across the
        # core would otherwise end at the pin on a long wire. Pins tied to a
        # constant keep their tie cell.
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [[$other getInst] getMaster]
          }
        }
        if { $driver == "" || [string match sg13g2_tie* [$driver getName]] } {
          continue
        }
        incr input_buffers
        set branch [odb::dbNet_create $block [$net getName]_pin_row_in$input_buffers]
        set cell [odb::dbInst_create $block $input_master [$net getName]_pin_row_in${input_buffers}_buffer]
        $iterm disconnect
        $iterm connect $branch
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $branch
        lappend cells [list $x $cell]
        continue
      }
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
      if { [llength $loads] == 0 } {
        continue
      }
      set load [lindex $loads 0]
      if { [llength $loads] == 1 && [[$load getMTerm] getName] == "D" && [[$load getInst] findITerm CLK] != "NULL" } {
        set cell [$load getInst]
        incr flops
      } else {
        set branch [odb::dbNet_create $block [$net getName]_pin_row]
        set cell [odb::dbInst_create $block $buffer_master [$net getName]_pin_row_buffer]
        $iterm disconnect
        $iterm connect $branch
        [$cell findITerm A] connect $branch
        [$cell findITerm X] connect $net
        incr buffers
      }
      lappend cells [list $x $cell]
    }
    if { [llength $cells] == 0 } {
      continue
    }
    # The signal pins lie on one edge: the one nearer to the last of them.
    set north [expr {[$box yMax] - [$pin yMax] < [$pin yMin] - [$box yMin]}]
    set rows {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if { [$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax] } {
        continue
      }
      if { $north && [$rbox yMin] >= [$box yMax] } {
        lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row]
      } elseif { !$north && [$rbox yMax] <= [$box yMin] } {
        lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row]
      }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 5]
    if { [llength $rows] == 0 } {
      error "no row beside the pins of [$macro getName]"
    }
    set cursors {}
    foreach row $rows {
      lappend cursors [[[lindex $row 1] getBBox] xMin]
    }
    foreach entry [lsort -integer -index 0 $cells] {
      lassign $entry x cell
      set width [[$cell getMaster] getWidth]
      set placed 0
      for { set index 0 } { $index < [llength $rows] && !$placed } { incr index } {
        set row [lindex [lindex $rows $index] 1]
        set rbox [$row getBBox]
        set left [expr {[$rbox xMin] + (($x - $width / 2 - [$rbox xMin]) / $site) * $site}]
        set left [expr {max($left, [lindex $cursors $index])}]
        if { $left + $width > [$rbox xMax] || $left - ($x - $width / 2) > $width } {
          continue
        }
        $cell setOrient [$row getOrient]
        $cell setLocation $left [$rbox yMin]
        $cell setPlacementStatus FIRM
        lappend ::pin_row_fixed $cell
        lset cursors $index [expr {$left + $width}]
        set placed 1
      }
      if { !$placed } {
        error "no room beside pin row of [$macro getName] for [$cell getName]"
      }
    }
  }
  puts "PINROW $flops capture flops and $buffers buffers placed beside SRAM outputs, $input_buffers buffers beside SRAM inputs"
}
pin_row_cells

# GLOBAL PLACEMENT
# The logic takes about a third of the free core. A moderate target density
# keeps it compact around the channel mouths.
global_placement -density 0.55 -timing_driven
foreach cell $pin_row_fixed {
  $cell setPlacementStatus PLACED
}

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# The fanout limit of 8 leaves deep trees of small buffers on wide nets such
# as scan_en, so setup is repaired here ahead of the clock tree. The margin
# covers what legalization takes back.
# Every input and output port gets a buffer of its own beside the pin, so
# that a port never drives a long wire into the core: the port's driving
# cell is a small buffer. Design repair keeps a fifth of each slew and
# capacitance limit in hand for the wires that routing adds.
# The functional constraints hold scan_mode by case analysis, which hides its
# net from repair. Its buffer tree to the clock gates' test enables is built
# here with the case lifted, and every later design repair lifts it too.
buffer_ports -inputs -outputs
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
# Setup is worst at the slow corner, so the slack over all corners is its.
estimate_parasitics -placement
report_stage place
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3

write_db $::env(MCA_OUT)
