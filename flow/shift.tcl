source flow/open.tcl
read_db $build/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# shift mode
# func holds scan_en by case analysis, so the repair there leaves its 7,000 loads on the port; the tree is built here with the tester's constraints
# the chains also cross into the register domain through the clock mux, whose branch the func tree does not balance, so hold is repaired here too
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "shift: %s setup %.3f ns, hold %.3f ns before repair" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

repair_design -match_cell_footprint
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $build/reports/4_shift_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
foreach corner {slow fast} {
  puts [format "shift: %s setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

global_connect
write_db $build/4_2_shift.odb
