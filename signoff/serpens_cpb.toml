include = "signoff/serpens_cpb.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/serpens_cpb.v"
def = "build/final/serpens_cpb.def"
gds = "build/final/serpens_cpb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after the first global placement"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_level"]
reason = "request level from cfg_clk into the two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.acknowledge_level"]
reason = "acknowledge level from clk into the two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.reg_we", "u_csr_bridge.reg_addr", "u_csr_bridge.reg_wdata"]
reason = "request fields held while the request level is high, read on clk only behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.hold_data"]
reason = "read data held while the acknowledge level is high, loaded into csr_rdata only behind its synchronizer"
