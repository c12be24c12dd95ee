source flow/open.tcl
read_db $build/3_3_place.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# band gates at the root
# the two band gates and their enable flops go beside the clk_core pin, so that each band's tree starts behind its gate
set root_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set offset [ord::microns_to_dbu $::env(CTS_BAND_GATE_OFFSET)]
foreach {gate enable side} {u_gate_north.u_cell north_enable* -1 u_gate_south.u_cell south_enable* 1} {
  set x [expr {$root_x + $side * $offset}]
  foreach inst [list [find_one $gate] [find_one $enable]] {
    $inst setLocation $x [expr {$root_y + $offset / 2}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement

# memory clock pins
# the tree builder would give the memories a macro tree of their own, so their clock pins are taken off here and joined to the register tree of their gate afterwards
# a gate that clocks only memories keeps them, so that its net still gets a tree
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {[AB]_CLK} $pin] || [$iterm getNet] eq "NULL"} continue
    if {![clocks_registers [$iterm getNet]]} continue
    lappend memory_clocks [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# root buffers at the pin
# the tree builder puts the root buffers at the centre of their sinks, which left the port's own driver on 0.21 pF of wire
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  $inst setLocation $root_x [expr {$root_y + $offset}]
  $inst setPlacementStatus PLACED
}

# a memory clock pin joins the nearest net of its gate's tree that still has room under the fanout limit of 8, never the gate's own output
proc tree_nets {root} {
  set nets {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
        lappend todo $next
      }
    }
  }
  return $nets
}
foreach entry $memory_clocks {
  lassign $entry inst pin root_name
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $root_name]] {
    if {[llength [$net getITerms]] > 8} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName]/$pin: no net of the $root_name tree has room"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [$inst getName] $pin [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

global_connect
detailed_placement

# port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# clock mux tap
# in test mode the register domain runs on clk_core through the clock mux, and the builder gave the mux input a leaf of its own, padded to the full latency of the tree, with the register domain's tree behind the mux on top of it
# the mux input moves up that chain to the net where the register domain's mean arrival comes out at clk_core's mean arrival, and the buffers left without a load go
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {$clock ni $names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin on $clock"
  }
  return [expr {$sum / $count}]
}
# a clock net whose only loads are the builder's dummy loads (cells with an unconnected output) goes with its driving buffer, and so on up the chain
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL"} {
    set driver ""
    set dummies {}
    set live 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
        lappend dummies $inst
      } else {
        incr live
      }
    }
    if {$live > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

# band gates on the root net
# the builder hung the two band gates, which sit at the pin, on a leaf of the clk_core tree that spans the die for the 70 or so ungated registers, 0.5 ns behind the pin
# they move onto a buffer of their own at the pin, beside the root buffer, and every ungated branch loses about as much delay from its balancing chain, so that the ungated registers stay at the gated ones' arrival
set root_buffer ""
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "no root buffer on clk_core"
}
set root_net [[$root_buffer findITerm X] getNet]
set band_before 0.0
foreach gate {u_gate_north.u_cell u_gate_south.u_cell} {
  set band_before [expr {$band_before + [get_property [get_pins $gate/CLK] arrival_max_rise] / 2.0}]
}
# the delay of every balancing buffer, from its input to its loads, before anything moves
set balancing_delay [dict create]
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set latest $input
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  dict set balancing_delay [$inst getName] [expr {$latest - $input}]
}
set band_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BAND_BUFFER)] band_root_buffer]
set band_net [odb::dbNet_create $block band_root_net]
$band_net setSigType CLOCK
[$band_buffer findITerm A] connect [$block findNet clk_core]
[$band_buffer findITerm X] connect $band_net
$band_buffer setLocation $root_x [expr {$root_y + $offset / 2}]
$band_buffer setPlacementStatus PLACED
foreach gate {u_gate_north.u_cell u_gate_south.u_cell} {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $band_net
  remove_unloaded $old
}
global_connect
estimate_parasitics -placement
set band_after 0.0
foreach gate {u_gate_north.u_cell u_gate_south.u_cell} {
  set band_after [expr {$band_after + [get_property [get_pins $gate/CLK] arrival_max_rise] / 2.0}]
}
set band_shift [expr {$band_before - $band_after}]

# every ungated branch gives up the band gates' gain from the top of its balancing chain, never above the fanout limit
proc trim_load {iterm amount} {
  global balancing_delay trim_short trim_removed
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[string match delaybuf_* $name]} {
      set delay [dict get $balancing_delay $name]
      set net [$iterm getNet]
      set net_loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr net_loads
        }
      }
      if {$amount >= $delay / 2.0 && $net_loads - 1 + [llength $loads] <= 8} {
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr trim_removed
        set amount [expr {$amount - $delay}]
      }
    }
    foreach load $loads {
      trim_load $load $amount
    }
  } elseif {$amount >= 0.05 && $name ni {u_gate_north.u_cell u_gate_south.u_cell} && [$inst getFirstOutput] ne "NULL" \
            && [[$inst getFirstOutput] getNet] ne "NULL"} {
    lappend trim_short [list $name $amount]
  }
}
set trim_short {}
set trim_removed 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    trim_load $iterm $band_shift
  }
}
puts [format "cts: band gates on the root net, %.3f ns earlier; %d balancing buffers removed from ungated branches, %d ungated sinks kept more than 0.05 ns of the gain" \
  $band_shift $trim_removed [llength $trim_short]]
foreach entry [lrange $trim_short 0 9] {
  puts [format "cts:   %s %.3f ns" {*}$entry]
}
estimate_parasitics -placement

set mux_func [get_pins u_clock_mux.u_cell/A0]
set mux_test [get_pins u_clock_mux.u_cell/A1]
set behind_mux [expr {[mean_arrival clk_reg] - [get_property $mux_func arrival_max_rise]}]
set target [expr {[mean_arrival clk_core] - $behind_mux}]
set chain {}
set pin $mux_test
while {1} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} break
  lappend chain [list [get_full_name $net] [get_property $pin arrival_max_rise] [llength [get_pins -of_objects $net]]]
  set cell [get_cells -of_objects $driver]
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} break
  set pin [get_pins [get_full_name $cell]/A]
}
set best ""
foreach entry $chain {
  lassign $entry name arrival pins
  if {$pins > 8} continue
  if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
    set best $name
    set best_arrival $arrival
  }
}
set old_net [$block findNet [get_full_name [get_nets -of_objects $mux_test]]]
set tap [$block findInst u_clock_mux.u_cell]
[$tap findITerm A1] disconnect
[$tap findITerm A1] connect [$block findNet $best]
set removed [remove_unloaded $old_net]
puts [format "cts: clock mux clk_core input on %s at %.3f ns (target %.3f, register tree behind the mux %.3f ns), %d buffers removed" \
  $best $best_arrival $target $behind_mux $removed]
estimate_parasitics -placement
report_clock_latency -scene slow > $build/reports/4_cts_latency.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $build/reports/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $report
foreach corner {slow fast} {
  puts [format "cts: %s setup %.3f ns (total %.3f), hold %.3f ns" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

global_connect
write_db $build/4_1_cts.odb
