source flow/open.tcl
read_db $::env(RANGE_START)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(RANGE_LOGIC)
source eco/range_route.tcl

set block [ord::get_db_block]
set folder $build/range_eco
file mkdir $folder
# the list of the change's cells is written again below; one from an earlier run would mark cells of this one
file delete $folder/new_cells.txt
set report [open $folder/range_eco.rpt w]

# registers and clock gates of the release by name, the only names that survive flattening
set anchors [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$_} $name]
  if {$cut >= 0} {
    set name [string range $name 0 $cut-1]
  }
  dict set anchors $name $inst
}

proc anchor {name} {
  if {![dict exists $::anchors $name]} {
    error "range eco: the release has no register or clock gate $name"
  }
  return [dict get $::anchors $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "range eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# names take the release's escapes of bus brackets, as the netlist reader writes them
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc new_net {name} {
  set name [escaped $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# the release's cells before the change, with their masters and places
set before [cell_places]

# nets of the bindings, taken before any register input is rewired
set ties 0
proc binding_net {binding} {
  set kind [lindex $binding 0]
  switch $kind {
    net { return [new_net [lindex $binding 1]] }
    pin { return [pin_net [anchor [lindex $binding 1]] [lindex $binding 2]] }
    next { return [pin_net [anchor [lindex $binding 1]] D] }
    scan_in { return [pin_net [anchor [lindex $binding 1]] SCD] }
    scan_enable { return [pin_net [anchor [lindex $binding 1]] SCE] }
    port {
      set bterm [$::block findBTerm [lindex $binding 1]]
      if {$bterm eq "NULL"} {
        error "range eco: no port [lindex $binding 1]"
      }
      return [$bterm getNet]
    }
    const {
      set master [expr {[lindex $binding 1] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $binding 1] eq "1" ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "u_range_tie_[incr ::ties]"]
      set net [odb::dbNet_create $::block "u_range_tie_net_$::ties"]
      [$tie findITerm $pin] connect $net
      lappend ::added $tie
      return $net
    }
  }
  error "range eco: unknown binding $binding"
}

set db [ord::get_db]
set added {}
set flops {}
set gates {}
set clock_sources [dict create]
set connections {}
foreach entry $range_cells {
  lassign $entry name master flop pins
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    error "range eco: no master $master"
  }
  set inst [odb::dbInst_create $block $db_master [escaped $name]]
  if {$inst eq "NULL"} {
    error "range eco: cannot create $name"
  }
  lappend added $inst
  if {$flop} {
    lappend flops $inst
  }
  if {[string match sg13g2_slgcp_* $master]} {
    lappend gates $inst
  }
  foreach pin_binding $pins {
    lassign $pin_binding pin binding
    if {$pin eq "CLK" && [lindex $binding 0] ne "net"} {
      dict set clock_sources [$inst getName] [binding_net $binding]
      continue
    }
    lappend connections [list $inst $pin [binding_net $binding] [lindex $binding 0]]
  }
}

foreach connection $connections {
  lassign $connection inst pin net kind
  [$inst findITerm $pin] connect $net
}

# register inputs that the change takes over: D pins, and the scan data and enable of the registers that the change joins
# through their scan multiplexer
set rewired {}
foreach entry $range_rewires {
  lassign $entry register pin net_name
  set iterm [[anchor $register] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net $net_name]
  lappend rewired $old
}
# a joined register's chain link ends on its scan multiplexer's A1 pin
set scan_joins [dict create]
set join_selects [dict create]
foreach entry $range_scan_joins {
  lassign $entry register select
  set select_inst [$block findInst [escaped $select]]
  if {$select_inst eq "NULL"} {
    error "range eco: no scan join cell $select"
  }
  dict set scan_joins [anchor $register] $select_inst
  dict set join_selects $select_inst [anchor $register]
}
note "[llength $added] cells added ([llength $flops] flops, [llength $gates] clock gates), [llength $rewired] register inputs rewired,\
  [dict size $scan_joins] registers joined through their scan multiplexer"

# placement
# each new cell starts at the mean of the cells it connects to, new ones by their own estimate, and is then legalized
# into the free sites while every other cell stays where it is
proc connected_points {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $places $other_inst]} {
        lappend points [dict get $places $other_inst]
      } elseif {[$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

proc place_new {insts} {
  set places [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $insts {
      set points [connected_points $inst $places]
      if {[llength $points] == 0} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
      }
      dict set places $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
  set locked [lock_others $insts]
  foreach inst $insts {
    if {![dict exists $places $inst]} {
      error "range eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $places $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  # padding spreads the new cells over more of the free sites and leaves their neighbours room for pin access: packed
  # into the nearest gaps, 1,626 cells took a 100 um square from about 60% to 90% and the global route overflowed there
  legalize_padded $insts $::env(RANGE_PADDING)
  unlock_cells $locked
  set farthest 0
  foreach inst $insts {
    lassign [dict get $places $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
    if {$moved > [ord::microns_to_dbu 20.0]} {
      puts $::report [format "  %s legalized %.1f um from its estimate (%.1f %.1f)" [$inst getName] [ord::dbu_to_microns $moved] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {$moved > $farthest} {
      set farthest $moved
    }
  }
  return [ord::dbu_to_microns $farthest]
}

# the change's cells are placed globally among the release's cells, which stay locked: the placer spreads them by density
# over the free sites around their connections. Placed at the mean of their connections and legalized instead, 1,296 of
# 1,629 cells landed more than 20 um from their estimate (up to 245 um) in try 9, since the loop's corner is full, and setup
# read -13.8 ns after the route
proc place_global {insts} {
  set locked [lock_others $insts]
  global_placement -skip_io -density $::env(RANGE_PLACE_DENSITY)
  legalize_padded $insts $::env(RANGE_PADDING)
  unlock_cells $locked
}

set fill [remove_fill]
place_new $added
place_global $added

# a new clock gate with more than eight registers gets copies, each for up to eight of them from west to east
set copies {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $sinks] <= 8} continue
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set per_group [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$group"]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    dict set clock_sources [$copy getName] [dict get $clock_sources [$gate getName]]
    set copy_net [odb::dbNet_create $block "[$output getName]_copy$group"]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend copies $copy
  }
}
if {[llength $copies]} {
  note [format "%d clock gate copies, legalized at most %.1f um from their estimate" [llength $copies] [place_new $copies]]
  lappend added {*}$copies
}

# each new clock gate drives its registers through a clock buffer, as the release's gates do: driven by the gate alone,
# eight flops saw 536.7 ps of clock slew against 150 (r27)
set gate_buffers {}
foreach gate [concat $gates $copies] {
  set output [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(RANGE_GATE_BUFFER)] "[$gate getName]_buffer"]
  set buffered [odb::dbNet_create $block "[$output getName]_buffered"]
  $buffered setSigType [$output getSigType]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $buffered
  lappend gate_buffers $buffer
}
note [format "%d clock gate buffers, legalized at most %.1f um from their estimate" [llength $gate_buffers] \
  [place_new $gate_buffers]]
lappend added {*}$gate_buffers

# clock
# a new register or clock gate joins the tree of its clock at the nearest leaf that has room under the fanout limit of 8
proc tree_leaves {roots} {
  set leaves {}
  set todo $roots
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set sinks 0
    set loads 0
    set kinds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && ![dict exists $::new_cells $inst]} {
        lappend todo [[$inst findITerm X] getNet]
      } else {
        incr sinks
        if {[string match sg13g2_slgcp_* $master]} {
          lappend kinds gate
        } elseif {[$inst findITerm Q] ne "NULL"} {
          lappend kinds register
        } else {
          lappend kinds other
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $loads [lsort -unique $kinds]]
    }
  }
  return $leaves
}

proc tree_roots {net} {
  # up through the tree's buffers to the gate or port that drives it; a gate stands for itself and its copies
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
    return [dict get $::gate_outputs [regsub {_clone[0-9]+$} [$driver getName] {}]]
  }
  return [list $net]
}

set gate_outputs [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    dict lappend gate_outputs [regsub {_clone[0-9]+$} [$inst getName] {}] [[$inst findITerm GCLK] getNet]
  }
}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}

proc net_center {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set leaf_room [dict create]
set joined {}
set longest 0
foreach inst [concat $flops $gates $copies] {
  if {![dict exists $clock_sources [$inst getName]]} continue
  set source [dict get $clock_sources [$inst getName]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  # a register joins a net that clocks registers only, at the depth of the other registers: hung on a net that clocks
  # gates, a new flop came 1.32 ns early in scan shift (r27)
  # A new gate joins a net that clocks no register, where the release's gates and the tree's delay cells hang: hung on a
  # register leaf, a gate copy took its flops to 2.938 ns against the 2.7 ns insertion limit (r28), since a register
  # leaf's latency and the gate's own and its buffer's delays add up.
  set gate [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
  foreach leaf [tree_leaves [tree_roots $source]] {
    lassign $leaf net loads kinds
    if {!$gate && $kinds ne "register"} continue
    if {$gate && "register" in $kinds} continue
    if {[dict exists $leaf_room $net]} {
      set loads [dict get $leaf_room $net]
    }
    if {$loads >= 8} continue
    lassign [net_center $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_loads $loads
    }
  }
  if {$best eq ""} {
    error "range eco: no leaf with room on the tree of [$source getName] for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts $report [format "  %s joins %s (%d loads before) at %.1f um" [$inst getName] [$best getName] $best_loads [ord::dbu_to_microns $best_distance]]
  dict set leaf_room $best [expr {$best_loads + 1}]
  lappend joined $best
  if {$best_distance > $longest} {
    set longest $best_distance
  }
}
note [format "%d clock pins joined %d leaves, the farthest %.1f um from its leaf's centre" [llength [concat $flops $gates $copies]] \
  [llength [lsort -unique $joined]] [ord::dbu_to_microns $longest]]

# scan
# each new flop goes into the chain whose member is nearest to it, after that member and at the end of its link, so any hold
# delay on the link stays in front of the new flop; never after a chain's last member, whose clock and stage the scan step chose
set scan_enable [[$block findBTerm scan_en] getNet]
# the pin where a flop's chain link ends: its scan input, or its scan join's A1
proc scan_pin {inst} {
  if {[dict exists $::scan_joins $inst]} {
    return [[dict get $::scan_joins $inst] findITerm A1]
  }
  return [$inst findITerm SCD]
}
proc next_in_chain {net} {
  # the flop whose scan input the net reaches, through the buffers and hold delays on the link
  set todo [list $net]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[[$iterm getMTerm] getName] eq "A1" && [dict exists $::join_selects $inst]} {
        return [dict get $::join_selects $inst]
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set next [next_in_chain $net]] ne ""} {
    lappend members $next
    set net [pin_net $next Q]
  }
  lappend chains $members
}
proc chain_lengths {} {
  set lengths {}
  foreach members $::chains {
    lappend lengths [llength $members]
  }
  return $lengths
}
note "scan chains before: [join [chain_lengths] { }]"

set scan_nets {}
set longest_link 0
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [[lindex $members $index] getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $index]
        set best_distance $distance
      }
    }
  }
  lassign $best chain index
  set members [lindex $chains $chain]
  set following [lindex $members $index+1]
  set link [[scan_pin $following] getNet]
  lappend scan_nets $link
  [scan_pin $following] disconnect
  [$flop findITerm SCD] connect $link
  [scan_pin $following] connect [pin_net $flop Q]
  lset chains $chain [linsert $members $index+1 $flop]
  if {$best_distance > $longest_link} {
    set longest_link $best_distance
  }
}
note [format "scan chains with the new flops: %s, the farthest new flop %.1f um from its chain neighbour" \
  [join [chain_lengths] { }] [ord::dbu_to_microns $longest_link]]

