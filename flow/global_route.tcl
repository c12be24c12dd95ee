source flow/open.tcl
read_db $build/4_2_shift.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl

set block [ord::get_db_block]

# memory pin diodes
# the memory abstracts carry no antenna values, so check_antennas cannot see a long wire on a memory pin; a diode is placed beside every memory input and beside every gate that a memory output drives
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diode_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lappend diode_pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend diode_pins $load
        }
      }
    }
  }
}
set count 0
foreach iterm $diode_pins {
  set net [$iterm getNet]
  set tie 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      set tie 1
    }
  }
  if {$tie} continue
  set diode [odb::dbInst_create $block $diode_master "memory_diode_$count"]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr count
}
puts "global_route: $count memory pin diodes"
global_connect
detailed_placement
check_placement -verbose

# routing resources
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# timing on the routes
# the port budgets are taken again from the routed tree before repair
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global_route: %s setup %.3f ns (total %.3f), hold %.3f ns before repair" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# detailed routing lengthens some nets beyond their guides, so slew, capacitance and setup keep a margin here
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# antennas on the guides
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
set report $build/reports/5_1_grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $report
foreach corner {slow fast} {
  puts [format "global_route: %s setup %.3f ns (total %.3f), hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

global_connect
write_guides $build/route.guide
write_db $build/5_1_grt.odb
