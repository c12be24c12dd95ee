include = "signoff/amble_dlm.limits.toml"
# release 2.1: the patched copy of the tree that make writes
design = "build/range/src/design.json"

# 62,000 cells and eight memories, flat
patience = 4

[files]
synth = "build/range/flow/results/1_synth.v"
odb = "build/range/flow/final.odb"
gds = "build/range/flow/final.gds"

# the ECO starts from release 2.0's routed database
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change adds cells and connections (netlist, logic), its registers and gates join the clock tree (clock_tree), and its cells stand on the base layers in sites that fill held before (base_layers)"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/amble_dlm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amble_dlm_shift.sdc"]

# a mid-size kit buffer drives every input, and every output sees up to 200 um of route and one input at its neighbour
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 45

# tester budgets in shift, 40% of the 40 ns period, the scan ports' included
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan ports in func, with the budgets of the sample inputs and the equalizer outputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the placement stage stitches eight chains from scan_in to scan_out, with scan_en on every flop's scan enable"

# register port request, acknowledge and echo
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "access_ack", "access_request"]
stages = 3
reason = "four-phase handshake, each level through a three-flop synchronizer whose first flop is also cleared by the sending domain's reset"

# register port address and data, copied once into clk_core
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_address", "u_reg_port.hold_write", "u_reg_port.hold_write_data"]
to = ["access_address", "access_write", "access_write_data"]
reason = "held in clk_reg from the rise of the request until its echo returns, and loaded once into the core's capture registers through a clock gate that only the rise of the synchronized request opens, three core cycles after the first synchronizer flop takes the request; the echo is taken after the capture, so the holding registers stay until it is done"

[[crossing]]
scheme = "qualified"
from = ["access_read_data"]
to = ["reg_rdata"]
reason = "held in clk_core while the acknowledge is up, and captured through a clock gate that the synchronized acknowledge enables"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core and register reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the register and core reset synchronizers"

