# THREADS
# The back-end stages run on 8 threads, pinned, since routing is most of
# the run and its result depends on the thread count.
set_thread_count 8

# CLOCK NETWORK
# Walks each clock from its port through buffers, inverters and clock gates.
# A trunk net drives further clock stages, whatever else it drives; a leaf
# net is a last stage, which drives registers or macros only. Sinks are
# sorted into registers behind a clock gate, other registers, and macro
# clock pins.
proc walk_clock { port } {
  return [walk_clock_net [[[ord::get_db_block] findBTerm $port] getNet] 0]
}

proc walk_clock_net { root gated } {
  set result [dict create trunks {} leaves {} gated {} ungated {} macros {} gates {}]
  set queue [list [list $root $gated]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set stages 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_antennanp $master] } {
        continue
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output $gated]
          incr stages
        }
      } elseif { [string match *lgcp* $master] } {
        dict lappend result gates $inst
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
        incr stages
      } elseif { [[$inst getMaster] isBlock] } {
        dict lappend result macros $iterm
      } else {
        dict lappend result [expr {$gated ? "gated" : "ungated"}] $iterm
      }
    }
    dict lappend result [expr {$stages > 0 ? "trunks" : "leaves"}] $net
  }
  return $result
}

proc sta_pins { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin [$iterm getName]]
  }
  return $pins
}

# Arrival spread of a group of clock pins at the current corner's timing.
proc report_arrivals { label pins } {
  set count 0
  set sum 0.0
  set low 1e9
  set high -1e9
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" } {
      continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if { $count > 0 } {
    puts [format "CLOCK %-24s pins %5d arrival %.3f mean %.3f max %.3f slew %.3f" \
      $label $count $low [expr {$sum / $count}] $high $slew]
    return [expr {$sum / $count}]
  }
  return 0.0
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# REGISTER CLOCK PINS OFF THE TRUNKS
# The global router gives a clock net the trunk layers only while none of
# its loads is a register's clock pin, a clock gate's included; a trunk that
# also drives such a pin is routed as a leaf, on any layer. So no trunk
# drives one: each clock gate on a trunk takes its clock from a buffer of
# its own beside it, and a trunk's registers move behind one buffer at
# their middle, which makes their net a last stage. The router counts a
# macro clock pin as a register clock pin too, and the repeaters that
# repair_clock_nets strings along a long clock wire can tap a macro on the
# way: see separate_macro_clocks.
proc near_driver { net inst } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1) <= [ord::microns_to_dbu 20]}]
}

proc isolate_register_clocks { } {
  set gates 0
  set groups 0
  foreach port {core_clk ctrl_clk sensor_clk} {
    foreach net [dict get [walk_clock $port] trunks] {
      set registers {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_(buf|inv|dlygate|antennanp)} $master] || [[$inst getMaster] isBlock] } {
          continue
        } elseif { [string match *lgcp* $master] } {
          # A gate that already drives alone from a driver beside it keeps it.
          if { [llength [$net getITerms]] == 2 && [near_driver $net $inst] } {
            continue
          }
          insert_clock_buffer $iterm [$inst getName]_clock_buffer_[incr gates]
        } else {
          lappend registers $iterm
        }
      }
      if { [llength $registers] > 0 } {
        insert_branch $net $registers [$net getName]_registers
        incr groups
      }
    }
  }
  puts "CLOCK $gates clock gates and $groups register groups taken off trunks"
}

