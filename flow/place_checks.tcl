source flow/open.tcl
read_db $build/3_3_place.odb

set block [ord::get_db_block]
set failures {}
set report [open $build/reports/place_checks_$::env(CHECK_MODE).rpt w]

# every name in the constraints matches an object
set sdc $::env(CHECK_SDC)
tee -variable sdc_messages -quiet [list read_sdc $sdc]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
estimate_parasitics -placement

# every endpoint is timed, on one clock
# the reset ports have no input delay on purpose, since they are asynchronous and bounded by set_max_delay
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $setup_messages] ne ""} {
  lappend failures "timing setup: [string trim $setup_messages]"
}

# macros inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend memories $inst
}

# every supply pin on its net, and both nets joined from the pins down
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures in mode $::env(CHECK_MODE)"
close $report
if {[llength $failures]} {
  error "[llength $failures] placement checks failed in mode $::env(CHECK_MODE), see $build/reports/place_checks_$::env(CHECK_MODE).rpt"
}
