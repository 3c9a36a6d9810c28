source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/hold.tcl
load_design $::env(MCA_IN)
source $::env(MCA_ROOT)/build/overlay/grade_routing.tcl
set_routing_layers -signal Metal2-Metal5 -clock [join $::grade_trunk_layers -]
set stem [file rootname $::env(MCA_OUT)]
set block [ord::get_db_block]

# TRUNK ACCESS
# The detailed router joins a trunk's pin to a trunk wire a few micrometres
# away on Metal2 or Metal3 rather than through two more vias: a wire off its
# guide costs it only twice its length. In the access pass, each trunk that
# still has such a wire after routing is routed again, with every other net
# held and Metal1 to Metal3 closed to it outside a window around each of its
# pins. The window is smaller than the 5 um that the trunk check allows.
# Against held neighbours a few of the new pin stacks cannot keep their
# spacing. The repair pass, a session of its own, since the router keeps
# its nets from one run to the next, routes those neighbours again around
# the new trunks, with every other net held.
set pass $::env(MCA_TRUNK_PASS)
set window_um 1.6
set window_margin_um 2.0
set access_layers {Metal1 Metal2 Metal3}

proc trunk_rule_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] == $::grade_trunk_rule } {
      lappend nets $net
    }
  }
  return $nets
}

# Wire shapes on Metal1 to Metal3 that do not lie wholly within reach of a
# pin of the same net, as the trunk check counts them.
proc detour_count { net reach_um } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set reach [ord::microns_to_dbu $reach_um]
  set pins [net_pin_boxes $net]
  set count 0
  foreach_wire_shape $wire shape {
    if { ![$shape isVia] && [[$shape getTechLayer] getName] in $::access_layers } {
      set box [$shape getBox]
      set near 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if { [$box xMin] >= $x0 - $reach && [$box xMax] <= $x1 + $reach
             && [$box yMin] >= $y0 - $reach && [$box yMax] <= $y1 + $reach } {
          set near 1
          break
        }
      }
      if { !$near } {
        incr count
      }
    }
  }
  return $count
}


# GLOBAL ROUTES
# The nets to route take their guides from a global route of every net,
# with the routing stage's layer adjustments, before the other nets are
# held, as the ECO's route pass does. Routed alone, with the held nets'
# wires read as blockages, the global router sent long nets along Metal2
# and Metal3 where the held wires left no room: in the eighth closing run,
# 303 nets released by one repair pass, most of them buses over 100 um
# long, began detailed routing with 5,545 violations and ended it with 101.
proc route_globally { } {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  global_route -allow_congestion
}

# Routes the given nets from new global routes, every other net held. Pin
# access is the database's own, from the last routing: the router computes
# none for pins of held nets, and writing back the access points of the
# routed nets' cells then stops on them (DRT-0300).
proc route_alone { nets report end_iteration args } {
  global held
  set held {}
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_globally
  hold_nets $nets
  set trunks {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] == $::grade_trunk_rule } {
      lappend trunks $net
    }
  }
  cut_guides $trunks 2.4
  set obstructions [uplevel 1 $args]
  detailed_route -output_drc $report -droute_end_iter $end_iteration -no_pin_access -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if { [llength $obstructions] > 0 } {
    drop_window_violations $report
  }
  release_nets
}

