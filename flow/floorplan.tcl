source flow/open.tcl

read_verilog $build/results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# abc buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# one tie cell for every tied pin
# flops without a reset have RESET_B tied high, so the ties are counted in the outline too
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout $tie_library/sg13g2_tiehi/L_HI

# scan flops
# every flop becomes its scan twin before the outline is sized, so the starting utilization counts the area that scan adds
scan_replace

# outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the outline is fixed at RTL freeze, so a netlist change or an ECO's cells never move it
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)

# the core sits inside the die by the margin on every side, snapped to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - $margin - $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - $margin - $core_y0) / $row_height) * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# routing tracks
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um row pitch), which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set core [$block getCoreArea]
set core_rect_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_rect_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f%%" $cell_area $macro_area $utilization]

# the starting utilization of the frozen netlist is 54%, and a change under freeze may move it by half a point
if {abs($utilization - $::env(CORE_UTILIZATION)) > 0.5} {
  puts [format "floorplan: utilization %.2f%% is more than 0.5 points from %s%%" $utilization $::env(CORE_UTILIZATION)]
}

write_db $build/2_1_floorplan.odb
