source flow/open.tcl
source flow/parasitics.tcl
read_db $build/$::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set round_name [file rootname $::env(ECO_OUTPUT)]
set folder $build/eco/$round_name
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

# the shift mode's scan links: scan_en freed and test_mode set, with the clock mux's clk_core input timed, so that the register domain runs on clk_core as in shift; hold does not depend on the period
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

# a round whose database already meets setup, hold (func and shift), slew, capacitance and the clock pin slew changes nothing, so that a later round cannot give back what an earlier one closed
proc slow_clock_pins {limit} {
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $limit} continue
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $slow_pins
}
shift_timing
set shift_hold [sta::worst_slack -corner fast -min]
func_timing
set open_items {}
if {[sta::worst_slack -corner slow -max] < 0} { lappend open_items setup }
if {[sta::worst_slack -corner fast -min] < 0} { lappend open_items hold }
if {$shift_hold < 0} { lappend open_items "shift hold" }
if {[sta::max_slew_violation_count] > 0} { lappend open_items slew }
if {[sta::max_capacitance_violation_count] > 0} { lappend open_items capacitance }
# the fanout count is not read here: sta::max_fanout_violation_count stops OpenROAD 26Q2 with a segmentation fault in CheckFanouts on this database
if {[dict size [slow_clock_pins $::env(ECO_CLOCK_PIN_OPEN)]] > 0} { lappend open_items "clock pin slew" }
if {[llength $open_items] == 0} {
  puts "eco: nothing open (shift hold [format %.3f $shift_hold] ns), the database goes on unchanged"
  # the input file is copied, since the extraction above has dropped the router's minimum-area patches from this session's wires (r23: 16,489 Metal2 minimum-area misses at sign-off after write_db here)
  file copy -force $build/$::env(ECO_INPUT) $build/$::env(ECO_OUTPUT)
  exit
}
puts "eco: open: [join $open_items {, }] (shift hold [format %.3f $shift_hold] ns)"

# every cell's master and place before the repair, to find what the repair touched
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# nets that the repair creates or changes take the placement estimate (the fitted wire RC), and every other net keeps its extracted wires
# without the estimate a new net has no wire at all and a split net keeps the whole of its old wire: r20's ECO judged a new fanout buffer on a net of 127 fF as unloaded and lost 0.5 ns on its paths after the reroute (run r21)
# the global-route estimate is not used: the guides that a routed round leaves miss pins of some nets (EST-0026), and repair_design then stops with RSZ-0074 (run r21)
estimate_parasitics -placement
read_corner_spefs $folder

# slew, capacitance and setup keep a margin, since a rerouted net can run longer than the wire it replaces
# the buffers that repair_design adds are sg13g2_buf_4 or stronger: an sg13g2_buf_1 that it had put on a fanout split across 640 um read 0.238 pF on the estimate and 0.337 pF extracted after the reroute, which cost 0.53 ns (r22, round 1)
# with the small buffers barred, its result on r21's database started the setup repair at -0.49 ns instead of -1.93 (sessions in r23)
set_dont_use $::env(ECO_DESIGN_DONT_USE)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint
unset_dont_use $::env(ECO_DESIGN_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

# a slew miss that repair_design leaves gets a buffer a third of the way from its driver to its loads
# repair_design left an sg13g2_xnor2_1 driving 367 um to one load at 2.92 ns against 2.507 (r20, r21), which no size of the cell mends
set slew_buffers 0
if {[sta::max_slew_violation_count] > 0} {
  set report $folder/slew_violators.rpt
  report_check_types -max_slew -violators > $report
  set drivers [dict create]
  foreach line [split [read [set file [open $report]]] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set drivers [get_full_name $net] 1
  }
  close $file
  foreach name [dict keys $drivers] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [$inst getLocation]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins $pin_name]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign $driver driver_x driver_y
    set x [expr {$driver_x + ($sum_x / [llength $loads] - $driver_x) / 3.0}]
    set y [expr {$driver_y + ($sum_y / [llength $loads] - $driver_y) / 3.0}]
    insert_buffer -load_pins $loads -buffer_cell $::env(ECO_BUFFER) -buffer_name eco_slew_buffer -net_name eco_slew_net \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    incr slew_buffers
  }
}
puts "eco: $slew_buffers buffers on slew misses that repair_design left"

