# boundary
# the chip may route each signal pin up to 200 um to its neighbour, which is 41 fF at the slow corner, so every input
# is driven by a mid-size kit buffer through that wire and every output sees it and one input of at most 4 fF
# the clock pins have the chip's clock tree right at them and no such wire
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.041 [all_inputs -no_clocks]
set_load 0.045 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
