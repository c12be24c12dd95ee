source flow/open.tcl
read_db $build/3_2_scan_chains.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers
# every port gets a buffer at its pin here, and no later repair removes a buffer, so the ports keep them to the end
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# memory outputs
# a memory output allows 64 fF, and a read-data net that reaches far from its pin broke that once routed, so such a net gets a buffer at the pin
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(MEMORY_OUTPUT_REACH)]
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
        set far 1
      }
    }
    if {!$far} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name memory_output_buffer \
      -net_name memory_output_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - [ord::microns_to_dbu 4.0]}]]]
    incr memory_buffers
  }
}
puts "place: $memory_buffers memory outputs buffered at the pin"
detailed_placement

# slew, capacitance, fanout and long wires, the scan enable tree among them
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement

# setup at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint -skip_buffer_removal

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
set report $build/reports/3_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $report
set worst [sta::worst_slack -corner slow -max]
set total [sta::total_negative_slack -corner slow -max]
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns at the slow corner" $worst $total]

# supplies of the cells added here
global_connect

write_db $build/3_3_place.odb
