# Port budgets

# Count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_half [expr {0.5 * $core_period}]
set apb_half [expr {0.5 * $apb_period}]

proc ports_of {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# Put chains 0 to 14 on clk and chain 15 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Each budget is a fraction of the core period, as the requirements give it
# at 900 MHz, rounded to the picosecond. The grade's period in the mode file
# is therefore the only difference between the speed grades: 444, 444, 444,
# 500, 611, 611, 556 and 500 ps at 1111 ps, and 400, 400, 400, 450, 550,
# 550, 500 and 450 ps at 1000 ps.
proc core_budget {fraction} {
    expr {round($fraction * $::core_period)}
}

# List the budgets in function, by interface and edge
set budgets [list \
    input  core [core_budget 0.40] [ports_of input disp_*] \
    output core [core_budget 0.40] [get_ports disp_ready] \
    output core [core_budget 0.40] [get_ports opnd_*] \
    output core [core_budget 0.45] [get_ports ret_*] \
    input  core [core_budget 0.55] [get_ports wb_*] \
    output core [core_budget 0.55] [get_ports cred_*] \
    input  core [core_budget 0.50] [get_ports fill_in*] \
    output core [core_budget 0.45] [get_ports fill_out*] \
    input  apb  $apb_half  [ports_of input apb_*] \
    output apb  $apb_half  [ports_of output apb_*] \
    input  core $core_half [get_ports [concat $core_scan_in scan_en test_mode]] \
    output core $core_half [get_ports $core_scan_out] \
    input  apb  $apb_half  [get_ports {scan_in[15]}] \
    output apb  $apb_half  [get_ports {scan_out[15]}]]

# Set each budget, and half of the clock's period on every port in shift
foreach {direction domain budget ports} $budgets {
    if {$shift} {
        set budget [set ${domain}_half]
    }
    set_${direction}_delay {*}[set ${domain}_clock] -max $budget $ports
    set_${direction}_delay {*}[set ${domain}_clock] -min 0 $ports
}