# A trunk that also drives macro clock pins gives up its further stages to
# a copy of its driver on the driver's own input net, so that its macros
# keep their clock stage and their net becomes a last stage. Nets are taken
# from the leaves up, so that a copy added to a net that is itself mixed
# moves on with that net's stages. A driver that is no buffer or inverter
# cannot be copied, and its macro pins take a buffer beside them instead.
proc separate_macro_clocks { } {
  set copies 0
  set buffers 0
  foreach port {core_clk ctrl_clk sensor_clk} {
    foreach net [lreverse [dict get [walk_clock $port] trunks]] {
      set macros {}
      set stages {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [$master isBlock] } {
          lappend macros $iterm
        } elseif { [$master getName] != "sg13g2_antennanp" } {
          lappend stages $iterm
        }
      }
      if { [llength $macros] == 0 || [llength $stages] == 0 } {
        continue
      }
      set driver [$net getFirstOutput]
      set inst [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
      set input "NULL"
      if { $inst != "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            set input [$iterm getNet]
          }
        }
      }
      if { $input == "NULL" } {
        foreach iterm $macros {
          insert_clock_buffer $iterm [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer
          incr buffers
        }
        continue
      }
      set copy [insert_branch $input $stages [$net getName]_stages]
      $copy swapMaster [$inst getMaster]
      $copy setLocation {*}[$inst getLocation]
      incr copies
    }
  }
  puts "CLOCK $copies drivers copied and $buffers macro clock pins buffered to take macros off trunks"
}

# FANOUT
# A tree buffer with more than 8 loads is cloned, each copy taking a share
# of the loads, in order of their x position.
proc split_clock_fanout { } {
  set block [ord::get_db_block]
  set count 0
  foreach port {core_clk ctrl_clk sensor_clk} {
    set tree [walk_clock $port]
    foreach net [concat [dict get $tree trunks] [dict get $tree leaves]] {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
      }
      if { [llength $loads] <= 8 } {
        continue
      }
      set loads [lsort -integer -index 0 $loads]
      set inst [$driver getInst]
      set input [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
      set groups [expr {([llength $loads] + 7) / 8}]
      set size [expr {([llength $loads] + $groups - 1) / $groups}]
      for { set group 1 } { $group < $groups } { incr group } {
        set share {}
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
          lappend share [lindex $load 1]
        }
        set clone [insert_branch $input $share [$net getName]_$group]
        $clone swapMaster [$inst getMaster]
        incr count
      }
    }
  }
  puts "CLOCK $count buffers added for fanout"
}

# TRUNK RULE
proc assign_trunk_rule { } {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $::grade_trunk_rule]
  set count 0
  foreach port {core_clk ctrl_clk sensor_clk} {
    foreach net [dict get [walk_clock $port] trunks] {
      $net setNonDefaultRule $rule
      $net setSigType CLOCK
      incr count
    }
  }
  puts "TRUNK $count nets on rule $::grade_trunk_rule"
}

# REPORTS
# Slow-corner arrivals of every clock's sinks, gate loads and the slack at
# both corners.
proc report_clock_tree { stage } {
  foreach port {core_clk ctrl_clk sensor_clk} {
    set tree [walk_clock $port]
    foreach group {ungated gated macros} {
      if { [llength [dict get $tree $group]] > 0 } {
        report_arrivals "$stage $port $group" [sta_pins [dict get $tree $group]]
      }
    }
    foreach gate [dict get $tree gates] {
      set flops 0
      set stages 0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        if { [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]] } {
          incr stages
        } else {
          incr flops
        }
      }
      if { $flops > 5 || ($flops > 0 && $stages > 0) } {
        puts "CLOCK $stage gate [$gate getName] drives $flops registers and $stages buffers"
      }
    }
  }
}

proc report_timing_summary { stage } {
  foreach corner {slow fast} {
    puts [format "TIMING %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  set path [file rootname $::env(MCA_OUT)]_$stage.drv
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
  set file [open $path]
  set text [read $file]
  close $file
  puts "TIMING $stage limit_violations [regexp -all {VIOLATED} $text]"
}

# CLOCK BRANCHES
# A buffer that takes one clock pin off its net, placed beside that pin.
proc insert_clock_buffer { iterm name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set branch [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $branch setSigType CLOCK
  return $buffer
}

# A buffer on a net that takes over some of its loads, placed at their
# middle.
proc insert_branch { net loads name } {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set branch [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_root]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $branch setSigType CLOCK
  return $buffer
}

# The port's net splits into a register branch and an early branch for
# the clock gates and macros. The tree builder takes every cell on a net
# as a sink of that net's tree, so both branch buffers sit alone on the
# port's net and each branch gets a tree of its own.
proc split_clock { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set early {}
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] } {
      continue
    } elseif { [$master isBlock] || [string match *lgcp* [$master getName]] } {
      lappend early $iterm
    } else {
      lappend registers $iterm
    }
  }
  insert_branch $net $registers ${port}_registers
  if { [llength $early] > 0 } {
    insert_branch $net $early ${port}_early
  }
  puts "CLOCK $port: [llength $registers] registers, [llength $early] gates and macro pins"
}

