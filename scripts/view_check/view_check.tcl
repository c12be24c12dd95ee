set build $::env(FLOW_BUILD)
set views $build/views
set work $views/check
set corners {slow fast}

# a view may differ from the routed database by this much at any port, in ns
set tolerance 0.010

# the specification's clocks (period, setup and hold uncertainty), port budgets and insertion limit
set clock_specs {
  clk_core {7.2727 0.2182 0.05}
  clk_reg {50.0 1.5 0.05}
}
set port_groups {
  smp_* clk_core input {smp_i[*] smp_q[*] smp_valid smp_start} 2.9
  {eq_*, irq} clk_core output {eq_gain[*] eq_tilt[*] eq_strobe irq} 3.6
  {reg_* inputs} clk_reg input {reg_req reg_we reg_addr[*] reg_wdata[*]} 22.5
  {reg_ack, reg_rdata} clk_reg output {reg_ack reg_rdata[*]} 22.5
}
set insertion_limit 2.7

# the specification's pin edges and layers
set pin_edges {
  west {smp_*}
  east {eq_*}
  north {reg_* irq clk_reg rst_reg_n}
  south {clk_core rst_core_n test_mode scan_*}
}
set signal_layers {Metal2 Metal3 Metal4}
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layers {TopVia2 TopMetal2}

set failures 0
set report {}
proc report_line {text} {
  global report
  lappend report $text
}
proc verdict {pass} {
  global failures
  if {$pass} {
    return pass
  }
  incr failures
  return FAIL
}
proc report_item {text pass} {
  report_line [format "%-92s %s" $text [verdict $pass]]
}

# figures of the routed database, from one session for each mode and corner
set routed [dict create]
foreach mode {func shift} {
  foreach corner $corners {
    source $work/routed_${mode}_$corner.tcl
  }
  source $work/sdc_$mode.tcl
}

# abstract and both timing models
read_lef $::env(TECH_LEF)
read_lef $views/amble_dlm.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/amble_dlm_$corner.lib
}

# empty top whose ports are the block's pins
set master [[ord::get_db] findMaster amble_dlm]
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set base [$mterm getName]
  set bits {}
  regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bits
  dict lappend widths $base {*}$bits
  dict set directions $base [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {base bits} $widths {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set file [open $work/top.v w]
puts $file "module top ([join [dict keys $widths] {, }]);"
puts $file [join $declarations \n]
puts $file "  amble_dlm u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
read_verilog $work/top.v
link_design top

# block placed in R0 with 100 um around it
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set margin [expr {100 * $scale}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set inst [$block findInst u_block]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set outline [$inst getBBox]

proc microns {value} {
  global scale
  return [expr {double($value) / $scale}]
}
proc same_shapes {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach shape $first other $second {
    if {[lindex $shape 0] ne [lindex $other 0]} {
      return 0
    }
    foreach a [lrange $shape 1 end] b [lrange $other 1 end] {
      if {abs($a - $b) > 0.0005} {
        return 0
      }
    }
  }
  return 1
}

# outline
lassign [dict get $routed outline] routed_width routed_height
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
report_item [format "outline %.3f x %.3f um, routed die %.3f x %.3f um" $width $height $routed_width $routed_height] \
  [expr {abs($width - $routed_width) < 0.0005 && abs($height - $routed_height) < 0.0005}]

# pins
set misplaced {}
set wrong_layer {}
set unmatched {}
set signal_count 0
set supply_straps {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {![dict exists $routed pins $name] || ![same_shapes [lsort $shapes] [dict get $routed pins $name]]} {
    lappend unmatched $name
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_straps "$name [llength $shapes]"
    foreach shape $shapes {
      if {[lindex $shape 0] ne "TopMetal1"} {
        lappend wrong_layer $name
      }
    }
    continue
  }

  incr signal_count
  set expected ""
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set box [[$inst findITerm $name] getBBox]
  set found {}
  if {[$box xMin] == [$outline xMin]} { lappend found west }
  if {[$box xMax] == [$outline xMax]} { lappend found east }
  if {[$box yMax] == [$outline yMax]} { lappend found north }
  if {[$box yMin] == [$outline yMin]} { lappend found south }
  if {$found ne $expected} {
    lappend misplaced "$name on '$found', not $expected"
  }
  foreach shape $shapes {
    if {[lindex $shape 0] ni $signal_layers} {
      lappend wrong_layer $name
    }
  }
}
foreach name [dict keys [dict get $routed pins]] {
  if {![dict exists $routed pins $name] || [$master findMTerm $name] eq "NULL"} {
    lappend unmatched $name
  }
}
report_item "$signal_count signal pins on the specification's edges" [expr {![llength $misplaced]}]
foreach text $misplaced {
  report_line "  $text"
}
report_item "signal pins on Metal2 to Metal4, supply straps ([join $supply_straps {, }]) on TopMetal1" \
  [expr {![llength $wrong_layer] && [llength $supply_straps] == 2}]
foreach name [lsort -unique $wrong_layer] {
  report_line "  wrong layer: $name"
}
report_item "every pin shape as in the routed database" [expr {![llength $unmatched]}]
foreach name [lsort -unique $unmatched] {
  report_line "  differs: $name"
}

# obstruction and the chip's layers
set covered {}
set chip_shapes 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in $chip_layers} {
    incr chip_shapes
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in $chip_layers} {
        incr chip_shapes
      }
    }
  }
}
set open_layers {}
foreach layer $obstructed_layers {
  if {$layer ni $covered} {
    lappend open_layers $layer
  }
}
report_item "obstruction over the whole outline on Metal1 to TopMetal1" [expr {![llength $open_layers]}]
if {[llength $open_layers]} {
  report_line "  open: $open_layers"
}
report_item "no pin or obstruction on TopVia2 or TopMetal2 ($chip_shapes shapes)" [expr {$chip_shapes == 0}]

