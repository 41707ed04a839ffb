# Scan insertion

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/scan.tcl
load_stage 2_power

# Swap the flops for scan flops
source $flow_dir/scan_swap.tcl

# Place roughly, to order the chains by location
global_placement -density $scan_place_density

# Stitch the chains and buffer the scan enable
source $flow_dir/scan_stitch.tcl
global_connect

save_stage 3_scan
