# fill and incremental routing shared by the range ECO's stages

proc note {text} {
  puts "range eco: $text"
  puts $::report $text
}

# the fill cells, so that the gaps filled again can take their old names
proc remove_fill {} {
  set fill {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getName]]
    }
  }
  remove_fillers
  return $fill
}

# a fill cell that comes back with its master in its old place takes its old name again, so only the fill under new
# cells counts as replaced
proc restore_fill {fill} {
  filler_placement $::env(FILL_CELLS)
  set old_fill [dict create]
  foreach entry $fill {
    lassign $entry master x y name
    dict set old_fill "$master $x $y" $name
  }
  set new_fill {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend new_fill $inst
      $inst rename "range_fill_[llength $new_fill]"
    }
  }
  set kept 0
  foreach inst $new_fill {
    set key "[[$inst getMaster] getName] [$inst getLocation]"
    if {[dict exists $old_fill $key]} {
      $inst rename [dict get $old_fill $key]
      incr kept
    }
  }
  note "fill: [llength $fill] cells before, [llength $new_fill] after, $kept of them in their old places"
  check_placement -verbose
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}

# nets of the violations that the router left, and of the cells around them
proc drc_nets {file} {
  set nets [dict create]
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr count
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        set net [$::block findNet [regsub {^[a-z]+:} $source {}]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] 1
        }
      }
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      # the cells around the violation too, since the same shorts came back after their own two nets alone were
      # routed again (first try of the change, round 1)
      set reach [ord::microns_to_dbu $::env(RANGE_RIPUP_REACH)]
      set x0 [expr {[ord::microns_to_dbu $x0] - $reach}]
      set y0 [expr {[ord::microns_to_dbu $y0] - $reach}]
      set x1 [expr {[ord::microns_to_dbu $x1] + $reach}]
      set y1 [expr {[ord::microns_to_dbu $y1] + $reach}]
      foreach inst [$::block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  close $handle
  return [list $count [dict keys $nets]]
}

# the global route of the nets without guides
# on a routed database global_route takes up only the nets that have no guides, here the new and the touched ones, whose
# guides are cleared with their wires (13 s for the change's nets), while its incremental mode, started before the edits, was still maze routing after 30 minutes on
# the change's 1,626 cells; it may end with overflow, which the detailed router clears
proc route_unrouted {folder} {
  global_route -allow_congestion -congestion_iterations $::env(RANGE_CONGESTION_ITERATIONS) \
    -congestion_report_file $folder/congestion.rpt
}

# the named nets lose their wires and guides and get new guides; every net outside ::touched that keeps its wires loses
# its guides, so that the detailed router leaves it as it is
proc reroute {names folder} {
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  route_unrouted $folder
  foreach net [$::block getNets] {
    if {![dict exists $::touched [$net getName]] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# routes again the nets in ::touched, the nets on the pins of cells beside the changed ones, whose old wires would box in
# their pin access, and the nets on the memories and ports, whose off-grid access wires the router cannot read back
# (DRT-1010, run r16); every other net keeps its wires and loses its guides, so that the router leaves it as it is
proc route_changed {changed folder} {
  set block $::block
  set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_REACH)]
  set step [ord::microns_to_dbu 20.0]
  set areas [dict create]
  set changed_cells [dict create]
  foreach inst $changed {
    dict set changed_cells $inst 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set tile_x [expr {[lindex $area 0] / $step}]} {$tile_x <= [lindex $area 2] / $step} {incr tile_x} {
      for {set tile_y [expr {[lindex $area 1] / $step}]} {$tile_y <= [lindex $area 3] / $step} {incr tile_y} {
        dict lappend areas "$tile_x $tile_y" $area
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[dict exists $changed_cells $inst]} continue
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      continue
    }
    set box [$inst getBBox]
    set tile "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]"
    if {![dict exists $areas $tile]} continue
    foreach area [dict get $areas $tile] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      incr neighbours
      break
    }
  }
  foreach bterm [$block getBTerms] {
    touch [$bterm getNet]
  }
  reroute [dict keys $::touched] $folder
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      incr signal_nets
    }
  }
  note "nets routed again: [dict size $::touched] of $signal_nets ($neighbours cells beside a changed cell)"

  # the router cannot move a kept wire and stalls on the last shorts against one (21 left after ten passes in the first
  # try), so each round takes up the nets of the violations left and of the cells around them
  set round 0
  while {1} {
    detailed_route -droute_end_iter $::env(RANGE_ROUTE_ITERATIONS) -output_drc $folder/drc.rpt -verbose 1
    lassign [drc_nets $folder/drc.rpt] violations nets
    note "route round $round: $violations violations, [llength $nets] nets on them"
    if {$violations == 0 || $round >= $::env(RANGE_ROUTE_ROUNDS)} break
    foreach name $nets {
      dict set ::touched $name 1
    }
    reroute $nets $folder
    incr round
  }
  set round 0
  while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -droute_end_iter $::env(RANGE_ROUTE_ITERATIONS) -output_drc $folder/drc.rpt -verbose 1
    incr round
  }
  check_antennas -report_file $folder/antennas.rpt
  note "nets routed again in all: [dict size $::touched]"
  set handle [open $folder/rerouted_nets.txt w]
  puts $handle [join [lsort [dict keys $::touched]] "\n"]
  close $handle
}

# the change's cells, by the list that the ECO stage writes
proc new_cell_names {} {
  set names [dict create]
  set file $::build/range_eco/new_cells.txt
  if {[file exists $file]} {
    set handle [open $file]
    foreach name [split [read $handle] "\n"] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $handle
  }
  return $names
}

# new cells that a violation lies in take twice the padding and are legalized again with every other cell locked
# the same shorts at the pins of new cells came back after every net around them was routed again (r26, tries 7 to 9),
# and the router keeps the pin access of its first run in a session, so a move comes before the session's first route
proc move_new_cells {file} {
  set names [new_cell_names]
  set handle [open $file]
  set boxes {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]]
    }
  }
  close $handle
  set moving {}
  foreach inst [$::block getInsts] {
    if {![dict exists $names [$inst getName]]} continue
    set cell [$inst getBBox]
    foreach point $boxes {
      lassign $point x y
      if {$x >= [$cell xMin] && $x <= [$cell xMax] && $y >= [$cell yMin] && $y <= [$cell yMax]} {
        lappend moving $inst
        break
      }
    }
  }
  if {[llength $moving] == 0} {
    return {}
  }
  # the caller has removed the fill: the router keeps the instances of its last run by name, and fill placed or renamed
  # between two of its runs stopped the next one (DRT-0297, try 8)
  set moving_cells [dict create]
  foreach inst $moving {
    dict set moving_cells $inst 1
    dpl::set_padding_inst $inst [expr {2 * $::env(RANGE_PADDING)}] [expr {2 * $::env(RANGE_PADDING)}]
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moving_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  note "[llength $moving] new cells under violations moved"
  return $moving
}

# the cells of the release that moved or changed master, which the ECO must leave as they were
proc release_changes {before} {
  set changed 0
  set new_names [new_cell_names]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_names $name] || [[$inst getMaster] isFiller]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr changed
      puts $::report "  release cell changed: $name"
    }
  }
  return $changed
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
