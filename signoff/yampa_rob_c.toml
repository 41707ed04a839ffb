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
reason = "four-phase request and acknowledge of the register and configuration handshakes, and the core-alive flag, each through a two-register synchronizer; the APB side starts no request and answers no core register access until its synchronizers hold samples taken after the APB reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_csr_handshake.req_data*", "u_apb.u_ctrl_handshake.req_data*", "u_csr.u_csr_handshake.ack_data*"]
reason = "loaded only as the request or acknowledge rises and held while it is high, and read on the far side only after the synchronized request or acknowledge; after a reset the acknowledging side serves a request only once it has seen the request low, so no reset reloads the response under a sampling edge"

# Bump feed points on the M9 straps, as written by flow/6_finish.tcl into
# build/flow_c/reports/power_sources.toml from the final grid: a 40 um
# checkerboard of 16 um pads, a point every 2 um of each M9 strap under a
# pad. Copy them again when the grid or outline changes; the flow's own
# power_sources check compares the two.
[power]
sources.VDD = [["M9", 21.080, 16.585], ["M9", 21.080, 18.585], ["M9", 21.080, 20.585], ["M9", 21.080, 22.585], ["M9", 21.080, 24.585], ["M9", 21.080, 26.585], ["M9", 21.080, 28.585], ["M9", 21.080, 30.585], ["M9", 11.080, 16.585], ["M9", 11.080, 18.585], ["M9", 11.080, 20.585], ["M9", 11.080, 22.585], ["M9", 11.080, 24.585], ["M9", 11.080, 26.585], ["M9", 11.080, 28.585], ["M9", 11.080, 30.585], ["M9", 61.080, 16.585], ["M9", 61.080, 18.585], ["M9", 61.080, 20.585], ["M9", 61.080, 22.585], ["M9", 61.080, 24.585], ["M9", 61.080, 26.585], ["M9", 61.080, 28.585], ["M9", 61.080, 30.585], ["M9", 51.080, 16.585], ["M9", 51.080, 18.585], ["M9", 51.080, 20.585], ["M9", 51.080, 22.585], ["M9", 51.080, 24.585], ["M9", 51.080, 26.585], ["M9", 51.080, 28.585], ["M9", 51.080, 30.585], ["M9", 101.080, 16.585], ["M9", 101.080, 18.585], ["M9", 101.080, 20.585], ["M9", 101.080, 22.585], ["M9", 101.080, 24.585], ["M9", 101.080, 26.585], ["M9", 101.080, 28.585], ["M9", 101.080, 30.585], ["M9", 91.080, 16.585], ["M9", 91.080, 18.585], ["M9", 91.080, 20.585], ["M9", 91.080, 22.585], ["M9", 91.080, 24.585], ["M9", 91.080, 26.585], ["M9", 91.080, 28.585], ["M9", 91.080, 30.585], ["M9", 141.080, 16.585], ["M9", 141.080, 18.585], ["M9", 141.080, 20.585], ["M9", 141.080, 22.585], ["M9", 141.080, 24.585], ["M9", 141.080, 26.585], ["M9", 141.080, 28.585], ["M9", 141.080, 30.585], ["M9", 131.080, 16.585], ["M9", 131.080, 18.585], ["M9", 131.080, 20.585], ["M9", 131.080, 22.585], ["M9", 131.080, 24.585], ["M9", 131.080, 26.585], ["M9", 131.080, 28.585], ["M9", 131.080, 30.585], ["M9", 41.080, 56.585], ["M9", 41.080, 58.585], ["M9", 41.080, 60.585], ["M9", 41.080, 62.585], ["M9", 41.080, 64.585], ["M9", 41.080, 66.585], ["M9", 41.080, 68.585], ["M9", 41.080, 70.585], ["M9", 31.080, 56.585], ["M9", 31.080, 58.585], ["M9", 31.080, 60.585], ["M9", 31.080, 62.585], ["M9", 31.080, 64.585], ["M9", 31.080, 66.585], ["M9", 31.080, 68.585], ["M9", 31.080, 70.585], ["M9", 81.080, 56.585], ["M9", 81.080, 58.585], ["M9", 81.080, 60.585], ["M9", 81.080, 62.585], ["M9", 81.080, 64.585], ["M9", 81.080, 66.585], ["M9", 81.080, 68.585], ["M9", 81.080, 70.585], ["M9", 71.080, 56.585], ["M9", 71.080, 58.585], ["M9", 71.080, 60.585], ["M9", 71.080, 62.585], ["M9", 71.080, 64.585], ["M9", 71.080, 66.585], ["M9", 71.080, 68.585], ["M9", 71.080, 70.585], ["M9", 121.080, 56.585], ["M9", 121.080, 58.585], ["M9", 121.080, 60.585], ["M9", 121.080, 62.585], ["M9", 121.080, 64.585], ["M9", 121.080, 66.585], ["M9", 121.080, 68.585], ["M9", 121.080, 70.585], ["M9", 111.080, 56.585], ["M9", 111.080, 58.585], ["M9", 111.080, 60.585], ["M9", 111.080, 62.585], ["M9", 111.080, 64.585], ["M9", 111.080, 66.585], ["M9", 111.080, 68.585], ["M9", 111.080, 70.585], ["M9", 161.080, 56.585], ["M9", 161.080, 58.585], ["M9", 161.080, 60.585], ["M9", 161.080, 62.585], ["M9", 161.080, 64.585], ["M9", 161.080, 66.585], ["M9", 161.080, 68.585], ["M9", 161.080, 70.585], ["M9", 151.080, 56.585], ["M9", 151.080, 58.585], ["M9", 151.080, 60.585], ["M9", 151.080, 62.585], ["M9", 151.080, 64.585], ["M9", 151.080, 66.585], ["M9", 151.080, 68.585], ["M9", 151.080, 70.585], ["M9", 21.080, 96.585], ["M9", 21.080, 98.585], ["M9", 21.080, 100.585], ["M9", 21.080, 102.585], ["M9", 21.080, 104.585], ["M9", 21.080, 106.585], ["M9", 21.080, 108.585], ["M9", 21.080, 110.585], ["M9", 11.080, 96.585], ["M9", 11.080, 98.585], ["M9", 11.080, 100.585], ["M9", 11.080, 102.585], ["M9", 11.080, 104.585], ["M9", 11.080, 106.585], ["M9", 11.080, 108.585], ["M9", 11.080, 110.585], ["M9", 61.080, 96.585], ["M9", 61.080, 98.585], ["M9", 61.080, 100.585], ["M9", 61.080, 102.585], ["M9", 61.080, 104.585], ["M9", 61.080, 106.585], ["M9", 61.080, 108.585], ["M9", 61.080, 110.585], ["M9", 51.080, 96.585], ["M9", 51.080, 98.585], ["M9", 51.080, 100.585], ["M9", 51.080, 102.585], ["M9", 51.080, 104.585], ["M9", 51.080, 106.585], ["M9", 51.080, 108.585], ["M9", 51.080, 110.585], ["M9", 101.080, 96.585], ["M9", 101.080, 98.585], ["M9", 101.080, 100.585], ["M9", 101.080, 102.585], ["M9", 101.080, 104.585], ["M9", 101.080, 106.585], ["M9", 101.080, 108.585], ["M9", 101.080, 110.585], ["M9", 91.080, 96.585], ["M9", 91.080, 98.585], ["M9", 91.080, 100.585], ["M9", 91.080, 102.585], ["M9", 91.080, 104.585], ["M9", 91.080, 106.585], ["M9", 91.080, 108.585], ["M9", 91.080, 110.585], ["M9", 141.080, 96.585], ["M9", 141.080, 98.585], ["M9", 141.080, 100.585], ["M9", 141.080, 102.585], ["M9", 141.080, 104.585], ["M9", 141.080, 106.585], ["M9", 141.080, 108.585], ["M9", 141.080, 110.585], ["M9", 131.080, 96.585], ["M9", 131.080, 98.585], ["M9", 131.080, 100.585], ["M9", 131.080, 102.585], ["M9", 131.080, 104.585], ["M9", 131.080, 106.585], ["M9", 131.080, 108.585], ["M9", 131.080, 110.585]]
sources.VSS = [["M9", 46.080, 16.585], ["M9", 46.080, 18.585], ["M9", 46.080, 20.585], ["M9", 46.080, 22.585], ["M9", 46.080, 24.585], ["M9", 46.080, 26.585], ["M9", 46.080, 28.585], ["M9", 46.080, 30.585], ["M9", 36.080, 16.585], ["M9", 36.080, 18.585], ["M9", 36.080, 20.585], ["M9", 36.080, 22.585], ["M9", 36.080, 24.585], ["M9", 36.080, 26.585], ["M9", 36.080, 28.585], ["M9", 36.080, 30.585], ["M9", 86.080, 16.585], ["M9", 86.080, 18.585], ["M9", 86.080, 20.585], ["M9", 86.080, 22.585], ["M9", 86.080, 24.585], ["M9", 86.080, 26.585], ["M9", 86.080, 28.585], ["M9", 86.080, 30.585], ["M9", 76.080, 16.585], ["M9", 76.080, 18.585], ["M9", 76.080, 20.585], ["M9", 76.080, 22.585], ["M9", 76.080, 24.585], ["M9", 76.080, 26.585], ["M9", 76.080, 28.585], ["M9", 76.080, 30.585], ["M9", 126.080, 16.585], ["M9", 126.080, 18.585], ["M9", 126.080, 20.585], ["M9", 126.080, 22.585], ["M9", 126.080, 24.585], ["M9", 126.080, 26.585], ["M9", 126.080, 28.585], ["M9", 126.080, 30.585], ["M9", 116.080, 16.585], ["M9", 116.080, 18.585], ["M9", 116.080, 20.585], ["M9", 116.080, 22.585], ["M9", 116.080, 24.585], ["M9", 116.080, 26.585], ["M9", 116.080, 28.585], ["M9", 116.080, 30.585], ["M9", 166.080, 16.585], ["M9", 166.080, 18.585], ["M9", 166.080, 20.585], ["M9", 166.080, 22.585], ["M9", 166.080, 24.585], ["M9", 166.080, 26.585], ["M9", 166.080, 28.585], ["M9", 166.080, 30.585], ["M9", 156.080, 16.585], ["M9", 156.080, 18.585], ["M9", 156.080, 20.585], ["M9", 156.080, 22.585], ["M9", 156.080, 24.585], ["M9", 156.080, 26.585], ["M9", 156.080, 28.585], ["M9", 156.080, 30.585], ["M9", 26.080, 56.585], ["M9", 26.080, 58.585], ["M9", 26.080, 60.585], ["M9", 26.080, 62.585], ["M9", 26.080, 64.585], ["M9", 26.080, 66.585], ["M9", 26.080, 68.585], ["M9", 26.080, 70.585], ["M9", 16.080, 56.585], ["M9", 16.080, 58.585], ["M9", 16.080, 60.585], ["M9", 16.080, 62.585], ["M9", 16.080, 64.585], ["M9", 16.080, 66.585], ["M9", 16.080, 68.585], ["M9", 16.080, 70.585], ["M9", 66.080, 56.585], ["M9", 66.080, 58.585], ["M9", 66.080, 60.585], ["M9", 66.080, 62.585], ["M9", 66.080, 64.585], ["M9", 66.080, 66.585], ["M9", 66.080, 68.585], ["M9", 66.080, 70.585], ["M9", 56.080, 56.585], ["M9", 56.080, 58.585], ["M9", 56.080, 60.585], ["M9", 56.080, 62.585], ["M9", 56.080, 64.585], ["M9", 56.080, 66.585], ["M9", 56.080, 68.585], ["M9", 56.080, 70.585], ["M9", 106.080, 56.585], ["M9", 106.080, 58.585], ["M9", 106.080, 60.585], ["M9", 106.080, 62.585], ["M9", 106.080, 64.585], ["M9", 106.080, 66.585], ["M9", 106.080, 68.585], ["M9", 106.080, 70.585], ["M9", 96.080, 56.585], ["M9", 96.080, 58.585], ["M9", 96.080, 60.585], ["M9", 96.080, 62.585], ["M9", 96.080, 64.585], ["M9", 96.080, 66.585], ["M9", 96.080, 68.585], ["M9", 96.080, 70.585], ["M9", 146.080, 56.585], ["M9", 146.080, 58.585], ["M9", 146.080, 60.585], ["M9", 146.080, 62.585], ["M9", 146.080, 64.585], ["M9", 146.080, 66.585], ["M9", 146.080, 68.585], ["M9", 146.080, 70.585], ["M9", 136.080, 56.585], ["M9", 136.080, 58.585], ["M9", 136.080, 60.585], ["M9", 136.080, 62.585], ["M9", 136.080, 64.585], ["M9", 136.080, 66.585], ["M9", 136.080, 68.585], ["M9", 136.080, 70.585], ["M9", 46.080, 96.585], ["M9", 46.080, 98.585], ["M9", 46.080, 100.585], ["M9", 46.080, 102.585], ["M9", 46.080, 104.585], ["M9", 46.080, 106.585], ["M9", 46.080, 108.585], ["M9", 46.080, 110.585], ["M9", 36.080, 96.585], ["M9", 36.080, 98.585], ["M9", 36.080, 100.585], ["M9", 36.080, 102.585], ["M9", 36.080, 104.585], ["M9", 36.080, 106.585], ["M9", 36.080, 108.585], ["M9", 36.080, 110.585], ["M9", 86.080, 96.585], ["M9", 86.080, 98.585], ["M9", 86.080, 100.585], ["M9", 86.080, 102.585], ["M9", 86.080, 104.585], ["M9", 86.080, 106.585], ["M9", 86.080, 108.585], ["M9", 86.080, 110.585], ["M9", 76.080, 96.585], ["M9", 76.080, 98.585], ["M9", 76.080, 100.585], ["M9", 76.080, 102.585], ["M9", 76.080, 104.585], ["M9", 76.080, 106.585], ["M9", 76.080, 108.585], ["M9", 76.080, 110.585], ["M9", 126.080, 96.585], ["M9", 126.080, 98.585], ["M9", 126.080, 100.585], ["M9", 126.080, 102.585], ["M9", 126.080, 104.585], ["M9", 126.080, 106.585], ["M9", 126.080, 108.585], ["M9", 126.080, 110.585], ["M9", 116.080, 96.585], ["M9", 116.080, 98.585], ["M9", 116.080, 100.585], ["M9", 116.080, 102.585], ["M9", 116.080, 104.585], ["M9", 116.080, 106.585], ["M9", 116.080, 108.585], ["M9", 116.080, 110.585], ["M9", 166.080, 96.585], ["M9", 166.080, 98.585], ["M9", 166.080, 100.585], ["M9", 166.080, 102.585], ["M9", 166.080, 104.585], ["M9", 166.080, 106.585], ["M9", 166.080, 108.585], ["M9", 166.080, 110.585], ["M9", 156.080, 96.585], ["M9", 156.080, 98.585], ["M9", 156.080, 100.585], ["M9", 156.080, 102.585], ["M9", 156.080, 104.585], ["M9", 156.080, 106.585], ["M9", 156.080, 108.585], ["M9", 156.080, 110.585]]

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