# Each gate drives one strong buffer beside it, which drives the gate's tree.
proc buffer_gates { port } {
  foreach gate [dict get [walk_clock $port] gates] {
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set buffer [insert_branch $net $loads [$net getName]_buffered]
    $buffer setLocation {*}[$gate getLocation]
  }
}

proc subtree_mean { net } {
  set tree [walk_clock_net $net 1]
  return [mean_arrival [sta_pins [concat [dict get $tree gated] [dict get $tree ungated]]]]
}

# Delays the earlier subtrees of a clock until the mean arrivals of its
# ungated registers and of each gate's registers lie within half a buffer
# stage of the latest. The reference clock, where given, sets the target
# for the whole tree instead.
proc balance_clock { port { reference "" } } {
  set block [ord::get_db_block]
  set step 0.16
  set inserted 0
  set root [[$block findInst ${port}_registers_root] findITerm A]
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -placement
    set tree [walk_clock $port]
    set groups [list [list $root [mean_arrival [sta_pins [dict get $tree ungated]]]]]
    if { $reference == "" } {
      foreach gate [dict get $tree gates] {
        lappend groups [list [$gate findITerm CLK] [subtree_mean [[$gate findITerm GCLK] getNet]]]
      }
    }
    if { $round == 0 } {
      set target 0.0
      foreach group $groups {
        set target [expr {max($target, [lindex $group 1])}]
      }
      if { $reference != "" } {
        set target [mean_arrival [sta_pins [dict get [walk_clock $reference] ungated]]]
      }
    }
    set late 0
    foreach group $groups {
      lassign $group iterm mean
      set count [expr {int(($target - $mean) / $step + 0.5)}]
      for { set index 0 } { $index < $count } { incr index } {
        insert_clock_buffer $iterm ${port}_delay_$inserted
        incr inserted
        incr late
      }
    }
    if { $late == 0 } {
      break
    }
  }
  puts [format "CLOCK %s: %d delay buffers, target %.3f ns" $port $inserted $target]
}

# PARASITICS
# The kit's extraction rules are nominal only. The slow corner takes 12%
# more capacitance and the fast one 12% less, the spread of the kit's other
# rule sets.
proc extract_corners { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $stem.spef
  set file [open $stem.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# CONSTRAINTS
# The flow leaves scan_en free so that the shift paths through the scan
# muxes get hold repair. Every sign-off mode holds it constant, so paths
# from the port itself are no paths there, and repair is kept off them.
proc read_flow_sdc { } {
  set ::clock_tree_built 1
  read_sdc $::env(MCA_SDC)
  if { [info exists ::env(MCA_SCAN_EN_FREE)] && $::env(MCA_SCAN_EN_FREE) } {
    set_false_path -from [get_ports scan_en]
  }
}

# DESIGN REPAIR
# The functional constraints hold scan_mode by case analysis, which hides its
# buffer tree to the clock gates' test enables from repair, so every design
# repair lifts the case meanwhile.
proc repair_design_all { } {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_mode]
}

proc count_diodes { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
      incr count
    }
  }
  return $count
}

# PLACEMENT STATE
# A net is routed again when its pins changed, or when one of its cells was
# added, resized, moved or flipped. Legalization can flip a cell in place,
# which moves its pins without moving its origin.
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  return [lsort $names]
}

proc record_state { } {
  global cell_state net_state
  array unset cell_state
  array unset net_state
  foreach inst [[ord::get_db_block] getInsts] {
    set cell_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      set net_state([$net getName]) [net_pins $net]
    }
  }
}