# A trunk routed inside its windows can end within spacing of a window's
# blockage, which goes once the pass ends. Such violations, with only
# trunks and blockages as sources and no lasting blockage (the keep-out)
# within a micron, are moved from the report to report.window, so that a
# pass is not repeated on them: in the ninth closing run one trunk kept the
# same three Metal3 spacing violations against its window for eight passes.
proc drop_window_violations { report } {
  set block [ord::get_db_block]
  set near [ord::microns_to_dbu 1.0]
  set lasting {}
  foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    lappend lasting [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set file [open $report]
  set text [read $file]
  close $file
  set kept {}
  set dropped {}
  set entry {}
  foreach line [concat [split $text \n] [list "violation type: end"]] {
    if { [string match "violation type:*" $line] && [llength $entry] > 0 } {
      set body [join $entry \n]
      set window 0
      if { [regexp {srcs:(.*)} $body -> sources] && [string match "*obstruction:*" $sources]
           && [regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $body -> x0 y0 x1 y1 layer] } {
        set window 1
        foreach source [regexp -all -inline {\S+} $sources] {
          if { [regexp {^net:(.*)$} $source -> name] } {
            set net [$block findNet $name]
            if { $net == "NULL" || [$net getNonDefaultRule] == "NULL"
                 || [[$net getNonDefaultRule] getName] != $::grade_trunk_rule } {
              set window 0
            }
          }
        }
        set bx0 [ord::microns_to_dbu $x0]
        set by0 [ord::microns_to_dbu $y0]
        set bx1 [ord::microns_to_dbu $x1]
        set by1 [ord::microns_to_dbu $y1]
        foreach box $lasting {
          lassign $box name ox0 oy0 ox1 oy1
          if { $name == $layer && $bx0 < $ox1 + $near && $bx1 > $ox0 - $near
               && $by0 < $oy1 + $near && $by1 > $oy0 - $near } {
            set window 0
          }
        }
      }
      if { $window } {
        lappend dropped $body
      } else {
        lappend kept $body
      }
      set entry {}
    }
    if { [string trim $line] ne "" } {
      lappend entry $line
    }
  }
  set file [open $report w]
  foreach body $kept {
    puts $file $body
  }
  close $file
  set file [open $report.window w]
  foreach body $dropped {
    puts $file $body
  }
  close $file
  puts "TRUNK [llength $dropped] violations against window blockages only, not counted"
}

# ACCESS WINDOWS
# Metal1 to Metal3 are obstructed over the die except in a window around
# each pin of the given nets: the free x intervals of each horizontal slab
# between window edges, with equal neighbouring slabs merged.
proc access_obstructions { nets reach_um } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set windows {}
  foreach net $nets {
    foreach pin [net_pin_boxes $net] {
      lassign $pin x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
  }
  set die [$block getDieArea]
  set ys [list [$die yMin] [$die yMax]]
  foreach w $windows {
    lappend ys [lindex $w 1] [lindex $w 3]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set open_free ""
  set open_y 0
  for { set i 0 } { $i + 1 < [llength $ys] } { incr i } {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set cuts {}
    foreach w $windows {
      lassign $w wx0 wy0 wx1 wy1
      if { $wy0 < $y1 && $wy1 > $y0 } {
        lappend cuts [list $wx0 $wx1]
      }
    }
    set free {}
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if { $cx0 > $x } {
        lappend free [list $x $cx0]
      }
      set x [expr {max($x, $cx1)}]
    }
    if { $x < [$die xMax] } {
      lappend free [list $x [$die xMax]]
    }
    if { $free ne $open_free } {
      foreach interval $open_free {
        lappend rects [list [lindex $interval 0] $open_y [lindex $interval 1] $y0]
      }
      set open_free $free
      set open_y $y0
    }
  }
  foreach interval $open_free {
    lappend rects [list [lindex $interval 0] $open_y [lindex $interval 1] [$die yMax]]
  }
  set obstructions {}
  foreach name $::access_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  puts "TRUNK [llength $windows] pin windows of [format %g $reach_um] um, [llength $obstructions] obstructions on [join $::access_layers {, }]"
  return $obstructions
}

proc report_detours { label } {
  set trunks 0
  set wires 0
  set open 0
  foreach net [trunk_rule_nets] {
    if { [$net getWire] == "NULL" } {
      incr open
      continue
    }
    set count [detour_count $net 5.0]
    if { $count > 0 } {
      incr trunks
      incr wires $count
    }
  }
  puts "TRUNK $label: $trunks trunks with $wires wires below Metal4 more than 5 um from a pin, $open unrouted"
  return [expr {$trunks + $open}]
}

# GROUPS
# The obstructions hold for every net that a pass routes, so one trunk could
# run on Metal3 through the window of another's pin. A pass therefore routes
# only trunks whose windows, widened by a margin, meet no window of another
# trunk in the same pass, taken in name order; the rest wait for the next.
proc window_boxes { net reach_um } {
  set reach [ord::microns_to_dbu $reach_um]
  set boxes {}
  foreach pin [net_pin_boxes $net] {
    lassign $pin x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  return $boxes
}

proc independent_group { nets reach_um } {
  set group {}
  set taken {}
  foreach net [lsort -command { apply {{a b} {string compare [$a getName] [$b getName]}} } $nets] {
    set boxes [window_boxes $net $reach_um]
    set free 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
          set free 0
          break
        }
      }
      if { !$free } {
        break
      }
    }
    if { $free } {
      lappend group $net
      set taken [concat $taken $boxes]
    }
  }
  return $group
}