# balance
# the scan step ordered the chains along its strips, so a chain's last member lies beside the next chain's first; flops
# move across each boundary in turn until every chain is within one flop of the others
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}
proc valid_end {inst} {
  return [expr {![string match "*.meta*" [$inst getName]] && [clock_root $inst] eq "clk_core"}]
}
proc output_input {chain} {
  # the input of the buffer that drives the chain's scan output
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "range eco: scan_out\[$chain\] has no output buffer"
}
proc reconnect {iterm net} {
  lappend ::scan_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

set total 0
foreach members $chains {
  incr total [llength $members]
}
set count [llength $chains]
set moved_flops 0
for {set chain 0} {$chain < $count - 1} {incr chain} {
  set target [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
  set members [lindex $chains $chain]
  set later [lindex $chains $chain+1]
  set surplus [expr {[llength $members] - $target}]
  # a chain may end one flop off its target where the flop at the target cannot end a chain
  foreach adjust {0 1 -1 2 -2} {
    set moving [expr {$surplus + $adjust}]
    if {$moving >= 0} {
      set end [lindex $members [expr {[llength $members] - 1 - $moving}]]
    } else {
      set end [lindex $later [expr {-$moving - 1}]]
    }
    if {[valid_end $end]} break
  }
  if {$moving > 0} {
    # the last flops of this chain go to the start of the next
    set first_moved [lindex $members end-[expr {$moving - 1}]]
    set last_moved [lindex $members end]
    set link [[scan_pin $first_moved] getNet]
    set start [[scan_pin [lindex $later 0]] getNet]
    reconnect [scan_pin $first_moved] $start
    reconnect [scan_pin [lindex $later 0]] [pin_net $last_moved Q]
    reconnect [output_input $chain] $link
    lset chains $chain [lrange $members 0 end-$moving]
    lset chains $chain+1 [concat [lrange $members end-[expr {$moving - 1}] end] $later]
  } elseif {$moving < 0} {
    # the first flops of the next chain go to the end of this one
    set moving [expr {-$moving}]
    set last [lindex $members end]
    set first_moved [lindex $later 0]
    set staying [lindex $later $moving]
    set start [[scan_pin $first_moved] getNet]
    set link [[scan_pin $staying] getNet]
    reconnect [scan_pin $first_moved] [pin_net $last Q]
    reconnect [scan_pin $staying] $start
    reconnect [output_input $chain] $link
    lset chains $chain [concat $members [lrange $later 0 $moving-1]]
    lset chains $chain+1 [lrange $later $moving end]
  }
  incr moved_flops [expr {abs($moving)}]
}
set lengths [chain_lengths]
note "scan chains after: [join $lengths { }], $moved_flops flops moved across chain boundaries"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "range eco: the scan chains are not balanced: $lengths"
}
foreach members $chains {
  if {![valid_end [lindex $members end]]} {
    error "range eco: chain ending on [[lindex $members end] getName] cannot end a chain"
  }
}

# inputs
# a new input joins the copy of its signal, through the buffers that the release has on it, whose driver is nearest and
# has room under the fanout limit, among the copies within RANGE_INPUT_COPY_DEPTH buffers of the signal's own net: on
# the deepest copies of a wide signal the change's paths begin late, since the release sized that tree for its own
# loads (r29: enable_rise_seen reached a new buf_16 through six release buffers, 1.85 ns, on the worst path left). A pin
# on scan_en takes the nearest copy at any depth, as the release's flops do: on scan_en's own net 36 new flops read
# 2.65 ns of slew against 2.51 (r30's first try).
proc copies_of {net limit} {
  set copies [list $net]
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] current depth
    set todo [lrange $todo 1 end]
    if {$depth >= $limit} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::new_cells $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend copies $output
        lappend todo [list $output [expr {$depth + 1}]]
      }
    }
  }
  return $copies
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set moved_inputs 0
set scan_tree [copies_of $scan_enable 1000]
foreach inst $added {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD}} continue
    # a scan join's chain link stays as the chain has it
    if {[[$iterm getMTerm] getName] eq "A1" && [dict exists $join_selects $inst]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # a pin on scan_en's tree, a scan join's select and scan enable gate among them, may take any of its nets and leaves
    # its own when that is over the fanout limit: on the leaf of the joined register, two leaves took nine loads (r29)
    set on_scan [expr {[lsearch -exact $scan_tree $net] >= 0}]
    set copies_here [expr {$on_scan ? $scan_tree : [copies_of $net $::env(RANGE_INPUT_COPY_DEPTH)]}]
    if {[llength $copies_here] < 2} continue
    set overfull [expr {$on_scan && [load_count $net] > 8}]
    set best [expr {$overfull ? "" : $net}]
    set best_distance ""
    foreach copy $copies_here {
      if {$copy ne $net && [load_count $copy] >= 8} continue
      if {$copy eq $net && $overfull} continue
      set point [driver_point $copy]
      if {$point eq ""} continue
      lassign $point copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "range eco: no copy of [$net getName] with room for [$inst getName]"
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
note "$moved_inputs new inputs moved to a nearer copy of their signal"

# timing
# the change is repaired on the placement estimate before its route, with every release cell as it was
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
func_timing
set release [release_cells $before]
for {set round 0} {$round < $::env(RANGE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  if {![timing_line "placement, repair round $round"]} break
  repair_change $release $::env(RANGE_SETUP_MARGIN) $::env(RANGE_HOLD_MARGIN)
  legalize_change $release
}
estimate_parasitics -placement
timing_line "placement, after repair"

# route
# the placed change is kept beside the routed one, to read the congestion from when the route misses
write_db $folder/placed.odb
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
set handle [open $folder/new_cells.txt w]
foreach inst $changed {
  puts $handle [$inst getName]
}
close $handle
note "[llength $changed] cells added with the repair's"
set touched [dict create]
foreach net [concat $rewired $scan_nets $joined] {
  touch $net
}
route_changed $changed $folder
restore_fill $fill
global_connect
note "release cells moved or resized: [release_changes $before]"
close $report

write_db $build/$::env(RANGE_OUTPUT)
