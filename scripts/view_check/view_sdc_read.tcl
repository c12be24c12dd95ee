set mode $::env(VIEW_MODE)
set build $::env(FLOW_BUILD)
set views $build/views
set_thread_count $::env(NUM_CORES)

# routed database at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $views/amble_dlm_slow.spef

# the standalone constraints, read as they are
utl::teeStringBegin
read_sdc $views/amble_dlm_$mode.sdc
read_spef $views/amble_dlm_slow.spef
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]

utl::teeStringBegin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unchecked [llength [regexp -all -inline -line {^.+$} [utl::teeStringEnd]]]

file mkdir $views/check
set file [open $views/check/sdc_$mode.tcl w]
puts $file "dict set routed sdc $mode {warnings $warnings unchecked $unchecked setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]}"
close $file
