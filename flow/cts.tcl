source flow/open.tcl
read_db $build/3_3_place.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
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

# clock gate clones
# placement spreads the registers of most units over 600 to 1,400 um, since their logic reaches across the die, and the tree under one gate then needs five or six levels
# the sinks of such a gate are split at the median of the longer side until each group spans at most CTS_GATE_CLONE_SPAN (half perimeter) or would fall under CTS_GATE_CLONE_MIN sinks; every further group gets a copy of the gate on the same clock, enable and test enable
proc split_sinks {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= [ord::microns_to_dbu $::env(CTS_GATE_CLONE_SPAN)] \
      || [llength $iterms] < 2 * $::env(CTS_GATE_CLONE_MIN)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set clone_count 0
set cloned_gates 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue
  set groups [split_sinks $sinks]
  if {[llength $groups] < 2} continue
  incr cloned_gates
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $clone_count clock gate copies for $cloned_gates gates"
global_connect
detailed_placement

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
  set nets {}
  foreach net [$block getNets] {
    if {[$net getName] eq $root_name || [string first "${root_name}_clone" [$net getName]] == 0} {
      lappend nets {*}[tree_nets $net]
    }
  }
  foreach net $nets {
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
set port_net [$block findNet clk_core]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set band_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_gate_north.u_cell*} [$inst getName]] || [string match {u_gate_south.u_cell*} [$inst getName]]} {
    lappend band_gates [$inst getName]
  }
}
# the gain is measured at the clock pins of the gates that the band gates drive
set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [$inst getName] ni $band_gates} {
    lappend unit_gates [get_pins -quiet [$inst getName]/CLK]
  }
}
proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set band_before [mean_pin_arrival $unit_gates]
# the delay of every balancing buffer from its input to its output, before anything moves; its output wire stays when it goes, so that wire is not counted
set balancing_delay [dict create]
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  dict set balancing_delay [$inst getName] [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] \
    - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
}
set band_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BAND_BUFFER)] band_root_buffer]
set band_net [odb::dbNet_create $block band_root_net]
$band_net setSigType CLOCK
[$band_buffer findITerm A] connect $port_net
[$band_buffer findITerm X] connect $band_net
$band_buffer setLocation $root_x [expr {$root_y + $offset / 2}]
$band_buffer setPlacementStatus PLACED
# each band gate goes back beside the pin, where the plan puts it, and drives its tree through a buffer of its own, since the builder had moved it to the middle of its band at the end of a long wire from the pin
set index 0
foreach gate $band_gates {
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $band_net
  remove_unloaded $old
  set side [expr {[string match u_gate_north* $gate] ? -1 : 1}]
  set x [expr {$root_x + $side * $offset * (1 + $index / 2)}]
  set y [expr {$root_y + $offset / 2}]
  $inst setLocation $x $y
  set output [[$inst findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BAND_BUFFER)] band_gate_buffer_$index]
  set net [odb::dbNet_create $block band_gate_net_$index]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setLocation $x [expr {$y + $offset / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
set band_shift [expr {$band_before - [mean_pin_arrival $unit_gates]}]

# every ungated branch gives up the band gates' gain from the top of its balancing chain, never above the fanout limit and never onto the port's own net, whose driver is outside the block
proc trim_load {iterm amount} {
  global balancing_delay trim_short trim_removed
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      return
    }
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
      if {$amount >= $delay / 2.0 && $net_loads - 1 + [llength $loads] <= 8 && $net ne $::port_net} {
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
  } elseif {$amount >= 0.05 && $name ni $::band_gates && [$inst getFirstOutput] ne "NULL" \
            && [[$inst getFirstOutput] getNet] ne "NULL"} {
    lappend trim_short [list $name $amount]
  }
}
set trim_short {}
set trim_removed 0
foreach iterm $port_loads {
  trim_load $iterm $band_shift
}
puts [format "cts: band gates at the pin on a buffer of their own, the gates behind them %.3f ns earlier; %d balancing buffers removed from ungated branches, %d ungated sinks kept more than 0.05 ns of the gain" \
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

# insertion cap
# the balancer pads every gate's tree to the latest mean arrival of any tree, so a padded tree whose own sinks spread widely ends past the cap
# such a gate gives up balancing buffers from the chain that feeds it alone, nearest first, until its latest sink, memory clock pins included, is at CTS_INSERTION_TARGET (slow corner, with the SDC's derates)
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
set cap_gates 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || [$gate getName] in $band_gates} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set excess [expr {[latest_sink $output] - $::env(CTS_INSERTION_TARGET)}]
  if {$excess <= 0.0} continue
  incr cap_gates
  while {$excess > 0.0} {
    set input [[$gate findITerm CLK] getNet]
    set driver ""
    set live 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getInst] getFirstOutput] ne "NULL" && [[[$iterm getInst] getFirstOutput] getNet] ne "NULL"} {
        incr live
      }
    }
    if {$live != 1 || $driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    set delay [dict get $balancing_delay [$driver getName]]
    set upstream [[$driver findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $input
    set excess [expr {$excess - $delay}]
    incr cap_removed
  }
}
puts "cts: $cap_removed balancing buffers removed above $cap_gates gates whose latest sink was past $::env(CTS_INSERTION_TARGET) ns"
estimate_parasitics -placement
report_clock_latency -scene slow > $build/reports/4_cts_latency.rpt

# clock gate outputs
# a gate drives its tree's first buffer over whatever wire the builder left, so a buffer goes beside every gate whose output edge is slow
set clock_buffer $::env(CTS_BAND_BUFFER)
set gate_count 0
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp_*"] {
  set output [get_pins [get_full_name $gate]/GCLK]
  if {[get_property $output slew_max] < $::env(CTS_GATE_SLEW)} continue
  set location [[sta::sta_to_db_inst $gate] getLocation]
  insert_buffer -net [get_nets -of_objects $output] -buffer_cell $clock_buffer -buffer_name gate_output_buffer \
    -net_name gate_output_net -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr gate_count
}
puts "cts: buffers behind $gate_count clock gates"

# clock nets over the fanout limit
# the builder leaves the roots of some small trees and the nets that the memories joined with more than eight loads
# their loads are halved across the longer side of their spread until each group has at most eight, and each group gets a buffer at its centre
proc split_loads {entries} {
  if {[llength $entries] <= 8} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $entries] > 8} {
    lappend split_nets [list [$net getName] $entries]
  }
}
set split_buffers 0
foreach entry $split_nets {
  lassign $entry name entries
  foreach group [split_loads $entries] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins $pin]
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_buffer -buffer_name fanout_split_buffer -net_name fanout_split_net \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    incr split_buffers
  }
}
puts "cts: [llength $split_nets] clock nets over the fanout limit split behind $split_buffers buffers"
detailed_placement
estimate_parasitics -placement

# slow clock pins
# a register that the builder hung on a distant leaf, such as the band gates' enable flops beside the pin, gets a buffer of its own beside it
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $::env(CTS_SINK_SLEW)} continue
  dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set sink_buffers 0
dict for {net pins} $slow_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  insert_buffer -load_pins $pins -buffer_cell $::env(CTS_SINK_BUFFER) -buffer_name sink_buffer -net_name sink_net \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  incr sink_buffers
}
puts "cts: $sink_buffers buffers beside clock pins slower than $::env(CTS_SINK_SLEW) ns"
detailed_placement
estimate_parasitics -placement

# clock slew at every register and memory clock pin, slow corner
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: worst clock pin slew %.3f ns at %s" $worst_slew $worst_pin]

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -skip_buffer_removal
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
