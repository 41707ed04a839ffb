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
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after the first placement"