if { $pass == "access" } {
  set targets {}
  foreach net [trunk_rule_nets] {
    if { [detour_count $net 5.0] > 0 } {
      lappend targets $net
    }
  }
  report_detours "before the access pass"
  set group [independent_group $targets [expr {$window_um + $window_margin_um}]]
  set file [open $stem.targets w]
  foreach net $group {
    puts $file [$net getName]
  }
  close $file
  puts "TRUNK access pass: [llength $group] of [llength $targets] trunks routed again"
  if { [llength $group] > 0 } {
    # A violation that the access pass cannot repair against held
    # neighbours stays to its last iteration, so the pass ends early.
    route_alone $group $stem.drc.rpt 24 access_obstructions $group $window_um
  } else {
    close [open $stem.drc.rpt w]
  }
  report_detours "access pass"
  puts "TRUNK access pass: [llength [violations $stem.drc.rpt]] violations"
  write_db $::env(MCA_OUT)
  exit 0
}

# REPAIR PASS
# The nets that share a violation with a rerouted net are routed again. A
# trunk is the last choice: of each violation's signal nets, those not
# rerouted and without the trunk rule are taken, else those without the
# rule, and only where every signal net in it is a trunk, the trunks. A
# supply net is never routed, so a violation against one is repaired by
# routing the signal nets in it. Nets without the rule are routed with no
# obstruction; a trunk only ever with its windows, as in the access pass,
# all such trunks together, in a pass of their own, since the obstructions
# would hold other nets to the windows too. That pass comes first, and the
# other nets wait for the next, so that they are routed after the trunks
# have moved. Nets that wait are written beside the result and read by the
# next pass. The pass repeats on its own violations, and a round
# whose repairs do not come clean is dropped (flow/backend.mk). A violation
# against a held net stays to the router's last iteration, and the next
# repair releases that net, so a pass ends early too: after twelve
# iterations, by which the count had stopped falling in the repair passes
# read.
set before [file rootname $::env(MCA_IN)]
set file [open $before.targets]
set names [string trim [read $file]]
close $file
array set rerouted {}
foreach name [split $names \n] {
  set rerouted($name) 1
}
set file [open $stem.targets w]
puts $file $names
close $file

proc is_trunk { net } {
  set rule [$net getNonDefaultRule]
  return [expr {$rule != "NULL" && [$rule getName] == $::grade_trunk_rule}]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    puts "ERROR: no net $name"
    exit 1
  }
  return $net
}