# slow clock pins
# on the extracted wires some leaves reach registers with a slow edge, which sign-off holds to 150 ps at the typical corner, so such a register gets a buffer of its own beside it as in the clock tree stage
set slow_pins [slow_clock_pins $::env(ECO_SINK_SLEW)]
set sink_buffers 0
dict for {net pins} $slow_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  insert_buffer -load_pins $pins -buffer_cell $::env(CTS_SINK_BUFFER) -buffer_name eco_sink_buffer -net_name eco_sink_net \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  incr sink_buffers
}
puts "eco: $sink_buffers buffers beside clock pins slower than $::env(ECO_SINK_SLEW) ns"

# insertion cap
# the routed tree can end later than the estimate that the tree stage balanced on, so a gate whose latest sink, memory clock pins included, is past ECO_INSERTION_TARGET (slow corner, SDC derates) loses the balancing buffer in front of it, and the hold repair below takes up the skew
proc latest_sink {net} {
  set latest 0.0
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend todo $next
        }
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}
set cap_removed 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  if {[string match u_gate_north* [$gate getName]] || [string match u_gate_south* [$gate getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL" || [latest_sink $output] <= $::env(ECO_INSERTION_TARGET)} continue
  set input [[$gate findITerm CLK] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} continue
  set upstream [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set upstream_loads 0
  foreach iterm [$upstream getITerms] {
    if {[$iterm isInputSignal]} {
      incr upstream_loads
    }
  }
  if {$upstream_loads - 1 + [llength $loads] > 8} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $input
  incr cap_removed
}
puts "eco: $cap_removed balancing buffers removed in front of gates whose latest sink was past $::env(ECO_INSERTION_TARGET) ns"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -skip_buffer_removal

# scan links into and out of the register domain get their hold repair on the extracted wires in shift timing
shift_timing
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -skip_buffer_removal
func_timing

# only new and resized cells move
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again
# ECO_ROUTE incremental takes up only the nets of new, resized or moved cells, of the cells beside them and of the memories and ports, and every other net keeps its wires and loses its guides, so that the router leaves it as it is
# on this design that route stalled at 4 to 27 shorts against the kept wires (run r16), so the default, full, takes up every wire and routes the whole design again on its guides
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
# the router cannot read back its own off-grid access wires to the memory pins and the ports (DRT-1010), so every net on a memory or a port is routed again too
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] 1
  }
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend moved $inst
  }
}

# the pins of the cells around a changed cell are routed again too, since their old wires would box in the changed cell's pin access
set step [ord::microns_to_dbu 10.0]
set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_REACH)]
set cells_by_tile [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend cells_by_tile "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]" $inst
}
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set tile_x [expr {$x0 / $step - 1}]} {$tile_x <= $x1 / $step} {incr tile_x} {
    for {set tile_y [expr {$y0 / $step - 1}]} {$tile_y <= $y1 / $step} {incr tile_y} {
      if {![dict exists $cells_by_tile "$tile_x $tile_y"]} continue
      foreach other [dict get $cells_by_tile "$tile_x $tile_y"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}

if {[llength $moved] == 0} {
  set touched [dict create]
} elseif {$::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/${round_name}_congestion.rpt
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
puts "eco: $changed cells new or resized, [llength $moved] changed in place, $neighbours nets beside a changed cell, [dict size $touched] of [llength [$block getNets]] nets routed again ($::env(ECO_ROUTE))"

if {[dict size $touched] > 0} {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $build/reports/${round_name}_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $build/reports/${round_name}_drc.rpt -verbose 1
    incr round
  }
}
check_antennas -report_file $build/reports/${round_name}_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# the database is written before extraction, which drops the router's minimum-area patches from the wires
write_db $build/$::env(ECO_OUTPUT)

write_corner_spefs $folder
read_corner_spefs $folder
foreach corner {slow fast} {
  puts [format "eco: %s setup %.3f ns (total %.3f), hold %.3f ns after" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