# power on the sustained workload, fed where the chip's TopMetal2 straps cross the TopMetal1 supply pins
# the chip grid is taken as horizontal TopMetal2 straps every 100 um, alternating VDD and VSS, so each rail is fed every 200 um along every one of its straps
[power]
workload = "+case=workload"
sources.VDD = [
  ["TopMetal1", 60.48, 100.0], ["TopMetal1", 60.48, 300.0], ["TopMetal1", 60.48, 500.0], ["TopMetal1", 60.48, 700.0],
  ["TopMetal1", 60.48, 900.0], ["TopMetal1", 60.48, 1100.0], ["TopMetal1", 60.48, 1300.0], ["TopMetal1", 110.88, 100.0],
  ["TopMetal1", 110.88, 300.0], ["TopMetal1", 110.88, 500.0], ["TopMetal1", 110.88, 700.0], ["TopMetal1", 110.88, 900.0],
  ["TopMetal1", 110.88, 1100.0], ["TopMetal1", 110.88, 1300.0], ["TopMetal1", 161.28, 100.0], ["TopMetal1", 161.28, 300.0],
  ["TopMetal1", 161.28, 500.0], ["TopMetal1", 161.28, 700.0], ["TopMetal1", 161.28, 900.0], ["TopMetal1", 161.28, 1100.0],
  ["TopMetal1", 161.28, 1300.0], ["TopMetal1", 211.68, 100.0], ["TopMetal1", 211.68, 300.0], ["TopMetal1", 211.68, 500.0],
  ["TopMetal1", 211.68, 700.0], ["TopMetal1", 211.68, 900.0], ["TopMetal1", 211.68, 1100.0], ["TopMetal1", 211.68, 1300.0],
  ["TopMetal1", 262.08, 100.0], ["TopMetal1", 262.08, 300.0], ["TopMetal1", 262.08, 500.0], ["TopMetal1", 262.08, 700.0],
  ["TopMetal1", 262.08, 900.0], ["TopMetal1", 262.08, 1100.0], ["TopMetal1", 262.08, 1300.0], ["TopMetal1", 312.48, 100.0],
  ["TopMetal1", 312.48, 300.0], ["TopMetal1", 312.48, 500.0], ["TopMetal1", 312.48, 700.0], ["TopMetal1", 312.48, 900.0],
  ["TopMetal1", 312.48, 1100.0], ["TopMetal1", 312.48, 1300.0], ["TopMetal1", 362.88, 100.0], ["TopMetal1", 362.88, 300.0],
  ["TopMetal1", 362.88, 500.0], ["TopMetal1", 362.88, 700.0], ["TopMetal1", 362.88, 900.0], ["TopMetal1", 362.88, 1100.0],
  ["TopMetal1", 362.88, 1300.0], ["TopMetal1", 413.28, 100.0], ["TopMetal1", 413.28, 300.0], ["TopMetal1", 413.28, 500.0],
  ["TopMetal1", 413.28, 700.0], ["TopMetal1", 413.28, 900.0], ["TopMetal1", 413.28, 1100.0], ["TopMetal1", 413.28, 1300.0],
  ["TopMetal1", 463.68, 100.0], ["TopMetal1", 463.68, 300.0], ["TopMetal1", 463.68, 500.0], ["TopMetal1", 463.68, 700.0],
  ["TopMetal1", 463.68, 900.0], ["TopMetal1", 463.68, 1100.0], ["TopMetal1", 463.68, 1300.0], ["TopMetal1", 514.08, 100.0],
  ["TopMetal1", 514.08, 300.0], ["TopMetal1", 514.08, 500.0], ["TopMetal1", 514.08, 700.0], ["TopMetal1", 514.08, 900.0],
  ["TopMetal1", 514.08, 1100.0], ["TopMetal1", 514.08, 1300.0], ["TopMetal1", 564.48, 100.0], ["TopMetal1", 564.48, 300.0],
  ["TopMetal1", 564.48, 500.0], ["TopMetal1", 564.48, 700.0], ["TopMetal1", 564.48, 900.0], ["TopMetal1", 564.48, 1100.0],
  ["TopMetal1", 564.48, 1300.0], ["TopMetal1", 614.88, 100.0], ["TopMetal1", 614.88, 300.0], ["TopMetal1", 614.88, 500.0],
  ["TopMetal1", 614.88, 700.0], ["TopMetal1", 614.88, 900.0], ["TopMetal1", 614.88, 1100.0], ["TopMetal1", 614.88, 1300.0],
  ["TopMetal1", 665.28, 100.0], ["TopMetal1", 665.28, 300.0], ["TopMetal1", 665.28, 500.0], ["TopMetal1", 665.28, 700.0],
  ["TopMetal1", 665.28, 900.0], ["TopMetal1", 665.28, 1100.0], ["TopMetal1", 665.28, 1300.0], ["TopMetal1", 715.68, 100.0],
  ["TopMetal1", 715.68, 300.0], ["TopMetal1", 715.68, 500.0], ["TopMetal1", 715.68, 700.0], ["TopMetal1", 715.68, 900.0],
  ["TopMetal1", 715.68, 1100.0], ["TopMetal1", 715.68, 1300.0], ["TopMetal1", 766.08, 100.0], ["TopMetal1", 766.08, 300.0],
  ["TopMetal1", 766.08, 500.0], ["TopMetal1", 766.08, 700.0], ["TopMetal1", 766.08, 900.0], ["TopMetal1", 766.08, 1100.0],
  ["TopMetal1", 766.08, 1300.0], ["TopMetal1", 816.48, 100.0], ["TopMetal1", 816.48, 300.0], ["TopMetal1", 816.48, 500.0],
  ["TopMetal1", 816.48, 700.0], ["TopMetal1", 816.48, 900.0], ["TopMetal1", 816.48, 1100.0], ["TopMetal1", 816.48, 1300.0],
  ["TopMetal1", 866.88, 100.0], ["TopMetal1", 866.88, 300.0], ["TopMetal1", 866.88, 500.0], ["TopMetal1", 866.88, 700.0],
  ["TopMetal1", 866.88, 900.0], ["TopMetal1", 866.88, 1100.0], ["TopMetal1", 866.88, 1300.0], ["TopMetal1", 917.28, 100.0],
  ["TopMetal1", 917.28, 300.0], ["TopMetal1", 917.28, 500.0], ["TopMetal1", 917.28, 700.0], ["TopMetal1", 917.28, 900.0],
  ["TopMetal1", 917.28, 1100.0], ["TopMetal1", 917.28, 1300.0], ["TopMetal1", 967.68, 100.0], ["TopMetal1", 967.68, 300.0],
  ["TopMetal1", 967.68, 500.0], ["TopMetal1", 967.68, 700.0], ["TopMetal1", 967.68, 900.0], ["TopMetal1", 967.68, 1100.0],
  ["TopMetal1", 967.68, 1300.0], ["TopMetal1", 1018.08, 100.0], ["TopMetal1", 1018.08, 300.0], ["TopMetal1", 1018.08, 500.0],
  ["TopMetal1", 1018.08, 700.0], ["TopMetal1", 1018.08, 900.0], ["TopMetal1", 1018.08, 1100.0], ["TopMetal1", 1018.08, 1300.0],
  ["TopMetal1", 1068.48, 100.0], ["TopMetal1", 1068.48, 300.0], ["TopMetal1", 1068.48, 500.0], ["TopMetal1", 1068.48, 700.0],
  ["TopMetal1", 1068.48, 900.0], ["TopMetal1", 1068.48, 1100.0], ["TopMetal1", 1068.48, 1300.0], ["TopMetal1", 1118.88, 100.0],
  ["TopMetal1", 1118.88, 300.0], ["TopMetal1", 1118.88, 500.0], ["TopMetal1", 1118.88, 700.0], ["TopMetal1", 1118.88, 900.0],
  ["TopMetal1", 1118.88, 1100.0], ["TopMetal1", 1118.88, 1300.0], ["TopMetal1", 1169.28, 100.0], ["TopMetal1", 1169.28, 300.0],
  ["TopMetal1", 1169.28, 500.0], ["TopMetal1", 1169.28, 700.0], ["TopMetal1", 1169.28, 900.0], ["TopMetal1", 1169.28, 1100.0],
  ["TopMetal1", 1169.28, 1300.0], ["TopMetal1", 1219.68, 100.0], ["TopMetal1", 1219.68, 300.0], ["TopMetal1", 1219.68, 500.0],
  ["TopMetal1", 1219.68, 700.0], ["TopMetal1", 1219.68, 900.0], ["TopMetal1", 1219.68, 1100.0], ["TopMetal1", 1219.68, 1300.0],
  ["TopMetal1", 1270.08, 100.0], ["TopMetal1", 1270.08, 300.0], ["TopMetal1", 1270.08, 500.0], ["TopMetal1", 1270.08, 700.0],
  ["TopMetal1", 1270.08, 900.0], ["TopMetal1", 1270.08, 1100.0], ["TopMetal1", 1270.08, 1300.0], ["TopMetal1", 1320.48, 100.0],
  ["TopMetal1", 1320.48, 300.0], ["TopMetal1", 1320.48, 500.0], ["TopMetal1", 1320.48, 700.0], ["TopMetal1", 1320.48, 900.0],
  ["TopMetal1", 1320.48, 1100.0], ["TopMetal1", 1320.48, 1300.0], ["TopMetal1", 1370.88, 100.0], ["TopMetal1", 1370.88, 300.0],
  ["TopMetal1", 1370.88, 500.0], ["TopMetal1", 1370.88, 700.0], ["TopMetal1", 1370.88, 900.0], ["TopMetal1", 1370.88, 1100.0],
  ["TopMetal1", 1370.88, 1300.0], ["TopMetal1", 1421.28, 100.0], ["TopMetal1", 1421.28, 300.0], ["TopMetal1", 1421.28, 500.0],
  ["TopMetal1", 1421.28, 700.0], ["TopMetal1", 1421.28, 900.0], ["TopMetal1", 1421.28, 1100.0], ["TopMetal1", 1421.28, 1300.0],
  ["TopMetal1", 1471.68, 100.0], ["TopMetal1", 1471.68, 300.0], ["TopMetal1", 1471.68, 500.0], ["TopMetal1", 1471.68, 700.0],
  ["TopMetal1", 1471.68, 900.0], ["TopMetal1", 1471.68, 1100.0], ["TopMetal1", 1471.68, 1300.0], ["TopMetal1", 1522.08, 100.0],
  ["TopMetal1", 1522.08, 300.0], ["TopMetal1", 1522.08, 500.0], ["TopMetal1", 1522.08, 700.0], ["TopMetal1", 1522.08, 900.0],
  ["TopMetal1", 1522.08, 1100.0], ["TopMetal1", 1522.08, 1300.0], ["TopMetal1", 1572.48, 100.0], ["TopMetal1", 1572.48, 300.0],
  ["TopMetal1", 1572.48, 500.0], ["TopMetal1", 1572.48, 700.0], ["TopMetal1", 1572.48, 900.0], ["TopMetal1", 1572.48, 1100.0],
  ["TopMetal1", 1572.48, 1300.0], ["TopMetal1", 1622.88, 100.0], ["TopMetal1", 1622.88, 300.0], ["TopMetal1", 1622.88, 500.0],
  ["TopMetal1", 1622.88, 700.0], ["TopMetal1", 1622.88, 900.0], ["TopMetal1", 1622.88, 1100.0], ["TopMetal1", 1622.88, 1300.0],
  ["TopMetal1", 1673.28, 100.0], ["TopMetal1", 1673.28, 300.0], ["TopMetal1", 1673.28, 500.0], ["TopMetal1", 1673.28, 700.0],
  ["TopMetal1", 1673.28, 900.0], ["TopMetal1", 1673.28, 1100.0], ["TopMetal1", 1673.28, 1300.0], ["TopMetal1", 1723.68, 100.0],
  ["TopMetal1", 1723.68, 300.0], ["TopMetal1", 1723.68, 500.0], ["TopMetal1", 1723.68, 700.0], ["TopMetal1", 1723.68, 900.0],
  ["TopMetal1", 1723.68, 1100.0], ["TopMetal1", 1723.68, 1300.0], ["TopMetal1", 1774.08, 100.0], ["TopMetal1", 1774.08, 300.0],
  ["TopMetal1", 1774.08, 500.0], ["TopMetal1", 1774.08, 700.0], ["TopMetal1", 1774.08, 900.0], ["TopMetal1", 1774.08, 1100.0],
  ["TopMetal1", 1774.08, 1300.0], ["TopMetal1", 1824.48, 100.0], ["TopMetal1", 1824.48, 300.0], ["TopMetal1", 1824.48, 500.0],
  ["TopMetal1", 1824.48, 700.0], ["TopMetal1", 1824.48, 900.0], ["TopMetal1", 1824.48, 1100.0], ["TopMetal1", 1824.48, 1300.0],
  ["TopMetal1", 1874.88, 100.0], ["TopMetal1", 1874.88, 300.0], ["TopMetal1", 1874.88, 500.0], ["TopMetal1", 1874.88, 700.0],
  ["TopMetal1", 1874.88, 900.0], ["TopMetal1", 1874.88, 1100.0], ["TopMetal1", 1874.88, 1300.0], ["TopMetal1", 1925.28, 100.0],
  ["TopMetal1", 1925.28, 300.0], ["TopMetal1", 1925.28, 500.0], ["TopMetal1", 1925.28, 700.0], ["TopMetal1", 1925.28, 900.0],
  ["TopMetal1", 1925.28, 1100.0], ["TopMetal1", 1925.28, 1300.0], ["TopMetal1", 1975.68, 100.0], ["TopMetal1", 1975.68, 300.0],
  ["TopMetal1", 1975.68, 500.0], ["TopMetal1", 1975.68, 700.0], ["TopMetal1", 1975.68, 900.0], ["TopMetal1", 1975.68, 1100.0],
  ["TopMetal1", 1975.68, 1300.0], ["TopMetal1", 2026.08, 100.0], ["TopMetal1", 2026.08, 300.0], ["TopMetal1", 2026.08, 500.0],
  ["TopMetal1", 2026.08, 700.0], ["TopMetal1", 2026.08, 900.0], ["TopMetal1", 2026.08, 1100.0], ["TopMetal1", 2026.08, 1300.0],
]
sources.VSS = [
  ["TopMetal1", 35.28, 200.0], ["TopMetal1", 35.28, 400.0], ["TopMetal1", 35.28, 600.0], ["TopMetal1", 35.28, 800.0],
  ["TopMetal1", 35.28, 1000.0], ["TopMetal1", 35.28, 1200.0], ["TopMetal1", 85.68, 200.0], ["TopMetal1", 85.68, 400.0],
  ["TopMetal1", 85.68, 600.0], ["TopMetal1", 85.68, 800.0], ["TopMetal1", 85.68, 1000.0], ["TopMetal1", 85.68, 1200.0],
  ["TopMetal1", 136.08, 200.0], ["TopMetal1", 136.08, 400.0], ["TopMetal1", 136.08, 600.0], ["TopMetal1", 136.08, 800.0],
  ["TopMetal1", 136.08, 1000.0], ["TopMetal1", 136.08, 1200.0], ["TopMetal1", 186.48, 200.0], ["TopMetal1", 186.48, 400.0],
  ["TopMetal1", 186.48, 600.0], ["TopMetal1", 186.48, 800.0], ["TopMetal1", 186.48, 1000.0], ["TopMetal1", 186.48, 1200.0],
  ["TopMetal1", 236.88, 200.0], ["TopMetal1", 236.88, 400.0], ["TopMetal1", 236.88, 600.0], ["TopMetal1", 236.88, 800.0],
  ["TopMetal1", 236.88, 1000.0], ["TopMetal1", 236.88, 1200.0], ["TopMetal1", 287.28, 200.0], ["TopMetal1", 287.28, 400.0],
  ["TopMetal1", 287.28, 600.0], ["TopMetal1", 287.28, 800.0], ["TopMetal1", 287.28, 1000.0], ["TopMetal1", 287.28, 1200.0],
  ["TopMetal1", 337.68, 200.0], ["TopMetal1", 337.68, 400.0], ["TopMetal1", 337.68, 600.0], ["TopMetal1", 337.68, 800.0],
  ["TopMetal1", 337.68, 1000.0], ["TopMetal1", 337.68, 1200.0], ["TopMetal1", 388.08, 200.0], ["TopMetal1", 388.08, 400.0],
  ["TopMetal1", 388.08, 600.0], ["TopMetal1", 388.08, 800.0], ["TopMetal1", 388.08, 1000.0], ["TopMetal1", 388.08, 1200.0],
  ["TopMetal1", 438.48, 200.0], ["TopMetal1", 438.48, 400.0], ["TopMetal1", 438.48, 600.0], ["TopMetal1", 438.48, 800.0],
  ["TopMetal1", 438.48, 1000.0], ["TopMetal1", 438.48, 1200.0], ["TopMetal1", 488.88, 200.0], ["TopMetal1", 488.88, 400.0],
  ["TopMetal1", 488.88, 600.0], ["TopMetal1", 488.88, 800.0], ["TopMetal1", 488.88, 1000.0], ["TopMetal1", 488.88, 1200.0],
  ["TopMetal1", 539.28, 200.0], ["TopMetal1", 539.28, 400.0], ["TopMetal1", 539.28, 600.0], ["TopMetal1", 539.28, 800.0],
  ["TopMetal1", 539.28, 1000.0], ["TopMetal1", 539.28, 1200.0], ["TopMetal1", 589.68, 200.0], ["TopMetal1", 589.68, 400.0],
  ["TopMetal1", 589.68, 600.0], ["TopMetal1", 589.68, 800.0], ["TopMetal1", 589.68, 1000.0], ["TopMetal1", 589.68, 1200.0],
  ["TopMetal1", 640.08, 200.0], ["TopMetal1", 640.08, 400.0], ["TopMetal1", 640.08, 600.0], ["TopMetal1", 640.08, 800.0],
  ["TopMetal1", 640.08, 1000.0], ["TopMetal1", 640.08, 1200.0], ["TopMetal1", 690.48, 200.0], ["TopMetal1", 690.48, 400.0],
  ["TopMetal1", 690.48, 600.0], ["TopMetal1", 690.48, 800.0], ["TopMetal1", 690.48, 1000.0], ["TopMetal1", 690.48, 1200.0],
  ["TopMetal1", 740.88, 200.0], ["TopMetal1", 740.88, 400.0], ["TopMetal1", 740.88, 600.0], ["TopMetal1", 740.88, 800.0],
  ["TopMetal1", 740.88, 1000.0], ["TopMetal1", 740.88, 1200.0], ["TopMetal1", 791.28, 200.0], ["TopMetal1", 791.28, 400.0],
  ["TopMetal1", 791.28, 600.0], ["TopMetal1", 791.28, 800.0], ["TopMetal1", 791.28, 1000.0], ["TopMetal1", 791.28, 1200.0],
  ["TopMetal1", 841.68, 200.0], ["TopMetal1", 841.68, 400.0], ["TopMetal1", 841.68, 600.0], ["TopMetal1", 841.68, 800.0],
  ["TopMetal1", 841.68, 1000.0], ["TopMetal1", 841.68, 1200.0], ["TopMetal1", 892.08, 200.0], ["TopMetal1", 892.08, 400.0],
  ["TopMetal1", 892.08, 600.0], ["TopMetal1", 892.08, 800.0], ["TopMetal1", 892.08, 1000.0], ["TopMetal1", 892.08, 1200.0],
  ["TopMetal1", 942.48, 200.0], ["TopMetal1", 942.48, 400.0], ["TopMetal1", 942.48, 600.0], ["TopMetal1", 942.48, 800.0],
  ["TopMetal1", 942.48, 1000.0], ["TopMetal1", 942.48, 1200.0], ["TopMetal1", 992.88, 200.0], ["TopMetal1", 992.88, 400.0],
  ["TopMetal1", 992.88, 600.0], ["TopMetal1", 992.88, 800.0], ["TopMetal1", 992.88, 1000.0], ["TopMetal1", 992.88, 1200.0],
  ["TopMetal1", 1043.28, 200.0], ["TopMetal1", 1043.28, 400.0], ["TopMetal1", 1043.28, 600.0], ["TopMetal1", 1043.28, 800.0],
  ["TopMetal1", 1043.28, 1000.0], ["TopMetal1", 1043.28, 1200.0], ["TopMetal1", 1093.68, 200.0], ["TopMetal1", 1093.68, 400.0],
  ["TopMetal1", 1093.68, 600.0], ["TopMetal1", 1093.68, 800.0], ["TopMetal1", 1093.68, 1000.0], ["TopMetal1", 1093.68, 1200.0],
  ["TopMetal1", 1144.08, 200.0], ["TopMetal1", 1144.08, 400.0], ["TopMetal1", 1144.08, 600.0], ["TopMetal1", 1144.08, 800.0],
  ["TopMetal1", 1144.08, 1000.0], ["TopMetal1", 1144.08, 1200.0], ["TopMetal1", 1194.48, 200.0], ["TopMetal1", 1194.48, 400.0],
  ["TopMetal1", 1194.48, 600.0], ["TopMetal1", 1194.48, 800.0], ["TopMetal1", 1194.48, 1000.0], ["TopMetal1", 1194.48, 1200.0],
  ["TopMetal1", 1244.88, 200.0], ["TopMetal1", 1244.88, 400.0], ["TopMetal1", 1244.88, 600.0], ["TopMetal1", 1244.88, 800.0],
  ["TopMetal1", 1244.88, 1000.0], ["TopMetal1", 1244.88, 1200.0], ["TopMetal1", 1295.28, 200.0], ["TopMetal1", 1295.28, 400.0],
  ["TopMetal1", 1295.28, 600.0], ["TopMetal1", 1295.28, 800.0], ["TopMetal1", 1295.28, 1000.0], ["TopMetal1", 1295.28, 1200.0],
  ["TopMetal1", 1345.68, 200.0], ["TopMetal1", 1345.68, 400.0], ["TopMetal1", 1345.68, 600.0], ["TopMetal1", 1345.68, 800.0],
  ["TopMetal1", 1345.68, 1000.0], ["TopMetal1", 1345.68, 1200.0], ["TopMetal1", 1396.08, 200.0], ["TopMetal1", 1396.08, 400.0],
  ["TopMetal1", 1396.08, 600.0], ["TopMetal1", 1396.08, 800.0], ["TopMetal1", 1396.08, 1000.0], ["TopMetal1", 1396.08, 1200.0],
  ["TopMetal1", 1446.48, 200.0], ["TopMetal1", 1446.48, 400.0], ["TopMetal1", 1446.48, 600.0], ["TopMetal1", 1446.48, 800.0],
  ["TopMetal1", 1446.48, 1000.0], ["TopMetal1", 1446.48, 1200.0], ["TopMetal1", 1496.88, 200.0], ["TopMetal1", 1496.88, 400.0],
  ["TopMetal1", 1496.88, 600.0], ["TopMetal1", 1496.88, 800.0], ["TopMetal1", 1496.88, 1000.0], ["TopMetal1", 1496.88, 1200.0],
  ["TopMetal1", 1547.28, 200.0], ["TopMetal1", 1547.28, 400.0], ["TopMetal1", 1547.28, 600.0], ["TopMetal1", 1547.28, 800.0],
  ["TopMetal1", 1547.28, 1000.0], ["TopMetal1", 1547.28, 1200.0], ["TopMetal1", 1597.68, 200.0], ["TopMetal1", 1597.68, 400.0],
  ["TopMetal1", 1597.68, 600.0], ["TopMetal1", 1597.68, 800.0], ["TopMetal1", 1597.68, 1000.0], ["TopMetal1", 1597.68, 1200.0],
  ["TopMetal1", 1648.08, 200.0], ["TopMetal1", 1648.08, 400.0], ["TopMetal1", 1648.08, 600.0], ["TopMetal1", 1648.08, 800.0],
  ["TopMetal1", 1648.08, 1000.0], ["TopMetal1", 1648.08, 1200.0], ["TopMetal1", 1698.48, 200.0], ["TopMetal1", 1698.48, 400.0],
  ["TopMetal1", 1698.48, 600.0], ["TopMetal1", 1698.48, 800.0], ["TopMetal1", 1698.48, 1000.0], ["TopMetal1", 1698.48, 1200.0],
  ["TopMetal1", 1748.88, 200.0], ["TopMetal1", 1748.88, 400.0], ["TopMetal1", 1748.88, 600.0], ["TopMetal1", 1748.88, 800.0],
  ["TopMetal1", 1748.88, 1000.0], ["TopMetal1", 1748.88, 1200.0], ["TopMetal1", 1799.28, 200.0], ["TopMetal1", 1799.28, 400.0],
  ["TopMetal1", 1799.28, 600.0], ["TopMetal1", 1799.28, 800.0], ["TopMetal1", 1799.28, 1000.0], ["TopMetal1", 1799.28, 1200.0],
  ["TopMetal1", 1849.68, 200.0], ["TopMetal1", 1849.68, 400.0], ["TopMetal1", 1849.68, 600.0], ["TopMetal1", 1849.68, 800.0],
  ["TopMetal1", 1849.68, 1000.0], ["TopMetal1", 1849.68, 1200.0], ["TopMetal1", 1900.08, 200.0], ["TopMetal1", 1900.08, 400.0],
  ["TopMetal1", 1900.08, 600.0], ["TopMetal1", 1900.08, 800.0], ["TopMetal1", 1900.08, 1000.0], ["TopMetal1", 1900.08, 1200.0],
  ["TopMetal1", 1950.48, 200.0], ["TopMetal1", 1950.48, 400.0], ["TopMetal1", 1950.48, 600.0], ["TopMetal1", 1950.48, 800.0],
  ["TopMetal1", 1950.48, 1000.0], ["TopMetal1", 1950.48, 1200.0], ["TopMetal1", 2000.88, 200.0], ["TopMetal1", 2000.88, 400.0],
  ["TopMetal1", 2000.88, 600.0], ["TopMetal1", 2000.88, 800.0], ["TopMetal1", 2000.88, 1000.0], ["TopMetal1", 2000.88, 1200.0],
]

# the change's own bounds, derived in the run records of r26 to r28
# cells: the 1,708 cells of the two range modules (r27's RTL, which limits each code from its register a step after the
# rounding; 1,695 with r28's), 3 clock gate copies (36 range flops under the fanout limit of 8), and up to 171 more
# (10% of the modules' cells) for the repairs' buffers and antenna diodes on the change's paths; r28 added 1,912, r29
# 1,860, r30 1,864 and r31 1,842 (the scan joins trade each select for a scan-data multiplexer, add one or2 for each
# load, and for a register that resets to one trade two inverters for one; r31 lifts 1,683 cells, leaving out twelve
# feedthrough buffers)
[[goal]]
figure = "cells_added"
max = 1900

# nets: those on the change's pins, scan links and clock leaves, those of release cells within 3 um of a new cell and
# those on the memories and ports (9,465), with up to three rip-up rounds and the repair's nets, against 74,968 for a
# full reroute
[[goal]]
figure = "nets_rerouted"
max = 12000