# Where the signal nets of a violation are all trunks, its box is kept:
# the held nets there left a trunk in its windows no room but a short or a
# spacing violation against a supply or another trunk, so the pass that
# routes the trunks again first removes the wires of the other nets there
# (within rip_um of the box), and the next pass routes those nets.
set rip_um 5.0
proc violation_boxes { report } {
  set result {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $line -> x0 y0 x1 y1] } {
      lappend result [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $result
}
set all_violations [violations $before.drc.rpt]
set all_boxes [violation_boxes $before.drc.rpt]
if { [llength $all_boxes] != [llength $all_violations] } {
  puts "ERROR: $before.drc.rpt has [llength $all_violations] violations and [llength $all_boxes] boxes"
  exit 1
}
set boxes {}
if { [file exists $before.boxes] } {
  set file [open $before.boxes]
  foreach line [split [string trim [read $file]] \n] {
    if { $line ne "" } {
      lappend boxes $line
    }
  }
  close $file
}

# The nets with wires within reach_um of the given boxes (in um), neither
# supply nets nor trunks.
proc nets_near { boxes reach_um } {
  set near {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend near [list [ord::microns_to_dbu [expr {$x0 - $reach_um}]] [ord::microns_to_dbu [expr {$y0 - $reach_um}]] \
      [ord::microns_to_dbu [expr {$x1 + $reach_um}]] [ord::microns_to_dbu [expr {$y1 + $reach_um}]]]
  }
  set result {}
  if { [llength $near] == 0 } {
    return $result
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [is_trunk $net] || [$net getWire] == "NULL" } {
      continue
    }
    set hit 0
    foreach_wire_shape [$net getWire] shape {
      if { !$hit } {
        set b [$shape getBox]
        foreach box $near {
          lassign $box x0 y0 x1 y1
          if { [$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      lappend result $net
    }
  }
  return $result
}

# How many reports in a row, up to this one, had each net in a violation.
array set previous {}
if { [file exists $before.violators] } {
  set file [open $before.violators]
  foreach line [split [string trim [read $file]] \n] {
    if { $line ne "" } {
      lassign $line name count
      set previous($name) $count
    }
  }
  close $file
}
array set violated {}
foreach nets $all_violations {
  foreach name $nets {
    if { [info exists previous($name)] } {
      set violated($name) [expr {$previous($name) + 1}]
    } else {
      set violated($name) 1
    }
  }
}
set file [open $stem.violators w]
foreach name [lsort [array names violated]] {
  puts $file [list $name $violated($name)]
}
close $file
# The boxes of each net's violations over the reports in a row that it
# was in, this one included.
array set history {}
if { [file exists $before.history] } {
  set file [open $before.history]
  foreach line [split [string trim [read $file]] \n] {
    if { $line ne "" } {
      set name [lindex $line 0]
      if { [info exists violated($name)] } {
        lappend history($name) [lrange $line 1 4]
      }
    }
  }
  close $file
}
foreach nets $all_violations box $all_boxes {
  foreach name $nets {
    lappend history($name) $box
  }
}
set file [open $stem.history w]
foreach name [lsort [array names history]] {
  foreach box [lsort -unique $history($name)] {
    puts $file [concat [list $name] $box]
  }
}
close $file
array set repair {}
set plain_boxes {}
foreach nets $all_violations box $all_boxes {
  set plain {}
  set trunks {}
  foreach name $nets {
    set net [find_net $name]
    if { [$net isSpecial] } {
      continue
    }
    if { [is_trunk $net] } {
      lappend trunks $name
    } else {
      lappend plain $name
    }
  }
  set others {}
  foreach name $plain {
    if { ![info exists rerouted($name)] } {
      lappend others $name
    }
  }
  if { [llength $others] == 0 } {
    set others $plain
  }
  if { [llength $others] == 0 } {
    set others $trunks
    if { [llength $trunks] > 0 } {
      lappend boxes $box
    }
  }
  foreach name $others {
    set repair($name) 1
  }
  foreach name $plain {
    if { $violated($name) >= 3 } {
      set plain_boxes [concat $plain_boxes $history($name)]
    }
  }
}
# Two nets routed again together can trade a violation to and fro between
# passes, each time against another held neighbour, and one net can move
# its violation between two places. So where a net without the rule was in
# a violation of the last three reports, the nets without the rule near
# each of its violations in those reports are routed again with it (within
# near_um of their boxes).
set near_um 1.5
set plain_boxes [lsort -unique $plain_boxes]
set near_nets [nets_near $plain_boxes $near_um]
foreach net $near_nets {
  set repair([$net getName]) 1
}
puts "TRUNK repair pass: [llength $near_nets] nets within [format %g $near_um] um of [llength $plain_boxes] violations added"
set waiting {}
if { [file exists $before.waiting] } {
  set file [open $before.waiting]
  set waiting [string trim [read $file]]
  close $file
}
foreach name [split $waiting \n] {
  if { $name ne "" } {
    set repair($name) 1
  }
}
set plain {}
set trunks {}
foreach name [lsort [array names repair]] {
  set net [find_net $name]
  if { [is_trunk $net] } {
    lappend trunks $net
  } else {
    lappend plain $net
  }
}
if { [llength $trunks] == 0 } {
  set nets $plain
  set wait {}
  set obstruct list
  set windowed 0
} else {
  # All of them at once: two trunks in one violation, routed one at a
  # time, each met the other held where it had been.
  set nets $trunks
  set wait $plain
  set obstruct [list access_obstructions $nets $window_um]
  set windowed [llength $nets]
  # Removes the wires of the nets without the rule near the kept boxes.
  set ripped 0
  foreach net [nets_near $boxes $rip_um] {
    odb::dbWire_destroy [$net getWire]
    lappend wait $net
    incr ripped
  }
  puts "TRUNK repair pass: [llength $boxes] kept boxes, wires of $ripped nets within [format %g $rip_um] um removed"
  set boxes {}
}
set file [open $stem.waiting w]
foreach net $wait {
  puts $file [$net getName]
}
close $file
set file [open $stem.boxes w]
foreach box $boxes {
  puts $file $box
}
close $file
puts "TRUNK repair pass: [llength $all_violations] violations, [llength $nets] nets routed again, $windowed of them trunks with windows, [llength $wait] nets waiting"
set unrouted 0
if { [llength $nets] > 0 } {
  route_alone $nets $stem.drc.rpt 12 {*}$obstruct
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
} else {
  close [open $stem.drc.rpt w]
}
set left [llength [violations $stem.drc.rpt]]
puts "TRUNK repair pass: $left violations, $unrouted of the nets unrouted, [llength $wait] nets waiting"
if { $left == 0 && $unrouted == 0 && [llength $wait] == 0 } {
  puts "TRUNK clean"
}
report_detours "repair pass"

check_antennas -report_file $stem.antenna.rpt
global_connect
write_db $::env(MCA_OUT)
