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
# some roots of small trees drive up to 32 loads, so the loads of such a net go in groups of at most eight, ordered by place, each group behind a buffer at its centre
set split_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set keyed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {$x + $y}] $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  if {[llength $keyed] <= 8} continue
  set ordered [lsort -integer -index 0 $keyed]
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $group {
      lassign $entry key x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_buffer -buffer_name eco_split_buffer -net_name eco_split_net \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
  }
  incr split_count
}
puts "eco: $split_count clock nets split for fanout"

# port buffers
# timing repair after placement took out most of the port buffers that placement put in, so every port gets one again
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
detailed_placement

# the new route runs longer than the old one on some nets, so slew, capacitance and setup keep a margin here (the first full reroute gave back 0.64 ns that the repair had won on the old wires)
# buffers are never removed, since the removal took out the port buffers that placement put in
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal

# scan links
# scan_en is freed and test_mode set, with the clock mux's clk_core input timed, so that the register domain runs on clk_core as in shift and the chain links into and out of it get the hold repair that shift needs; hold does not depend on the period
set clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clock_mux*]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to X $clock_mux
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal
set_disable_timing -from A1 -to X $clock_mux
set_case_analysis 0 [get_ports test_mode]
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

# the database is written before extraction, which drops the router's minimum-area patches from the wires
write_db $build/6_1_eco.odb

write_corner_spefs $folder
read_corner_spefs $folder
foreach corner {slow fast} {
  puts [format "eco: %s setup %.3f ns (total %.3f), hold %.3f ns after" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
