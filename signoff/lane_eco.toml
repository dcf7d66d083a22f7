include = "signoff/lane.limits.toml"
design = "designs/lane_eco.json"

[files]
synth = "build/eco/lane/1_synth.v"
odb = "build/eco/lane/6_final.odb"
gds = "build/eco/lane/6_final.gds"

# The change is laid into the base lane's closed database, whose ports, pins, outline, placement and clock
# tree it keeps. The nearest-sample flops that the change leaves unread stay in place and on their chains.
[frozen]
start = "build/lane/closure/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_gather/u_edge_guard.usable*", "u_gather/sample_valid*", "u_gather/output_valid*"]
reason = "the usable flag is a new flop of the eco revision on an existing leaf of the ungated tree, and the valid flop takes its eco name (output_valid), since the valid output is no longer that flop alone"

# the specification's limit for the late change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# partition ports
# Every port meets a register of the top placed beside the lane, so the wiring outside gets
# 300 ps of the cycle each way; the tester's shift budget is 3 ns each way.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/rtl/sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis; scan_en and test_mode are 0 in functional operation"

# fusion's register file, which the top bench around this lane instantiates
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/rtl/sim/fakeregfile_64x64.sv"]
