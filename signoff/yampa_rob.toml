# Yampa-ROB sign-off configuration
include = "signoff/yampa_rob.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/yampa_rob.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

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
# build/flow/reports/power_sources.toml from the final grid: a 40 um
# checkerboard of 16 um pads, a point every 2 um of each M9 strap under a
# pad. Copy them again when the grid or outline changes; the flow's own
# power_sources check compares the two.
[power]
sources.VDD = [["M9", 23.400, 21.580], ["M9", 23.400, 23.580], ["M9", 23.400, 25.580], ["M9", 23.400, 27.580], ["M9", 23.400, 29.580], ["M9", 23.400, 31.580], ["M9", 23.400, 33.580], ["M9", 23.400, 35.580], ["M9", 13.400, 21.580], ["M9", 13.400, 23.580], ["M9", 13.400, 25.580], ["M9", 13.400, 27.580], ["M9", 13.400, 29.580], ["M9", 13.400, 31.580], ["M9", 13.400, 33.580], ["M9", 13.400, 35.580], ["M9", 63.400, 21.580], ["M9", 63.400, 23.580], ["M9", 63.400, 25.580], ["M9", 63.400, 27.580], ["M9", 63.400, 29.580], ["M9", 63.400, 31.580], ["M9", 63.400, 33.580], ["M9", 63.400, 35.580], ["M9", 53.400, 21.580], ["M9", 53.400, 23.580], ["M9", 53.400, 25.580], ["M9", 53.400, 27.580], ["M9", 53.400, 29.580], ["M9", 53.400, 31.580], ["M9", 53.400, 33.580], ["M9", 53.400, 35.580], ["M9", 103.400, 21.580], ["M9", 103.400, 23.580], ["M9", 103.400, 25.580], ["M9", 103.400, 27.580], ["M9", 103.400, 29.580], ["M9", 103.400, 31.580], ["M9", 103.400, 33.580], ["M9", 103.400, 35.580], ["M9", 93.400, 21.580], ["M9", 93.400, 23.580], ["M9", 93.400, 25.580], ["M9", 93.400, 27.580], ["M9", 93.400, 29.580], ["M9", 93.400, 31.580], ["M9", 93.400, 33.580], ["M9", 93.400, 35.580], ["M9", 143.400, 21.580], ["M9", 143.400, 23.580], ["M9", 143.400, 25.580], ["M9", 143.400, 27.580], ["M9", 143.400, 29.580], ["M9", 143.400, 31.580], ["M9", 143.400, 33.580], ["M9", 143.400, 35.580], ["M9", 133.400, 21.580], ["M9", 133.400, 23.580], ["M9", 133.400, 25.580], ["M9", 133.400, 27.580], ["M9", 133.400, 29.580], ["M9", 133.400, 31.580], ["M9", 133.400, 33.580], ["M9", 133.400, 35.580], ["M9", 183.400, 21.580], ["M9", 183.400, 23.580], ["M9", 183.400, 25.580], ["M9", 183.400, 27.580], ["M9", 183.400, 29.580], ["M9", 183.400, 31.580], ["M9", 183.400, 33.580], ["M9", 183.400, 35.580], ["M9", 173.400, 21.580], ["M9", 173.400, 23.580], ["M9", 173.400, 25.580], ["M9", 173.400, 27.580], ["M9", 173.400, 29.580], ["M9", 173.400, 31.580], ["M9", 173.400, 33.580], ["M9", 173.400, 35.580], ["M9", 43.400, 61.580], ["M9", 43.400, 63.580], ["M9", 43.400, 65.580], ["M9", 43.400, 67.580], ["M9", 43.400, 69.580], ["M9", 43.400, 71.580], ["M9", 43.400, 73.580], ["M9", 43.400, 75.580], ["M9", 33.400, 61.580], ["M9", 33.400, 63.580], ["M9", 33.400, 65.580], ["M9", 33.400, 67.580], ["M9", 33.400, 69.580], ["M9", 33.400, 71.580], ["M9", 33.400, 73.580], ["M9", 33.400, 75.580], ["M9", 83.400, 61.580], ["M9", 83.400, 63.580], ["M9", 83.400, 65.580], ["M9", 83.400, 67.580], ["M9", 83.400, 69.580], ["M9", 83.400, 71.580], ["M9", 83.400, 73.580], ["M9", 83.400, 75.580], ["M9", 73.400, 61.580], ["M9", 73.400, 63.580], ["M9", 73.400, 65.580], ["M9", 73.400, 67.580], ["M9", 73.400, 69.580], ["M9", 73.400, 71.580], ["M9", 73.400, 73.580], ["M9", 73.400, 75.580], ["M9", 123.400, 61.580], ["M9", 123.400, 63.580], ["M9", 123.400, 65.580], ["M9", 123.400, 67.580], ["M9", 123.400, 69.580], ["M9", 123.400, 71.580], ["M9", 123.400, 73.580], ["M9", 123.400, 75.580], ["M9", 113.400, 61.580], ["M9", 113.400, 63.580], ["M9", 113.400, 65.580], ["M9", 113.400, 67.580], ["M9", 113.400, 69.580], ["M9", 113.400, 71.580], ["M9", 113.400, 73.580], ["M9", 113.400, 75.580], ["M9", 163.400, 61.580], ["M9", 163.400, 63.580], ["M9", 163.400, 65.580], ["M9", 163.400, 67.580], ["M9", 163.400, 69.580], ["M9", 163.400, 71.580], ["M9", 163.400, 73.580], ["M9", 163.400, 75.580], ["M9", 153.400, 61.580], ["M9", 153.400, 63.580], ["M9", 153.400, 65.580], ["M9", 153.400, 67.580], ["M9", 153.400, 69.580], ["M9", 153.400, 71.580], ["M9", 153.400, 73.580], ["M9", 153.400, 75.580], ["M9", 23.400, 101.580], ["M9", 23.400, 103.580], ["M9", 23.400, 105.580], ["M9", 23.400, 107.580], ["M9", 23.400, 109.580], ["M9", 23.400, 111.580], ["M9", 23.400, 113.580], ["M9", 23.400, 115.580], ["M9", 13.400, 101.580], ["M9", 13.400, 103.580], ["M9", 13.400, 105.580], ["M9", 13.400, 107.580], ["M9", 13.400, 109.580], ["M9", 13.400, 111.580], ["M9", 13.400, 113.580], ["M9", 13.400, 115.580], ["M9", 63.400, 101.580], ["M9", 63.400, 103.580], ["M9", 63.400, 105.580], ["M9", 63.400, 107.580], ["M9", 63.400, 109.580], ["M9", 63.400, 111.580], ["M9", 63.400, 113.580], ["M9", 63.400, 115.580], ["M9", 53.400, 101.580], ["M9", 53.400, 103.580], ["M9", 53.400, 105.580], ["M9", 53.400, 107.580], ["M9", 53.400, 109.580], ["M9", 53.400, 111.580], ["M9", 53.400, 113.580], ["M9", 53.400, 115.580], ["M9", 103.400, 101.580], ["M9", 103.400, 103.580], ["M9", 103.400, 105.580], ["M9", 103.400, 107.580], ["M9", 103.400, 109.580], ["M9", 103.400, 111.580], ["M9", 103.400, 113.580], ["M9", 103.400, 115.580], ["M9", 93.400, 101.580], ["M9", 93.400, 103.580], ["M9", 93.400, 105.580], ["M9", 93.400, 107.580], ["M9", 93.400, 109.580], ["M9", 93.400, 111.580], ["M9", 93.400, 113.580], ["M9", 93.400, 115.580], ["M9", 143.400, 101.580], ["M9", 143.400, 103.580], ["M9", 143.400, 105.580], ["M9", 143.400, 107.580], ["M9", 143.400, 109.580], ["M9", 143.400, 111.580], ["M9", 143.400, 113.580], ["M9", 143.400, 115.580], ["M9", 133.400, 101.580], ["M9", 133.400, 103.580], ["M9", 133.400, 105.580], ["M9", 133.400, 107.580], ["M9", 133.400, 109.580], ["M9", 133.400, 111.580], ["M9", 133.400, 113.580], ["M9", 133.400, 115.580], ["M9", 183.400, 101.580], ["M9", 183.400, 103.580], ["M9", 183.400, 105.580], ["M9", 183.400, 107.580], ["M9", 183.400, 109.580], ["M9", 183.400, 111.580], ["M9", 183.400, 113.580], ["M9", 183.400, 115.580], ["M9", 173.400, 101.580], ["M9", 173.400, 103.580], ["M9", 173.400, 105.580], ["M9", 173.400, 107.580], ["M9", 173.400, 109.580], ["M9", 173.400, 111.580], ["M9", 173.400, 113.580], ["M9", 173.400, 115.580]]
sources.VSS = [["M9", 38.400, 21.580], ["M9", 38.400, 23.580], ["M9", 38.400, 25.580], ["M9", 38.400, 27.580], ["M9", 38.400, 29.580], ["M9", 38.400, 31.580], ["M9", 38.400, 33.580], ["M9", 38.400, 35.580], ["M9", 28.400, 21.580], ["M9", 28.400, 23.580], ["M9", 28.400, 25.580], ["M9", 28.400, 27.580], ["M9", 28.400, 29.580], ["M9", 28.400, 31.580], ["M9", 28.400, 33.580], ["M9", 28.400, 35.580], ["M9", 78.400, 21.580], ["M9", 78.400, 23.580], ["M9", 78.400, 25.580], ["M9", 78.400, 27.580], ["M9", 78.400, 29.580], ["M9", 78.400, 31.580], ["M9", 78.400, 33.580], ["M9", 78.400, 35.580], ["M9", 68.400, 21.580], ["M9", 68.400, 23.580], ["M9", 68.400, 25.580], ["M9", 68.400, 27.580], ["M9", 68.400, 29.580], ["M9", 68.400, 31.580], ["M9", 68.400, 33.580], ["M9", 68.400, 35.580], ["M9", 118.400, 21.580], ["M9", 118.400, 23.580], ["M9", 118.400, 25.580], ["M9", 118.400, 27.580], ["M9", 118.400, 29.580], ["M9", 118.400, 31.580], ["M9", 118.400, 33.580], ["M9", 118.400, 35.580], ["M9", 108.400, 21.580], ["M9", 108.400, 23.580], ["M9", 108.400, 25.580], ["M9", 108.400, 27.580], ["M9", 108.400, 29.580], ["M9", 108.400, 31.580], ["M9", 108.400, 33.580], ["M9", 108.400, 35.580], ["M9", 158.400, 21.580], ["M9", 158.400, 23.580], ["M9", 158.400, 25.580], ["M9", 158.400, 27.580], ["M9", 158.400, 29.580], ["M9", 158.400, 31.580], ["M9", 158.400, 33.580], ["M9", 158.400, 35.580], ["M9", 148.400, 21.580], ["M9", 148.400, 23.580], ["M9", 148.400, 25.580], ["M9", 148.400, 27.580], ["M9", 148.400, 29.580], ["M9", 148.400, 31.580], ["M9", 148.400, 33.580], ["M9", 148.400, 35.580], ["M9", 18.400, 61.580], ["M9", 18.400, 63.580], ["M9", 18.400, 65.580], ["M9", 18.400, 67.580], ["M9", 18.400, 69.580], ["M9", 18.400, 71.580], ["M9", 18.400, 73.580], ["M9", 18.400, 75.580], ["M9", 8.400, 61.580], ["M9", 8.400, 63.580], ["M9", 8.400, 65.580], ["M9", 8.400, 67.580], ["M9", 8.400, 69.580], ["M9", 8.400, 71.580], ["M9", 8.400, 73.580], ["M9", 8.400, 75.580], ["M9", 58.400, 61.580], ["M9", 58.400, 63.580], ["M9", 58.400, 65.580], ["M9", 58.400, 67.580], ["M9", 58.400, 69.580], ["M9", 58.400, 71.580], ["M9", 58.400, 73.580], ["M9", 58.400, 75.580], ["M9", 48.400, 61.580], ["M9", 48.400, 63.580], ["M9", 48.400, 65.580], ["M9", 48.400, 67.580], ["M9", 48.400, 69.580], ["M9", 48.400, 71.580], ["M9", 48.400, 73.580], ["M9", 48.400, 75.580], ["M9", 98.400, 61.580], ["M9", 98.400, 63.580], ["M9", 98.400, 65.580], ["M9", 98.400, 67.580], ["M9", 98.400, 69.580], ["M9", 98.400, 71.580], ["M9", 98.400, 73.580], ["M9", 98.400, 75.580], ["M9", 88.400, 61.580], ["M9", 88.400, 63.580], ["M9", 88.400, 65.580], ["M9", 88.400, 67.580], ["M9", 88.400, 69.580], ["M9", 88.400, 71.580], ["M9", 88.400, 73.580], ["M9", 88.400, 75.580], ["M9", 138.400, 61.580], ["M9", 138.400, 63.580], ["M9", 138.400, 65.580], ["M9", 138.400, 67.580], ["M9", 138.400, 69.580], ["M9", 138.400, 71.580], ["M9", 138.400, 73.580], ["M9", 138.400, 75.580], ["M9", 128.400, 61.580], ["M9", 128.400, 63.580], ["M9", 128.400, 65.580], ["M9", 128.400, 67.580], ["M9", 128.400, 69.580], ["M9", 128.400, 71.580], ["M9", 128.400, 73.580], ["M9", 128.400, 75.580], ["M9", 178.400, 61.580], ["M9", 178.400, 63.580], ["M9", 178.400, 65.580], ["M9", 178.400, 67.580], ["M9", 178.400, 69.580], ["M9", 178.400, 71.580], ["M9", 178.400, 73.580], ["M9", 178.400, 75.580], ["M9", 168.400, 61.580], ["M9", 168.400, 63.580], ["M9", 168.400, 65.580], ["M9", 168.400, 67.580], ["M9", 168.400, 69.580], ["M9", 168.400, 71.580], ["M9", 168.400, 73.580], ["M9", 168.400, 75.580], ["M9", 38.400, 101.580], ["M9", 38.400, 103.580], ["M9", 38.400, 105.580], ["M9", 38.400, 107.580], ["M9", 38.400, 109.580], ["M9", 38.400, 111.580], ["M9", 38.400, 113.580], ["M9", 38.400, 115.580], ["M9", 28.400, 101.580], ["M9", 28.400, 103.580], ["M9", 28.400, 105.580], ["M9", 28.400, 107.580], ["M9", 28.400, 109.580], ["M9", 28.400, 111.580], ["M9", 28.400, 113.580], ["M9", 28.400, 115.580], ["M9", 78.400, 101.580], ["M9", 78.400, 103.580], ["M9", 78.400, 105.580], ["M9", 78.400, 107.580], ["M9", 78.400, 109.580], ["M9", 78.400, 111.580], ["M9", 78.400, 113.580], ["M9", 78.400, 115.580], ["M9", 68.400, 101.580], ["M9", 68.400, 103.580], ["M9", 68.400, 105.580], ["M9", 68.400, 107.580], ["M9", 68.400, 109.580], ["M9", 68.400, 111.580], ["M9", 68.400, 113.580], ["M9", 68.400, 115.580], ["M9", 118.400, 101.580], ["M9", 118.400, 103.580], ["M9", 118.400, 105.580], ["M9", 118.400, 107.580], ["M9", 118.400, 109.580], ["M9", 118.400, 111.580], ["M9", 118.400, 113.580], ["M9", 118.400, 115.580], ["M9", 108.400, 101.580], ["M9", 108.400, 103.580], ["M9", 108.400, 105.580], ["M9", 108.400, 107.580], ["M9", 108.400, 109.580], ["M9", 108.400, 111.580], ["M9", 108.400, 113.580], ["M9", 108.400, 115.580], ["M9", 158.400, 101.580], ["M9", 158.400, 103.580], ["M9", 158.400, 105.580], ["M9", 158.400, 107.580], ["M9", 158.400, 109.580], ["M9", 158.400, 111.580], ["M9", 158.400, 113.580], ["M9", 158.400, 115.580], ["M9", 148.400, 101.580], ["M9", 148.400, 103.580], ["M9", 148.400, 105.580], ["M9", 148.400, 107.580], ["M9", 148.400, 109.580], ["M9", 148.400, 111.580], ["M9", 148.400, 113.580], ["M9", 148.400, 115.580]]

# Hand-off views kept in views/ by 'make views-update', against those that
# 'make handoff' builds from the final layout
[[rebuilt]]
committed = "views/yampa_rob.lef"
built = "build/handoff/yampa_rob.lef"

[[rebuilt]]
committed = "views/yampa_rob_*.lib"
built = "build/handoff/yampa_rob_*.lib"

[[rebuilt]]
committed = "views/yampa_rob_pins.csv"
built = "build/handoff/yampa_rob_pins.csv"
