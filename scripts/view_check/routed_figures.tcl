set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set build $::env(FLOW_BUILD)
set views $build/views
set work $views/check
file mkdir $work
set_thread_count $::env(NUM_CORES)

# routed database at one corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $views/amble_dlm_$corner.spef

# the view's constraints as the timing model reads them
# port delays, boundary cells, derates and uncertainty are left out, since write_timing_model sets them aside
# or is given none, so the database is timed under exactly the conditions that the Liberty was written in
set file [open $views/amble_dlm_$mode.sdc]
set kept {}
set port_load 0.0
foreach line [split [read $file] \n] {
  if {[regexp {^set_load .*-pin_load ([0-9.]+) \[get_ports \{(.*)\}\]} $line -> load name]
      && [get_property [get_ports $name] direction] eq "output"} {
    set port_load [expr {max($port_load, $load)}]
  }
  if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load|set_timing_derate)\M} $line]} {
    lappend kept $line
  }
}
close $file
set constraints $work/constraints_${mode}_$corner.sdc
set file [open $constraints w]
puts $file [join $kept \n]
close $file
read_sdc $constraints
set_clock_uncertainty 0 [all_clocks]

# a zero delay at each port against its own clock, and the view's load on the outputs
set groups {
  clk_core input {smp_i[*] smp_q[*] smp_valid smp_start}
  clk_core output {eq_gain[*] eq_tilt[*] eq_strobe irq}
  clk_reg input {reg_req reg_we reg_addr[*] reg_wdata[*]}
  clk_reg output {reg_ack reg_rdata[*]}
}
if {$mode eq "func"} {
  foreach {clock direction names} $groups {
    set ports [get_ports $names]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
      set_load $port_load $ports
    }
  }
}

# the loads are timed only once the parasitics are read again
read_spef $views/amble_dlm_$corner.spef

set figures [open $work/routed_${mode}_$corner.tcl w]
puts $figures "dict set routed $mode $corner port_load $port_load"

# mean arrival at the registers, as the port budgets count it
source /opt/signoff/sdc.tcl
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
foreach clock $clocks {
  puts $figures "dict set routed $mode $corner mean $clock [mean_clock_arrival $clock]"
}

# clock latency at registers and SRAM clock pins
set sinks [all_registers -edge_triggered -clock_pins]
set sram_sinks {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_sinks {*}[get_pins -of_objects $sram -filter "name =~ *_CLK && name !~ *BIST*"]
}
foreach clock $clocks {
  foreach {set pins} [list registers $sinks memories $sram_sinks] {
    set early 1e9
    set late -1e9
    foreach pin $pins {
      if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} continue
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    if {$late >= 0} {
      puts $figures "dict set routed $mode $corner latency $clock $set {$early $late}"
    }
  }
}

# port figures in func
# with no uncertainty, an input's setup requirement is the period less its slack and its hold requirement the
# negative hold slack, and an output's clock-to-output is the period less its setup slack or its hold slack
if {$mode eq "func"} {
  foreach {clock direction names} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $names] {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      set name [get_full_name $port]
      if {$direction eq "input"} {
        puts $figures "dict set routed $mode $corner port {$name} {setup [expr {$period - $setup}] hold [expr {-$hold}]}"
      } else {
        puts $figures "dict set routed $mode $corner port {$name} {late [expr {$period - $setup}] early $hold}"
      }
    }
  }

  # pin shapes of the routed database
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts $figures "dict set routed outline {[expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]}"
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
          [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
      }
    }
    puts $figures "dict set routed pins {[$bterm getName]} {[lsort $shapes]}"
  }
}
close $figures
