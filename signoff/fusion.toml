include = "signoff/fusion.limits.toml"
design = "designs/fusion.json"

[files]
synth = "build/fusion/1_synth.v"
odb = "build/fusion/closure/6_final.odb"
gds = "build/fusion/closure/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fusion_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fusion_shift.sdc"]

# partition ports
# Every port meets a register of the top placed beside the fusion partition, so the wiring outside gets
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
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis; scan_en and test_mode are 0 in functional operation"

# the lanes' SRAM, which the top bench around this partition instantiates
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/sim/fakeram7_256x34.sv"]

# reserved bits of the fused record
[[allow]]
what = "constant_output"
names = ["fused_tdata[120]", "fused_tdata[121]", "fused_tdata[122]", "fused_tdata[123]", "fused_tdata[124]", "fused_tdata[125]", "fused_tdata[126]", "fused_tdata[127]"]
reason = "bits 127 to 120 of the fused record are 0 by the interface's record format"
