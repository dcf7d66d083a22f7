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

# The APB reset pin stops the slave at once, so it is also a synchronous reset of the slave's registers
# and gates apb_pready and apb_pslverr. The bench checks both outputs at 0 while the pin is low, and that
# no access is answered or issued to the core from the fall until the APB side has left reset.
[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
to = ["u_apb_slave.*", "apb_prdata", "request"]
modes = ["func"]
reason = "the APB reset pin resets the APB slave's registers synchronously from its fall, and its synchronizer releases them; the request's fields load whatever the pin, so on an edge close to the fall the request toggle and its fields load together or the toggle does not, and the other registers are reset on the next edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each enters its two-flop reset synchronizer"

# configuration link between the APB and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
modes = ["func"]
reason = "the link's request and acknowledge toggles, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "link_run"]
modes = ["func"]
reason = "the core's reset state and the APB end's run state are levels that only a two-flop synchronizer of the other clock reads"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data"]
modes = ["func"]
reason = "held by the APB end from the request toggle until the acknowledge returns; the core end takes them when its synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
modes = ["func"]
reason = "held by the core end from the acknowledge toggle until the next request; the APB end takes them when its synchronized acknowledge equals its request"

# inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "configuration registers are 24 bits wide at most, and PENABLE follows PSEL by the APB3 protocol, so the slave answers in the access phase without reading it"

[[allow]]
what = "unread_input"
names = ["ref_tdata[60]", "ref_tdata[61]", "ref_tdata[62]", "ref_tdata[63]", "fill_tlast"]
reason = "the interface ignores bits 63 to 60 of a reference pixel, and a fill tile's beats are counted from its first-beat flag in fill_tuser, so fill_tlast is not read"
