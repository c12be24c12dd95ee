source flow/open.tcl
source flow/parasitics.tcl
read_db $build/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set folder $build/eco
file mkdir $folder

# extracted timing
# the SPEF is read again after the SDC, since the boundary loads that the SDC sets are timed wrongly until then
write_corner_spefs $folder
read_corner_spefs $folder
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_corner_spefs $folder
foreach corner {slow fast} {
  puts [format "eco: %s setup %.3f ns (total %.3f), hold %.3f ns before" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

remove_fillers
global_route -start_incremental

# clock gate outputs
# a gate drives its tree's root buffer over whatever wire the builder left, up to 0.2 pF (1 ns through an sg13g2_slgcp_1), so a buffer goes beside every gate whose output is slow
set clock_buffer $::env(ECO_CLOCK_BUFFER)
set gate_count 0
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp_*"] {
  set output [get_pins [get_full_name $gate]/GCLK]
  if {[get_property $output slew_max] < $::env(ECO_GATE_SLEW)} continue
  set location [[[ord::get_db_block] findInst [get_full_name $gate]] getLocation]
  insert_buffer -net [get_nets -of_objects $output] -buffer_cell $clock_buffer \
    -buffer_name eco_gate_buffer -net_name eco_gate_net -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr gate_count
}
puts "eco: buffers behind $gate_count clock gates"

# clock buffers over the fanout limit
# the builder keeps leaves to 8 loads but not the roots of small trees, so the loads past the seventh move to a second buffer beside the first
set split_count 0
foreach net [get_nets -hierarchical clknet_* ] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} continue
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set location [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
  insert_buffer -load_pins [lrange $loads 7 end] -buffer_cell $clock_buffer \
    -buffer_name eco_split_buffer -net_name eco_split_net -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr split_count
}
puts "eco: $split_count clock nets split for fanout"
detailed_placement

# the new route runs longer than the old one on some nets, so slew and capacitance keep a margin here
# buffers are never removed, since the removal took out the port buffers that placement put in
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal

# scan links
# the session cannot change mode, so scan_en is freed in func to give the chain links within clk_core the hold repair that shift needs; links into the register domain are not seen here
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# every wire is taken up and the whole design routed again on the guides
# an incremental route over the old wires reached 522,343 violations and was not converging, since the router lays every net that has a guide again, and the old wires of its off-grid memory and port access cannot be read back (DRT-1010)
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: $count nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/6_1_eco_congestion.rpt

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $build/reports/6_1_eco_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $build/reports/6_1_eco_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $build/reports/6_1_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_corner_spefs $folder
read_corner_spefs $folder
foreach corner {slow fast} {
  puts [format "eco: %s setup %.3f ns (total %.3f), hold %.3f ns after" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

write_db $build/6_1_eco.odb
