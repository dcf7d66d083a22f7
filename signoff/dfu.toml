include = "signoff/dfu.limits.toml"
design = "design.json"

[files]
synth = "build/dfu/1_synth.v"
odb = "build/dfu/closure/6_final.odb"
gds = "build/dfu/closure/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_shift.sdc"]

# scan ports
# In functional mode a scan pin meets only its chain's first or last register, so the wiring outside gets
# 300 ps of the cycle each way; the tester's shift budget is 3 ns each way on every port.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "dfu_lane"
lef = "build/lane/views/dfu_lane.lef"
gds = "build/lane/closure/6_final.gds"
lib = { slow = "build/lane/views/routed/dfu_lane_slow.lib", fast = "build/lane/views/routed/dfu_lane_fast.lib", typical = "build/lane/views/routed/dfu_lane_typical.lib" }
report = "build/signoff/lane/report.json"

[[macro]]
name = "dfu_fusion"
lef = "build/fusion/views/dfu_fusion.lef"
gds = "build/fusion/closure/6_final.gds"
lib = { slow = "build/fusion/views/routed/dfu_fusion_slow.lib", fast = "build/fusion/views/routed/dfu_fusion_fast.lib", typical = "build/fusion/views/routed/dfu_fusion_typical.lib" }
report = "build/signoff/fusion/report.json"

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis; scan_en and test_mode are 0 in functional operation"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their two-flop reset synchronizers"

# reserved bits of the fused record
[[allow]]
what = "constant_output"
names = ["fused_tdata[120]", "fused_tdata[121]", "fused_tdata[122]", "fused_tdata[123]", "fused_tdata[124]", "fused_tdata[125]", "fused_tdata[126]", "fused_tdata[127]"]
reason = "bits 127 to 120 of the fused record are 0 by the interface's record format"
