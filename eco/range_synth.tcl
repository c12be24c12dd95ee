# the release synthesis, with the range modules kept whole so that the ECO can lift them into the routed database
set handle [open [file join [file dirname [info script]] .. flow synth.tcl]]
set script [read $handle]
close $handle

set anchor "hierarchy -check -top \$::env(DESIGN_NAME)\n"
if {[string first $anchor $script] < 0} {
  error "flow/synth.tcl no longer reads the hierarchy as this script expects"
}
set script [string map [list $anchor "${anchor}setattr -mod -set keep_hierarchy 1 loop_range$* csr_range$*\n"] $script]
uplevel #0 $script

write_json $::env(RESULTS_DIR)/range_logic.json
