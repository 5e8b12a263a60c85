# Pincer-CPR sign-off configuration
include = "signoff/pincer_cpr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pincer_cpr.v"
def = "build/flow/final/pincer_cpr.def"
gds = "build/flow/final/pincer_cpr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in func mode carry a quarter of their chain's clock period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Reset synchronizer and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the port, through cpr_reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
