set build $::env(FLOW_BUILD)
read_db $build/3_3_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set results {}

proc check {name passed detail} {
  global results
  lappend results [list [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc close_to {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# flow settings
check "setting utilization" [close_to $::env(CORE_UTILIZATION) 54 0] "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
check "setting aspect ratio" [close_to $::env(DIE_ASPECT_RATIO) 1.5 0] "DIE_ASPECT_RATIO $::env(DIE_ASPECT_RATIO)"
check "setting scan chains" [expr {$::env(SCAN_CHAINS) == 8}] "SCAN_CHAINS $::env(SCAN_CHAINS)"
check "setting routing layers" [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $::env(MAX_ROUTING_LAYER) eq "TopMetal1"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check "setting channels" [close_to $::env(MACRO_CHANNEL) 80 8] "MACRO_CHANNEL $::env(MACRO_CHANNEL)"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check "outline 3:2" [close_to $ratio 1.5 0.001] [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
check "outline at freeze" [expr {$die_area <= 2918400.0}] [format "die area %.0f um2, at most 2918400" $die_area]

# starting utilization on the floorplan, scan flops in
set start [odb::read_db [odb::dbDatabase_create] $build/2_4_grid.odb]
set start_block [[$start getChip] getBlock]
set area 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    continue
  } elseif {[$master isSequential] && [$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$master isSequential] && [$master findMTerm GATE] eq "NULL"} {
    incr plain_flops
  }
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$start_core dx]] * [microns [$start_core dy]])}]
check "starting utilization" [close_to $utilization 54.0 0.5] [format "%.2f%% with %d scan flops and %d plain flops" $utilization $scan_flops $plain_flops]
check "scan flops at the floorplan" [expr {$plain_flops == 0 && $scan_flops > 0}] "$plain_flops flops without a scan input"

# memories, rows and orientations
set halo [ord::microns_to_dbu $::env(MACRO_PLACE_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name {u_coef u_dly0 u_dly1 u_dly2 u_bank1 u_acc u_bank0 u_hist} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  check "memory $name" [expr {[llength $found] == 1}] "[llength $found] instances"
  set memory($name) [lindex $found 0]
  set box($name) [$memory($name) getBBox]
}
foreach {row orientation names} {top R0 {u_coef u_dly0} upper MX {u_dly1 u_dly2} lower R0 {u_bank1 u_acc} bottom MX {u_bank0 u_hist}} {
  lassign $names west east
  set orients [list [$memory($west) getOrient] [$memory($east) getOrient]]
  check "row $row orientation" [expr {$orients eq [list $orientation $orientation]}] "$names $orients"
  check "row $row order" [expr {[$box($west) yMin] == [$box($east) yMin] && [$box($west) xMax] < [$box($east) xMin]}] \
    [format "%s at y %.2f, %s at y %.2f" $west [microns [$box($west) yMin]] $east [microns [$box($east) yMin]]]
}
check "top row at the north edge" [expr {[$core yMax] - [$box(u_coef) yMax] < $row_height}] \
  [format "%.2f um below the core" [microns [expr {[$core yMax] - [$box(u_coef) yMax]}]]]
check "bottom row at the south edge" [expr {[$box(u_bank0) yMin] == [$core yMin]}] ""
check "middle rows back to back" [expr {[$box(u_bank1) yMax] <= [$box(u_dly1) yMin] && [$box(u_dly1) yMin] - [$box(u_bank1) yMax] <= $halo + $row_height}] \
  [format "gap %.2f um" [microns [expr {[$box(u_dly1) yMin] - [$box(u_bank1) yMax]}]]]
set channel [ord::microns_to_dbu [expr {$::env(MACRO_CHANNEL) - 1.0}]]
set west_channel [expr {min([$box(u_dly1) xMin], [$box(u_bank1) xMin]) - [$core xMin]}]
set centre_channel [expr {[$box(u_acc) xMin] - max([$box(u_dly2) xMax], [$box(u_bank1) xMax])}]
check "west channel" [expr {$west_channel >= $channel}] [format "%.2f um" [microns $west_channel]]
check "centre channel" [expr {$centre_channel >= $channel}] [format "%.2f um" [microns $centre_channel]]

# keep-outs
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach name [array names box] {
    if {[$cell xMax] > [$box($name) xMin] - $halo && [$cell xMin] < [$box($name) xMax] + $halo &&
        [$cell yMax] > [$box($name) yMin] - $halo && [$cell yMin] < [$box($name) yMax] + $halo} {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
check "keep-outs" [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a halo [lrange $intruders 0 4]"

# pin sides
set sides {
  west {smp_*}
  east {eq_*}
  north {reg_* irq clk_reg rst_reg_n}
  south {clk_core rst_core_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pin [$bterm getBBox]
  set distances [dict create \
    west [expr {[$pin xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin xMax]}] \
    south [expr {[$pin yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# layers
set top_metal2 [$tech findLayer TopMetal2]
set top_metal1_level [[$tech findLayer TopMetal1] getRoutingLevel]
set on_top_metal2 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_metal2} {
        incr on_top_metal2
      }
    }
  }
}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_metal1_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "nothing on TopMetal2" [expr {$on_top_metal2 == 0 && [llength $high_pins] == 0}] \
  "$on_top_metal2 supply shapes, [llength $high_pins] pins above TopMetal1"

# scan chains, traced from each scan_in through the scan inputs and any buffers to a scan_out
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

# the port that clocks a register, through buffers and clock gates
proc clock_port {inst} {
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

set all_scan 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr all_scan
  }
}
set lengths {}
set broken {}
set meta_ends {}
set visited 0
for {set chain 0} {$chain < 8} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set loads [scan_loads [$input getNet]]
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend broken "chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $loads] scan loads"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $next]} {
      lappend broken "chain $chain ends on $next"
      break
    }
    incr length
    set last $next
    set loads [scan_loads [[$next findITerm Q] getNet]]
    if {$length > $all_scan} {
      lappend broken "chain $chain loops"
      break
    }
  }
  if {$last ne "" && ([string match "*.meta*" [$last getName]] || [clock_port $last] ne "clk_core")} {
    lappend meta_ends "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
  incr visited $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check "scan chains traced" [expr {[llength $broken] == 0}] "[llength $broken] breaks [lrange $broken 0 3]"
check "scan chains cover every flop" [expr {$visited == $all_scan}] "$visited of $all_scan scan flops"
check "scan chains balanced" [expr {$longest - $shortest <= 1}] "lengths $lengths"
check "scan chain ends" [expr {[llength $meta_ends] == 0}] "$meta_ends"

# scan enable reaches every scan flop
set enabled 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr enabled
    }
  }
}
check "scan enable" [expr {$enabled == $all_scan}] "$enabled of $all_scan scan flops on scan_en"

# report
set failed 0
set report [open $build/reports/check_floorplan.rpt w]
foreach result $results {
  lassign $result verdict name detail
  set line [format "%-4s %-32s %s" $verdict $name $detail]
  puts $line
  puts $report $line
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
close $report
if {$failed} {
  puts "check_floorplan: $failed of [llength $results] checks failed"
  exit 1
}
puts "check_floorplan: all [llength $results] checks passed"
