set repository [file normalize [file join [file dirname [info script]] .. ..]]
set activity_dir $::env(POWER_ACTIVITY)
set cases {workload half_rate idle}
array set label {workload "full load (workload)" half_rate "half rate (half_rate)" idle "idle (idle)"}

# typical corner, as for the hand-off power reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog $::env(POWER_NETLIST)
link_design amble_dlm

cd $repository
read_sdc constraints/amble_dlm.sdc
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
}

set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
puts "power: [llength [get_cells -hierarchical *]] instances, [llength $sram_cells] SRAM macros"

# one activity file per case
set scene [sta::cmd_scene]
foreach case $cases {
  read_saif -scope TOP/power_harness/bench/dut $activity_dir/$case.saif
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set missing 0
  regexp {saif\s+(\d+)} $annotation -> annotated
  regexp {unannotated\s+(\d+)} $annotation -> missing
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  puts [format "%s: activity on %.1f%% of pins" $case $coverage]
  if {$coverage < 95.0} {
    puts "power: FAIL, the $case activity covers too few pins to measure power"
    exit 1
  }

  # design_power lists internal, switching, leakage and total for the design, then for registers, combinational
  # logic, clock network, macros and pads
  set design [sta::design_power $scene]
  set total($case) [lindex $design 3]
  set registers($case) [lindex $design 7]
  set logic($case) [lindex $design 11]
  set clock($case) [lindex $design 15]
  set sram($case) 0.0
  foreach cell $sram_cells {
    set sram($case) [expr {$sram($case) + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  set cells($case) [expr {$total($case) - $sram($case)}]

  set report [open $activity_dir/$case.power.rpt w]
  puts $report "$label($case), typical corner (1.20 V, 25 C), [file tail $::env(POWER_NETLIST)]"
  puts $report "[expr {$spef ne "" ? "with the parasitics of [file tail $spef]" : "without parasitics"}], activity from $case.saif"
  puts $report ""
  close $report
  report_power >> $activity_dir/$case.power.rpt
  set report [open $activity_dir/$case.power.rpt a]
  puts $report ""
  foreach {name value} [list "total" $total($case) "clock network" $clock($case) "registers" $registers($case) \
                          "combinational logic" $logic($case) "SRAM, estimate" $sram($case) "standard cells" $cells($case)] {
    puts $report [format "%-20s %8.3f mW" $name [expr {$value * 1e3}]]
  }
  puts $report ""
  puts $report "The SRAM figure rests on the macros' behavioural models and their typical-corner Liberty, so it is an estimate."
  puts $report "Standard cells are the total less the SRAM macros."
  close $report
}

# results
set columns {total clock registers logic sram cells}
set summary {}
lappend summary [format "%-10s %9s %9s %9s %9s %9s %9s %9s" case total clock_net registers logic sram_est std_cells of_full]
foreach case $cases {
  set row [format "%-10s" $case]
  foreach column $columns {
    append row [format " %9.3f" [expr {[set ${column}($case)] * 1e3}]]
  }
  append row [format " %8.1f%%" [expr {100.0 * $cells($case) / $cells(workload)}]]
  lappend summary $row
}
lappend summary "figures in mW; sram_est rests on behavioural SRAM models and is an estimate; of_full is the standard-cell share of full load"

set failed 0
foreach {case limit} {idle 15.0 half_rate 60.0} {
  set share [expr {100.0 * $cells($case) / $cells(workload)}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  lappend summary [format "%s: standard-cell power %.1f%% of full load, limit %.0f%%, %s" $case $share $limit $verdict]
  if {$share > $limit} { set failed 1 }
}

set file [open $activity_dir/power.rpt w]
puts $file [join $summary \n]
close $file
puts ""
puts [join $summary \n]
exit $failed