# standalone constraints
foreach mode {func shift} {
  set file [open $views/amble_dlm_$mode.sdc]
  set sourced [regexp -line {^\s*source\M} [read $file]]
  close $file
  set read [dict get $routed sdc $mode]
  report_item [format "%s SDC alone: %s, %d warnings, %d check_setup findings, slow setup %+.3f hold %+.3f ns" \
    $mode [expr {$sourced ? "sources a file" : "no source"}] [dict get $read warnings] [dict get $read unchecked] \
    [dict get $read setup] [dict get $read hold]] \
    [expr {!$sourced && [dict get $read warnings] == 0 && [dict get $read unchecked] == 0}]
}
report_line ""

# clock tree paths that a Liberty gives a clock pin
proc tree_paths {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths [dict create]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return $paths
  }
  set body [string range $text $start [string first "\n    \}" $text $start]]
  foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]
        && [regexp {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $group -> value]} {
      dict set paths $side $value
    }
  }
  return $paths
}

# zero delay at each port against its own clock, and no uncertainty, so that each figure reads back one arc
set port_load [dict get $routed func slow port_load]
dict for {clock spec} $clock_specs {
  create_clock -name $clock -period [lindex $spec 0] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach {label clock direction names budget} $port_groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $names]
  } else {
    set_output_delay 0 -clock $clock [get_ports $names]
    set_load $port_load [get_ports $names]
  }
}

