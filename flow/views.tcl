source flow/open.tcl
source flow/parasitics.tcl
read_db $build/final.odb

set views $build/views
file mkdir $views

# abstract that blocks every layer the block uses over its whole outline
write_abstract_lef -bloat_occupied_layers $views/amble_dlm.lef

# final netlist with its supply connections, and one without fill cells for simulation
write_verilog -include_pwr_gnd $views/amble_dlm.v
write_verilog -remove_cells $::env(FILL_CELLS) $views/amble_dlm_sim.v

write_corner_spefs $views
