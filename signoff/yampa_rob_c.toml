# Yampa-ROB compact derivative sign-off configuration
#
# The derivative's layout and views, with the 900 MHz mode constraints.
# signoff/yampa_rob_c_1g.toml differs from this file only in the grade.
include = "signoff/yampa_rob_c.limits.toml"
name = "yampa_rob_c"
design = "design.json"
patience = 3

[files]
synth = "build/synth/yampa_rob.v"
def = "build/flow_c/7_eco.def"
gds = "build/flow_c/7_eco.gds"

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

# Structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "the registers use write data bits 1:0 only; the APB bus keeps its full 32-bit width for the neighbours"

# Crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asynchronous at their pins and reach only their two-register synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_csr_handshake.req", "u_apb.u_ctrl_handshake.req", "u_csr.u_csr_handshake.ack", "u_csr.u_ctrl_handshake.ack", "u_csr.core_alive"]
reason = "four-phase request and acknowledge of the register and configuration handshakes, and the core-alive flag, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_csr_handshake.req_data*", "u_apb.u_ctrl_handshake.req_data*", "u_csr.u_csr_handshake.ack_data*"]
reason = "held while the request or acknowledge is high, and read on the far side only after the synchronized request or acknowledge"

# Bump feed points on the M9 straps, as written by flow/6_finish.tcl into
# build/flow_c/reports/power_sources.toml from the final grid: a 40 um
# checkerboard of 16 um pads, a point every 2 um of each M9 strap under a
# pad. Copy them again when the grid or outline changes; the flow's own
# power_sources check compares the two.
[power]
sources.VDD = []
sources.VSS = []

# Hand-off views kept in views/yampa_rob_c/ by 'make views-update LAYOUT=yampa_rob_c', against those that
# 'make handoff' builds from the final layout
[[rebuilt]]
committed = "views/yampa_rob_c/yampa_rob.lef"
built = "build/handoff_c/yampa_rob.lef"

[[rebuilt]]
committed = "views/yampa_rob_c/yampa_rob_*.lib"
built = "build/handoff_c/yampa_rob_*.lib"

[[rebuilt]]
committed = "views/yampa_rob_c/yampa_rob_pins.csv"
built = "build/handoff_c/yampa_rob_pins.csv"
