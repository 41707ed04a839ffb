# Scan settings

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Chains by clock: chains 0 to 14 on the core clock, chain 15 on pclk
set chain_clocks {clk {0 14} pclk {15 15}}

# The first register of each synchronizer. A chain never ends on one, and
# its own second stage follows it in the chain.
set sync_first_stage_pattern {u_\w*sync\W+first_stage}

# Scan enable tree: leaf groups of at most 24 pins, 12 buffers a branch,
# strong buffers above the leaves and at the pin
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_size 24
set scan_enable_branch_size 12

set scan_out_buffer BUFx2_ASAP7_75t_L

set chain_file scan_chains.txt
