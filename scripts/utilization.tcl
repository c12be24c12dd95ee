set figures {}
foreach database $::env(UTILIZATION_DBS) {
  set block [[[odb::read_db [odb::dbDatabase_create] $database] getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  lappend figures $utilization
  puts [format "%-22s cells %6d %9.0f um2  macros %7.0f um2  core %8.0f um2  utilization %.2f%%" \
    [file tail $database] $count $cells $macros $core_area $utilization]
}

# the first database is the floorplan, whose starting utilization stays at 54% within half a point under freeze
set start [lindex $figures 0]
if {abs($start - 54.0) > 0.5} {
  puts [format "utilization: starting figure %.2f%% is more than 0.5 points from 54%%" $start]
  exit 1
}
