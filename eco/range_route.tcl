# fill and incremental routing shared by the range ECO's stages

proc note {text} {
  puts "range eco: $text"
  puts $::report $text
  flush $::report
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
  set areas {}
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
      lappend areas [list $x0 $y0 $x1 $y1 ""]
    }
  }
  close $handle
  # and the nets whose wires only pass through the area: with them kept, the same shorts came back in every round (r26)
  foreach name [nets_over $areas {Metal1 Metal2 Metal3} $nets] {
    dict set nets $name 1
  }
  return [list $count [dict keys $nets]]
}

# the nets outside skip whose wires on the layers given, or whose vias onto them, overlap one of the boxes; a box is
# {x0 y0 x1 y1 owner} in database units, and the net named owner does not count for it
proc nets_over {boxes layers skip} {
  set step [ord::microns_to_dbu 10.0]
  set tiles [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set tile_x [expr {$x0 / $step}]} {$tile_x <= $x1 / $step} {incr tile_x} {
      for {set tile_y [expr {$y0 / $step}]} {$tile_y <= $y1 / $step} {incr tile_y} {
        dict lappend tiles "$tile_x $tile_y" $box
      }
    }
  }
  # a wire's half width with its spacing, about that of Metal2
  set half [ord::microns_to_dbu 0.15]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $skip $name] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      set shape ""
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $layer in $layers} {
          lassign $last x0 y0
          lassign $point x1 y1
          set shape [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set upper [[$decoder getLayer] getName]
        if {$last ne "" && ($layer in $layers || $upper in $layers)} {
          lassign $last x y
          set shape [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
        set layer $upper
      }
      if {$shape eq ""} continue
      lassign $shape x0 y0 x1 y1
      for {set tile_x [expr {$x0 / $step}]} {$tile_x <= $x1 / $step && !$hit} {incr tile_x} {
        for {set tile_y [expr {$y0 / $step}]} {$tile_y <= $y1 / $step && !$hit} {incr tile_y} {
          if {![dict exists $tiles "$tile_x $tile_y"]} continue
          foreach box [dict get $tiles "$tile_x $tile_y"] {
            lassign $box bx0 by0 bx1 by1 owner
            if {$owner eq $name || $x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} continue
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $name
    }
  }
  return $found
}

# the nets whose kept wires on Metal1 and Metal2 lie over a pin of a changed cell, which would leave the pin no access: in
# r27's first route 6 of the 10 places of its last 20 shorts lay on such a wire
proc pin_blocking_nets {changed skip} {
  set margin [ord::microns_to_dbu 0.1]
  set boxes {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax] [$net getName]]
    }
  }
  return [nets_over $boxes {Metal1 Metal2} $skip]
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
  # the clock nets that skew_new_flops gave or took a clock pin
  foreach net $::skew_nets {
    touch $net
  }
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
  set blocking [pin_blocking_nets $changed $::touched]
  foreach name $blocking {
    dict set ::touched $name 1
  }
  note "[llength $blocking] nets with wires over the pins of changed cells"
  reroute [dict keys $::touched] $folder
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      incr signal_nets
    }
  }
  note "nets routed again: [dict size $::touched] of $signal_nets ($neighbours cells beside a changed cell)"

  # the router cannot move a kept wire and stalls on the last shorts against one (21 left after ten passes in the first
  # try), so each round takes up the nets of the violations left and of the cells around them, and any net that has lost
  # its wires: 150 untouched nets of r27's try 11 had none after its antenna rounds, which routed nothing after them.
  # Each antenna repair is followed by the same rounds.
  set round 0
  set antenna_round 0
  while {1} {
    detailed_route -droute_end_iter $::env(RANGE_ROUTE_ITERATIONS) -output_drc $folder/drc.rpt -verbose 1
    lassign [drc_nets $folder/drc.rpt] violations nets
    set lost [unrouted_nets]
    note "route round $round: $violations violations, [llength $nets] nets on them, [llength $lost] nets without wires"
    if {($violations > 0 || [llength $lost] > 0) && $round < $::env(RANGE_ROUTE_ROUNDS)} {
      set nets [concat $nets $lost]
      foreach name $nets {
        dict set ::touched $name 1
      }
      reroute $nets $folder
      incr round
      continue
    }
    if {$violations > 0 || [llength $lost] > 0 || $antenna_round >= $::env(ANTENNA_ROUNDS) || ![check_antennas]} break
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    incr antenna_round
    note "antenna round $antenna_round"
    set round 0
  }
  check_antennas -report_file $folder/antennas.rpt
  note "nets routed again in all: [dict size $::touched]"
  set handle [open $folder/rerouted_nets.txt w]
  puts $handle [join [lsort [dict keys $::touched]] "\n"]
  close $handle
}

