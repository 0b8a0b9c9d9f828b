# Gather line buffer, revision A0
include = "signoff/glb.limits.toml"
name = "glb"
design = "design.json"

[files]
synth = "build/glb/synth/glb.v"
def = "build/glb/final/glb.def"
gds = "build/glb/final/glb.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/glb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_shift.sdc"]

# scan ports in the functional mode take the budgets of the index and result ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# shift mode at 10 ns: functional ports keep their functional budgets
[[timing.port]]
name = "idx_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

# the tester drives and strobes the chains at 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the kit ships no usable model of either macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"
