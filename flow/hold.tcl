# Calls body with shape set to each shape of the wire.
proc foreach_wire_shape { wire shape_var body } {
  upvar 1 $shape_var shape
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [odb::dbWirePathShape_shape_get $item]
      uplevel 1 $body
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
}

proc net_pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The guides of the given trunks below Metal4 are cut to the given reach
# around their pins, as tighten_trunk_guides does for every trunk.
proc cut_guides { nets reach } {
  set distance [ord::microns_to_dbu $reach]
  set cut 0
  foreach net $nets {
    set pins [net_pin_boxes $net]
    set access {}
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getName] ni {Metal1 Metal2 Metal3} } {
        continue
      }
      set box [$guide getBox]
      set overlaps 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if { $x1 < [$box xMin] || $x0 > [$box xMax] || $y1 < [$box yMin] || $y0 > [$box yMax] } {
          continue
        }
        lappend access [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] \
          [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
        set overlaps 1
      }
      if { $overlaps } {
        odb::dbGuide_destroy $guide
        incr cut
      }
    }
    foreach entry [lsort -unique $access] {
      lassign $entry layer via term x0 y0 x1 y1
      set guide [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm $term
    }
  }
  puts "TRUNK $cut guides below Metal4 on [llength $nets] trunks cut to [format %g $reach] um around the pins"
}

# HOLDING NETS
# The router routes no special net, and reads its special wires as fixed
# shapes. Each held net gets its wires as special wires for the run, and
# its own wire is detached meanwhile, since the router destroys the wire of
# every net that it writes back, special or not. It also reads the guides
# of every net and stops on those of a net that it does not route, so a
# held net's guides are cleared: no later stage routes.
# The wire path iterator hides the router's minimum-area patches, which
# the held nets must keep too, so they are read from a DEF of the database:
# each is a RECT at a point of a net's routing, after its layer and, on a
# trunk near its pins, TAPER.
proc read_patches { } {
  global patches
  array unset patches
  set def [file rootname $::env(MCA_OUT)].patches.def
  write_def $def
  set file [open $def]
  set in_nets 0
  set net ""
  set count 0
  while { [gets $file line] >= 0 } {
    if { !$in_nets } {
      if { [string match "NETS *" $line] } {
        set in_nets 1
      }
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      set net $name
    }
    if { [string first RECT $line] >= 0 } {
      if { ![regexp {(?:NEW|ROUTED|FIXED|COVER) (\S+)[^(]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x0 y0 x1 y1]
           || [[ord::get_db_tech] findLayer $layer] == "NULL" } {
        puts "ERROR: unparsed patch in $def: $line"
        exit 1
      }
      lappend patches($net) [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      incr count
    }
  }
  close $file
  file delete $def
  puts "TRUNK $count patches read"
}

proc hold_nets { routed } {
  global held patches
  read_patches
  set tech [ord::get_db_tech]
  array set routing {}
  foreach net $routed {
    set routing([$net getName]) 1
  }
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [info exists routing([$net getName])] } {
      continue
    }
    set wire [$net getWire]
    set swire NULL
    # Nets without wires, such as unused outputs, are held too.
    if { $wire != "NULL" } {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach_wire_shape $wire shape {
        set box [$shape getBox]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
      $wire detach
    }
    if { [info exists patches([$net getName])] } {
      if { $swire == "NULL" } {
        set swire [odb::dbSWire_create $net ROUTED]
      }
      foreach patch $patches([$net getName]) {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        incr shapes
      }
    }
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire $swire]
  }
  puts "TRUNK [llength $held] nets held with $shapes shapes"
}

proc release_nets { } {
  global held
  foreach entry $held {
    lassign $entry net wire swire
    if { $swire != "NULL" } {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if { $wire != "NULL" } {
      $wire attach $net
    }
  }
  set held {}
}

# Names of the nets in a report of the router's violations, each with the
# names of the other nets in the same violations.
proc violations { report } {
  set result {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets {}
      # Net names keep their escapes: the report is not a Tcl list.
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.*)$} $source -> name] } {
          lappend nets $name
        }
      }
      lappend result $nets
    }
  }
  close $file
  return $result
}
