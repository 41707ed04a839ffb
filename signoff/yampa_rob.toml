# Yampa-ROB sign-off configuration
include = "signoff/yampa_rob.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/yampa_rob.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/yampa_rob_func.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/yampa_rob_func_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yampa_rob_shift.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/yampa_rob_shift_aged.sdc"]

# Value, retirement and destination macros
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after the first placement"

# Graded corners: the kit's Liberty with the grade's transition limits,
# written into build/kit by 'make kit'
[[corner]]
name = "SS"
role = "slow"
lib = [
  "build/kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
]

[[corner]]
name = "TT"
role = "typical"
lib = [
  "build/kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]

[[corner]]
name = "FF"
role = "fast"
lib = [
  "build/kit/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "build/kit/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "build/kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "build/kit/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
]
