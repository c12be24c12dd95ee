source flow/open.tcl
source flow/parasitics.tcl
source eco/range_route.tcl
read_db $build/$::env(RANGE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
# each repair round has its own folder, and reads the routing report of the stage before it
set folder $build/$::env(RANGE_FOLDER)
file mkdir $folder

# the extraction runs in a session of its own: it drops the router's minimum-area patches from the session's wires, and a
# route in the same session then started with 566,663 violations (r26)
if {$::env(RANGE_EXTRACT_ONLY)} {
  write_corner_spefs $folder
  exit
}

set report [open $folder/range_repair.rpt w]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_corner_spefs $folder
func_timing

# violations that the ECO's router left are taken up here too
set route_report $build/$::env(RANGE_DRC)
lassign [drc_nets $route_report] violations violation_nets
note "$violations routing violations left by the ECO stage"
set timing_open [timing_line "before"]
if {!$timing_open && $violations == 0} {
  note "nothing open, the database goes on unchanged"
  close $report
  file copy -force $route_report $folder/drc.rpt
  file copy -force $build/$::env(RANGE_INPUT) $build/$::env(RANGE_OUTPUT)
  exit
}

set before [cell_places]
# the net on each pin, since a pin swap of the setup repair changes a cell's connections in place
proc cell_pins {} {
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend list [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set pins [$inst getName] $list
  }
  return $pins
}
set pins_before [cell_pins]
set release [release_cells $before]
set fill [remove_fill]

# only what misses is repaired, with the release's cells as they are; edited nets take the placement estimate and every
# other net keeps its extraction
set changed {}
if {$timing_open} {
  estimate_parasitics -placement
  read_corner_spefs $folder
  repair_change $release $::env(RANGE_ROUTED_SETUP_MARGIN) $::env(RANGE_ROUTED_HOLD_MARGIN)
  # Only the cells that this repair added or resized are legalized, with every other cell locked, so that the ECO's
  # routed cells keep their places and wires (r28's first try legalized every new cell again and moved 347).
  set repaired {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
  }
  set locked [lock_others $repaired]
  legalize_padded $repaired $::env(RANGE_PADDING)
  unlock_cells $locked
  note "[llength $repaired] cells added or resized by the repair legalized"
  # the cells that the repair added, resized or moved, and those whose pins it swapped: r28's first two tries kept the
  # wires on the 13 cells with swapped inputs, which shorted each such pair of inputs on Metal1 (41 and 54 violations
  # that no rip-up round cleared, since their pin access stayed as the session's first route had taken it)
  set pins_after [cell_pins]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    } elseif {[dict get $pins_before $name] ne [dict get $pins_after $name]
              && [lsort [dict get $pins_before $name]] eq [lsort [dict get $pins_after $name]]} {
      lappend changed $inst
      incr swapped
    }
  }
  note "$swapped cells with their pins swapped"
}
note "repair: [llength $changed] cells added, resized or moved"

set touched [dict create]
foreach name $violation_nets {
  dict set touched $name 1
}
# Violations that lie on a new cell move it, and every new cell's nets are routed again in this session, whose router
# computes the pin access of the moved cells afresh. Violations elsewhere (r27 and r28: two Metal2 shorts beside an
# antenna diode, between nets of the release, which three rip-up rounds of the ECO's session left) are first routed
# again with the nets around them alone, and only if that leaves violations, with every new cell's nets as well: in
# r27 the second way cost 0.56 ns of setup against the repair's estimate.
set all_new 0
if {$violations > 0} {
  if {[llength [move_new_cells $route_report]] > 0} {
    set all_new 1
  } else {
    note "no violation lies on a new cell: their nets and the nets around them are routed again first"
  }
}
proc add_new_cells {changed} {
  set new_names [new_cell_names]
  foreach inst [$::block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}
if {$all_new} {
  set changed [add_new_cells $changed]
}
route_changed $changed $folder
if {$violations > 0 && !$all_new} {
  lassign [drc_nets $folder/drc.rpt] violations_left nets_left
  if {$violations_left > 0 || [llength [unrouted_nets]] > 0} {
    note "$violations_left violations left: every new cell's nets are routed again"
    route_changed [add_new_cells $changed] $folder
  }
}

# A round whose route does not close is dropped: its input goes on, with the routing report that came with it. A round
# with RANGE_PASS_VIOLATIONS set passes a route that left only a few violations (at most RANGE_PASS_VIOLATIONS) on to
# the next round, whose fresh session takes them up first: in r28 and r30 an antenna round left two Metal2 shorts beside
# a diode at x 1872 um, y 761 um, which no rip-up round of the same session cleared and a fresh session did (r28).
lassign [drc_nets $folder/drc.rpt] violations_left nets_left
set lost [unrouted_nets]
if {[llength $lost] == 0 && $violations_left > 0 && $violations_left <= $::env(RANGE_PASS_VIOLATIONS)} {
  note "route left $violations_left violations: the round passes them on to the next, with its routing report"
} elseif {$violations_left > 0 || [llength $lost] > 0} {
  note "route left $violations_left violations and [llength $lost] nets without wires: the round is dropped, its input goes on"
  file rename -force $folder/drc.rpt $folder/drc_dropped.rpt
  file copy -force $route_report $folder/drc.rpt
  close $report
  file copy -force $build/$::env(RANGE_INPUT) $build/$::env(RANGE_OUTPUT)
  exit
}
restore_fill $fill
global_connect
note "release cells moved or resized: [release_changes $before]"

write_db $build/$::env(RANGE_OUTPUT)

# the extraction comes after the database is written
write_corner_spefs $folder
read_corner_spefs $folder
timing_line "after"
close $report