proc worst_slack {port corner side direction} {
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -corner $corner -path_delay $side \
    -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# an input's setup requirement is the period less its setup slack and its hold requirement its negative hold slack
# an output's latest clock-to-output is the period less its setup slack and its earliest the hold slack
foreach corner $corners {
  set mean [dict get $routed func $corner mean]
  report_line [format "%s corner, mean clock arrival at the registers %s, output load %.0f fF" $corner \
    [join [lmap {clock value} $mean {format "%s %.3f ns" $clock $value}] ", "] [expr {$port_load * 1e3}]]
  report_line [format "%-26s %-19s %8s %8s %7s %10s %8s  %s" figure ports Liberty routed diff limit margin result]
  foreach {label clock direction names budget} $port_groups {
    lassign [dict get $clock_specs $clock] period setup_uncertainty hold_uncertainty
    set arrival [dict get $mean $clock]
    if {$direction eq "input"} {
      set rows [list "setup requirement" setup max 1 [expr {$period - $setup_uncertainty - $arrival - $budget}] \
                     "hold requirement" hold min 1 [expr {$arrival - $hold_uncertainty}]]
    } else {
      set rows [list "clock-to-output, latest" late max 1 [expr {$arrival + $period - $setup_uncertainty - $budget}] \
                     "clock-to-output, earliest" early min -1 [expr {$arrival + $hold_uncertainty}]]
    }
    foreach {figure key side sense limit} $rows {
      set worst ""
      set routed_worst ""
      set difference 0.0
      set missing {}
      foreach port [get_ports $names] {
        set name [get_full_name $port]
        set slack [worst_slack $port $corner $side $direction]
        if {$slack eq "" || ![dict exists $routed func $corner port $name $key]} {
          lappend missing $name
          continue
        }
        switch $key {
          setup - late { set value [expr {$period - $slack}] }
          hold { set value [expr {-$slack}] }
          early { set value $slack }
        }
        set other [dict get $routed func $corner port $name $key]
        if {abs($value - $other) > $difference} {
          set difference [expr {abs($value - $other)}]
          set farthest [format "%s: Liberty %.3f, routed %.3f" $name $value $other]
        }
        if {$worst eq "" || $sense * ($value - $worst) > 0} {
          set worst $value
        }
        if {$routed_worst eq "" || $sense * ($other - $routed_worst) > 0} {
          set routed_worst $other
        }
      }
      if {[llength $missing]} {
        report_item "$figure $label: no arc or no routed figure at [join $missing {, }]" 0
        continue
      }
      set margin [expr {$sense * ($limit - $worst)}]
      report_line [format "%-26s %-19s %8.3f %8.3f %7.3f %3s %6.3f %8.3f  %s" $figure $label $worst $routed_worst \
        $difference [expr {$sense > 0 ? "<=" : ">="}] $limit $margin [verdict [expr {$margin >= 0 && $difference <= $tolerance}]]]
      if {$difference > $tolerance} {
        report_line "  $farthest"
      }
    }
  }

  # clock insertion, the Liberty's clock tree paths against the latency at registers and SRAM clock pins
  foreach clock [dict keys $clock_specs] {
    set paths [tree_paths $views/amble_dlm_$corner.lib $clock]
    set spans [dict values [dict get $routed func $corner latency $clock]]
    set routed_paths [dict create min [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
                                  max [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
    foreach {figure side} {"clock insertion, latest" max "clock insertion, earliest" min} {
      if {![dict exists $paths $side]} {
        report_item "$figure $clock: no ${side}_clock_tree_path in the Liberty" 0
        continue
      }
      set value [dict get $paths $side]
      set other [dict get $routed_paths $side]
      set difference [expr {abs($value - $other)}]
      if {$clock eq "clk_core" && $side eq "max"} {
        set margin [expr {$insertion_limit - $value}]
        report_line [format "%-26s %-19s %8.3f %8.3f %7.3f %3s %6.3f %8.3f  %s" $figure $clock $value $other $difference <= \
          $insertion_limit $margin [verdict [expr {$margin >= 0 && $difference <= $tolerance}]]]
      } else {
        report_line [format "%-26s %-19s %8.3f %8.3f %7.3f %19s  %s" $figure $clock $value $other $difference "" \
          [verdict [expr {$difference <= $tolerance}]]]
      }
    }
  }
  report_line ""
}

# clock arrival in both modes
report_line "clk_core arrival at registers and SRAM clock pins in the routed database (ns)"
report_line [format "%-6s %-6s %8s %8s %8s" mode corner earliest mean latest]
foreach mode {func shift} {
  foreach corner $corners {
    set spans [dict values [dict get $routed $mode $corner latency clk_core]]
    report_line [format "%-6s %-6s %8.3f %8.3f %8.3f" $mode $corner [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
      [dict get $routed $mode $corner mean clk_core] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
  }
}
report_line ""
report_line "Every figure is without OCV derates and port driver, as write_timing_model takes them. Diff is the largest"
report_line "difference at one port between the Liberty and the routed database, at most [format %.3f $tolerance] ns."
report_line [expr {$failures ? "view_check: FAIL ($failures)" : "view_check: pass"}]

set file [open $work/view_check.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
exit [expr {$failures > 0}]
