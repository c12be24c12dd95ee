source flow/open.tcl
source flow/parasitics.tcl
source eco/range_route.tcl
read_db $build/$::env(RANGE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set folder $build/range_repair
file mkdir $folder
set report [open $folder/range_repair.rpt w]

# extracted timing, read again after the SDC as in the release's ECO
write_corner_spefs $folder
read_corner_spefs $folder
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_corner_spefs $folder

set clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clock_mux*]
proc shift_timing {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  unset_disable_timing -from A1 -to X $::clock_mux
}
proc func_timing {} {
  set_disable_timing -from A1 -to X $::clock_mux
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

proc timing_line {when} {
  shift_timing
  set shift_hold [sta::worst_slack -corner fast -min]
  func_timing
  note [format "%s: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d slew and %d capacitance misses" $when \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $shift_hold \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0 || $shift_hold < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
}

# violations that the ECO's router left are taken up here too
set route_report $build/range_eco/drc.rpt
lassign [drc_nets $route_report] violations violation_nets
note "$violations routing violations left by the ECO stage"
set timing_open [timing_line "before"]
if {!$timing_open && $violations == 0} {
  note "nothing open, the database goes on unchanged"
  close $report
  # the input is copied, since the extraction has dropped the router's minimum-area patches from this session's wires
  file copy -force $build/$::env(RANGE_INPUT) $build/$::env(RANGE_OUTPUT)
  exit
}

set before [cell_places]
set fill [remove_fill]

# edited nets take the placement estimate and every other net keeps its extraction, as in the release's ECO
estimate_parasitics -placement
read_corner_spefs $folder

# only what misses is repaired, with margins that the release's own paths already meet (setup +0.15 ns, hold +0.0136 ns
# at its sign-off), so that the release's cells stay as they are
if {$timing_open} {
  set_dont_use $::env(ECO_DESIGN_DONT_USE)
  repair_design -match_cell_footprint
  unset_dont_use $::env(ECO_DESIGN_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -setup_margin $::env(RANGE_SETUP_MARGIN) -match_cell_footprint -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(RANGE_HOLD_MARGIN) -match_cell_footprint -skip_buffer_removal
  shift_timing
  repair_timing -hold -hold_margin $::env(RANGE_HOLD_MARGIN) -match_cell_footprint -skip_buffer_removal
  func_timing
}

# only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set resized 0
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    incr resized
  }
}
note "repair: [expr {[llength $changed] - $resized}] cells added, $resized resized"

set touched [dict create]
foreach name $violation_nets {
  dict set touched $name 1
}
# with violations left, every new cell's nets are routed again in this session, whose router computes the pin access of
# the moved cells afresh
if {$violations > 0} {
  move_new_cells $route_report
  set new_names [new_cell_names]
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
      lappend changed $inst
    }
  }
}
route_changed $changed $folder
restore_fill $fill
global_connect
note "release cells moved or resized: [release_changes $before]"

write_db $build/$::env(RANGE_OUTPUT)

write_corner_spefs $folder
read_corner_spefs $folder
timing_line "after"
close $report
