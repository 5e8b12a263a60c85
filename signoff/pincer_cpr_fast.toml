# Pincer-CPR sign-off configuration of the 1.125 GHz speed grade, built from synthesis on the updated kit
include = "signoff/pincer_cpr_fast.limits.toml"
name = "pincer_cpr_fast"
design = "design_fast.json"
patience = 3

[files]
synth = "build/flow_fast/synth/pincer_cpr.v"
def = "build/flow_fast/final/pincer_cpr.def"
gds = "build/flow_fast/final/pincer_cpr.gds"

# Updated kit: the technology LEF with the raised wire capacitance
[platform]
lef = ["build/kit_eco/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Updated kit: extraction rules with the raised capacitance, and SLVT Liberty with the banned cells dont_use
[[corner]]
name = "SS"
rcx = "build/kit_eco/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/kit_eco/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
rcx = "build/kit_eco/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "build/kit_eco/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
rcx = "build/kit_eco/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "build/kit_eco/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "build/kit_eco/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

# The grade keeps release 1.1's outline and pins, so that a top level swaps views and not the slot.
[frozen]
start = "build/flow/final/pincer_cpr.def"
keep = ["pins", "outline"]
reason = "the speed grade keeps the released grade's outline and pins"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["crossing.config_request", "crossing.status_request"]
reason = "request levels of the four-phase configuration and status handshakes, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["crossing.config_ack", "crossing.status_ack", "crossing.core_run", "core_reset_sync.stage2"]
reason = "acknowledges, the run flag and the synchronized core reset, clk to hclk"

[[crossing]]
scheme = "qualified"
from = ["crossing.shadow_*"]
reason = "the shadow stays unchanged from the request until the acknowledge returns, and the core loads it only under config_capture, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["crossing.status_word", "crossing.status_slips"]
reason = "the core loads the holding register before it raises the acknowledge, and the fabric reads it only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "in_sample[16]", "in_sample[17]", "in_sample[18]", "in_sample[19]", "in_sample[20]", "in_sample[21]", "in_sample[22]", "in_sample[23]", "in_sample[48]", "in_sample[49]", "in_sample[50]", "in_sample[51]", "in_sample[52]", "in_sample[53]", "in_sample[54]", "in_sample[55]", "in_sample[80]", "in_sample[81]", "in_sample[82]", "in_sample[83]", "in_sample[84]", "in_sample[85]", "in_sample[86]", "in_sample[87]", "in_sample[112]", "in_sample[113]", "in_sample[114]", "in_sample[115]", "in_sample[116]", "in_sample[117]", "in_sample[118]", "in_sample[119]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and hwdata[31:24] is above the widest register; samples 2, 6, 10 and 14 of each block meet only zero taps of the Hilbert filter"

[power]
mode = "func"
workload = "test=workload"
