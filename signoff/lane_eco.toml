include = "signoff/lane.limits.toml"
design = "designs/lane_eco.json"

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
