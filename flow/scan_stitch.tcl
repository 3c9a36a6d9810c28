set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port reached backwards from its CLK pin through
# buffers, inverters and clock gates.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN UNITS
# A synchronizer's first stage travels with the flop that it drives, so that
# no chain ends on it and its output gains no second scan load.
set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    lappend scan_flops $inst
  }
}
array unset follower
foreach inst $scan_flops {
  if { ![string match *stage1_q* [$inst getName]] } {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$load getMTerm] getName] == "D" && [[$load getInst] findITerm SCD] != "NULL" } {
      set follower($inst) [$load getInst]
    }
  }
}
set followers {}
foreach inst $scan_flops {
  if { [info exists follower($inst)] } {
    lappend followers $follower($inst)
  } elseif { [string match *stage1_q* [$inst getName]] } {
    puts "SCAN no second stage found for [$inst getName]"
  }
}

array unset units
foreach inst $scan_flops {
  if { [lsearch -exact $followers $inst] >= 0 } {
    continue
  }
  set unit [list $inst]
  if { [info exists follower($inst)] } {
    lappend unit $follower($inst)
  }
  lappend units([clock_port [$inst findITerm CLK]]) $unit
}
foreach domain [array names units] {
  if { [lsearch {core_clk ctrl_clk sensor_clk} $domain] < 0 } {
    error "scan flops on an unknown clock '$domain': [[lindex $units($domain) 0 0] getName]"
  }
}

# NEAREST-NEIGHBOUR ORDER
# Greedy tour from a start point over 50 um bins, searching outward ring by
# ring and one ring past the first hit.
proc tour { units start } {
  set bin [ord::microns_to_dbu 50]
  array set bins {}
  set index 0
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set where($index) [list $x $y]
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
    incr index
  }
  lassign $start x y
  set order {}
  set left [llength $units]
  while { $left > 0 } {
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set best -1
    set best_distance 0
    set last_ring -1
    for { set ring 0 } { $last_ring < 0 || $ring <= $last_ring } { incr ring } {
      for { set i [expr {$bx - $ring}] } { $i <= $bx + $ring } { incr i } {
        for { set j [expr {$by - $ring}] } { $j <= $by + $ring } { incr j } {
          if { max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists bins($i,$j)] } {
            continue
          }
          foreach candidate $bins($i,$j) {
            lassign $where($candidate) cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if { $best < 0 || $distance < $best_distance } {
              set best $candidate
              set best_distance $distance
              set best_bin $i,$j
            }
          }
        }
      }
      if { $best >= 0 && $last_ring < 0 } {
        set last_ring [expr {$ring + 1}]
      }
    }
    set bins($best_bin) [lsearch -all -inline -not -exact $bins($best_bin) $best]
    lappend order [lindex $units $best]
    lassign $where($best) x y
    incr left -1
  }
  return $order
}

proc pin_location { name } {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# CHAINS
# Six core chains share one tour cut into equal lengths, the cap being the
# core flop count over six. Chains 6 and 7 hold the control and sensor flops.
set core_order [tour $units(core_clk) [pin_location scan_in\[0\]]]
set core_flops [llength [concat {*}$core_order]]
set cap [expr {($core_flops + 5) / 6}]
set chains {}
set chain {}
set length 0
foreach unit $core_order {
  if { $length + [llength $unit] > $cap && [llength $chains] < 5 } {
    lappend chains $chain
    set chain {}
    set length 0
  }
  lappend chain $unit
  incr length [llength $unit]
}
lappend chains $chain
lappend chains [tour $units(ctrl_clk) [pin_location scan_in\[6\]]]
lappend chains [tour $units(sensor_clk) [pin_location scan_in\[7\]]]

# STITCH
# Each chain starts at scan_in[k] and ends on scan_out[k]. The RTL ties
# scan_out low, so the tie cell goes.
set index 0
foreach chain $chains {
  set flops [concat {*}$chain]
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$flop findITerm Q]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "scan_[$flop getId]"]
    }
    set previous [$output getNet]
  }

  set port [$block findBTerm scan_out\[$index\]]
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  $port disconnect
  $port connect $previous
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }

  set last [lindex $flops end]
  if { [string match *stage1_q* [$last getName]] } {
    error "chain $index ends on [$last getName]"
  }
  puts [format "CHAIN %d %s %d flops, %s to %s" $index \
    [clock_port [[lindex $flops 0] findITerm CLK]] [llength $flops] [[lindex $flops 0] getName] [$last getName]]
  incr index
}
puts "SCAN core chain cap $cap of $core_flops core flops, [llength $followers] synchronizer first stages kept with their second stage"