# Destroys the wires of every routed net that changed since record_state,
# and returns their names.
proc unroute_changed { } {
  global cell_state net_state
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set name [$net getName]
    set changed [expr {![info exists net_state($name)] || $net_state($name) != [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if { ![info exists cell_state($inst_name)]
           || $cell_state($inst_name) != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
        set changed 1
      }
    }
    if { $changed } {
      odb::dbWire_destroy [$net getWire]
      lappend touched $name
    }
  }
  return $touched
}

# TRUNK ACCESS
# The global router gives a trunk guides on Metal1 to Metal3 over its pin
# gcells and some of their neighbours, and the detailed router then joined
# nearby pins there instead of on Metal4. Below Metal4 the guides are cut
# to the pins' own surroundings. The detailed router widens each guide to
# whole gcells (7.2 um) and only charges a wire outside its guides twice its
# length, so this narrows the lower layers, and does not bar them.
proc tighten_trunk_guides { reach } {
  set block [ord::get_db_block]
  set distance [ord::microns_to_dbu $reach]
  set nets 0
  set guides 0
  set kept 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" || [$rule getName] != $::grade_trunk_rule } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    set lower {}
    set upper 0
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getName] in {Metal1 Metal2 Metal3} } {
        lappend lower $guide
      } else {
        set upper 1
      }
    }
    # A short trunk can have no guide above Metal3 at all.
    if { !$upper } {
      continue
    }
    set original {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend original [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set access {}
    foreach guide $lower {
      set box [$guide getBox]
      set cut 0
      foreach pin $pins {
        if { [$pin xMax] < [$box xMin] || [$pin xMin] > [$box xMax] || [$pin yMax] < [$box yMin] || [$pin yMin] > [$box yMax] } {
          continue
        }
        lappend access [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] \
          [expr {[$pin xMin] - $distance}] [expr {[$pin yMin] - $distance}] [expr {[$pin xMax] + $distance}] [expr {[$pin yMax] + $distance}]]
        set cut 1
      }
      if { $cut } {
        odb::dbGuide_destroy $guide
        incr guides
      }
    }
    foreach entry [lsort -unique $access] {
      lassign $entry layer via term x0 y0 x1 y1
      set guide [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm $term
    }

    # Where the trunk climbs to Metal4 away from a pin, the cut guides no
    # longer join the pin to the upper guides, and the router stops
    # (DRT-0218). Such a net keeps its global route's guides.
    if { ![guides_connected $net] } {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach entry $original {
        lassign $entry layer via term x0 y0 x1 y1
        set guide [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm $term
      }
      incr kept
      continue
    }
    incr nets
  }
  puts "TRUNK $guides guides below Metal4 on $nets trunks cut to [format %g $reach] um around the pins, $kept trunks kept whole"
}

# Guides of a net form one piece that touches every pin: boxes on one layer
# that touch, or on neighbouring layers that overlap, are joined.
proc guides_connected { net } {
  set nodes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend nodes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $nodes]
  if { $count == 0 } {
    return 0
  }
  set seen [lrepeat $count 0]
  lset seen 0 1
  set queue {0}
  while { [llength $queue] > 0 } {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [lindex $nodes $i] level x0 y0 x1 y1
    for { set j 0 } { $j < $count } { incr j } {
      if { [lindex $seen $j] } {
        continue
      }
      lassign [lindex $nodes $j] other u0 v0 u1 v1
      if { abs($level - $other) > 1 || $u1 < $x0 || $u0 > $x1 || $v1 < $y0 || $v0 > $y1 } {
        continue
      }
      if { $level != $other && ($u1 == $x0 || $u0 == $x1 || $v1 == $y0 || $v0 == $y1) } {
        continue
      }
      lset seen $j 1
      lappend queue $j
    }
  }
  if { 0 in $seen } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set found 0
    foreach node $nodes {
      lassign $node level x0 y0 x1 y1
      if { !([$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1) } {
        set found 1
        break
      }
    }
    if { !$found } {
      return 0
    }
  }
  return 1
}