# every placed cell outside insts is locked, so that only insts move; unlock_cells places them again
proc lock_others {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# legalization with padding sites on each side of insts
proc legalize_padded {insts padding} {
  foreach inst $insts {
    dpl::set_padding_inst $inst $padding $padding
  }
  detailed_placement
  foreach inst $insts {
    dpl::set_padding_inst $inst 0 0
  }
}

# signal and clock nets with two pins or more and no wires
proc unrouted_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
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
  set locked [lock_others $moving]
  legalize_padded $moving [expr {2 * $::env(RANGE_PADDING)}]
  unlock_cells $locked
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

# timing modes of the repairs: functional, and scan shift for hold
proc clock_mux {} {
  return [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clock_mux*]
}
proc shift_timing {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  unset_disable_timing -from A1 -to X [clock_mux]
}
proc func_timing {} {
  set_disable_timing -from A1 -to X [clock_mux]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# one line of the timing that the repairs read; true while anything misses
proc timing_line {when} {
  shift_timing
  set shift_hold [sta::worst_slack -corner fast -min]
  func_timing
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  note [format "%s: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d slew and %d capacitance misses" $when $setup $hold \
    $shift_hold $slews $caps]
  return [expr {$setup < 0 || $hold < 0 || $shift_hold < 0 || $slews > 0 || $caps > 0}]
}

# the release's cells with their masters, by the names of the start database, fill left out
proc release_cells {before} {
  set cells [dict create]
  set new_names [new_cell_names]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $new_names $name] && ![[$inst getMaster] isFiller]} {
      dict set cells $inst [$inst getMaster]
    }
  }
  return $cells
}

# a release cell that a repair resized takes its old master back, so that only the change's cells change
proc keep_release {cells} {
  set count 0
  dict for {inst master} $cells {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr count
    }
  }
  return $count
}

proc hold_release {cells on} {
  dict for {inst master} $cells {
    $inst setDoNotTouch $on
  }
}

# timing repair of the change with the release's cells as they are: sizing and pin swaps only on the change's cells, which
# the repair may not resize while the release's cells are marked untouchable; buffers on any net of the change, which the
# repair cannot insert in front of an untouchable load (RSZ-3006), so that step runs unmarked and its resizes of release
# cells are undone. Setup buffers leave out RANGE_SETUP_DONT_USE: with buf_1 allowed, one repair strung twenty of them on one path.
proc repair_change {cells setup_margin hold_margin} {
  set reverted 0
  set_dont_use $::env(ECO_DESIGN_DONT_USE)
  repair_design
  incr reverted [keep_release $cells]
  buffer_release_slews $cells
  unset_dont_use $::env(ECO_DESIGN_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use $::env(RANGE_SETUP_DONT_USE)
  # RANGE_REPAIR_MOVES "size" leaves out the buffering pass: a round on routed wires whose misses lie on the change's
  # own cells sizes them in place and keeps their nets' extraction, where a new buffer's nets have only the placement
  # estimate (r29's first round read +0.252 ns on it and -0.063 ns once routed)
  # RANGE_REPAIR_MOVES "skew" only moves the clock pins of new flops that miss setup, on the extracted wires
  set moves [expr {[info exists ::env(RANGE_REPAIR_MOVES)] ? $::env(RANGE_REPAIR_MOVES) : "buffer"}]
  if {$moves eq "skew"} {
    skew_new_flops $cells
  }
  for {set pass 0} {$pass < $::env(RANGE_REPAIR_PASSES) && $moves ne "skew"} {incr pass} {
    hold_release $cells 1
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -sequence [expr {$moves eq "size" ? "sizeup" : "sizeup,swap"}]
    hold_release $cells 0
    if {$moves ne "size"} {
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
        -sequence "buffer,split"
    }
    incr reverted [keep_release $cells]
  }
  if {$moves eq "size"} {
    skew_new_flops $cells
  }
  unset_dont_use $::env(RANGE_SETUP_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  shift_timing
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  func_timing
  incr reverted [keep_release $cells]
  note "repair: $reverted resizes of release cells undone"
}

# A slew miss on a net that a release cell drives, which repair_design mends by sizing that cell up and keep_release then
# undoes, gets a buffer of RANGE_SLEW_BUFFER beside the driver. The nets on the memories are routed again in every ECO
# route: u_coef's A_MEN, driven by a nand2_1 over some 500 um, read 0.551 ns in release 2.0 and 0.639 ns against 0.595
# after r28's route.
proc buffer_release_slews {cells} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set cut [string last / $name]
    set inst [$::block findInst [string range $name 0 $cut-1]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] [string range $name 0 $cut-1]]]
    }
    if {$inst eq "NULL"} {
      error "range eco: slew miss on $name, whose cell the database does not name"
    }
    set net [[$inst findITerm [string range $name $cut+1 end]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $cells [$iterm getInst]]} {
        dict set nets [$net getName] [$iterm getInst]
      }
    }
  }
  set count 0
  dict for {name driver} $nets {
    lassign [$driver getLocation] x y
    # the buffer's name is the prefix and a serial number
    if {[catch {insert_buffer -buffer_cell $::env(RANGE_SLEW_BUFFER) -net [get_nets $name] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name range_slew_buffer} error]} {
      note "slew miss on $name, driven by release cell [$driver getName], not buffered: $error"
      continue
    }
    note "slew miss on $name, driven by release cell [$driver getName]: buffered with $::env(RANGE_SLEW_BUFFER)"
    incr count
  }
  return $count
}

