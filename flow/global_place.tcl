source flow/open.tcl
read_db $build/2_4_grid.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl

# routing resources seen by the placer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# supplies of the cells added here
global_connect

write_db $build/3_1_global_place.odb