# A new flop whose inputs still miss setup moves its clock pin to another leaf of the same clock source (the same gate or
# port through buffers), with room under the fanout limit and within RANGE_SKEW_REACH um, where the worse of its input and
# output setup slacks is best and hold at its pins stays above RANGE_SKEW_HOLD_FLOOR, which the hold repair after it
# takes up: a late leaf gives the flop's own inputs time that its outputs have to spare. In r30 result_outside_q hung on
# a leaf 0.41 ns earlier than its inputs' launch; on r29's database a later leaf took it from -0.063 to +0.060 ns, with
# hold at -0.020 ns on its scan input.
set ::skew_nets {}
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [regsub {_clone[0-9]+$} [$driver getName] {}]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc pin_slack {inst pin kind} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 1e9
  }
  set slack [get_property [get_pins "[$inst getName]/$pin"] $kind]
  if {$slack eq "" || ![string is double $slack] || $slack > 1e6} {
    return 1e9
  }
  return $slack
}
proc flop_slacks {inst} {
  set input 1e9
  set hold 1e9
  foreach pin {D SCD SCE} {
    set input [expr {min($input, [pin_slack $inst $pin slack_max])}]
    set hold [expr {min($hold, [pin_slack $inst $pin slack_min])}]
  }
  set output [pin_slack $inst Q slack_max]
  set hold [expr {min($hold, [pin_slack $inst Q slack_min])}]
  return [list $input $output $hold]
}
proc skew_new_flops {cells} {
  set reach [ord::microns_to_dbu $::env(RANGE_SKEW_REACH)]
  # register leaves: clock nets whose loads are flop clock pins only
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set flops 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL"} {
        set flops 0
      }
    }
    if {$flops && $loads > 0} {
      lappend leaves $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $cells $inst] || [$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lassign [flop_slacks $inst] input output hold
    if {$input >= 0} continue
    set clock [$inst findITerm CLK]
    set home [$clock getNet]
    set source [clock_source $home]
    set best $home
    set best_score [expr {min($input, $output)}]
    set start_score $best_score
    lassign [$inst getLocation] x y
    foreach leaf $leaves {
      if {$leaf eq $home} continue
      set loads 0
      set near 0
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach} {
          set near 1
        }
      }
      if {!$near || $loads >= 8 || [clock_source $leaf] ne $source} continue
      $clock disconnect
      $clock connect $leaf
      lassign [flop_slacks $inst] new_input new_output new_hold
      set score [expr {min($new_input, $new_output)}]
      if {$new_hold >= $::env(RANGE_SKEW_HOLD_FLOOR) && $score > $best_score + 0.005} {
        set best $leaf
        set best_score $score
      }
      $clock disconnect
      $clock connect $home
    }
    if {$best ne $home} {
      $clock disconnect
      $clock connect $best
      lappend ::skew_nets $home $best
      note [format "%s: clock pin moved from %s to %s, worse setup slack of its pins %.3f to %.3f ns" [$inst getName] \
        [$home getName] [$best getName] $start_score $best_score]
    } else {
      note [format "%s: inputs at %.3f ns, outputs at %.3f ns, no leaf in reach does better" [$inst getName] $input $output]
    }
  }
}

# new and repaired cells are legalized with the release's cells locked
proc legalize_change {cells} {
  set moving {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells $inst] && ![[$inst getMaster] isFiller]} {
      lappend moving $inst
    }
  }
  set locked [lock_others $moving]
  legalize_padded $moving $::env(RANGE_PADDING)
  unlock_cells $locked
  return $moving
}
