# Yampa-ROB synthesis

set out_dir $::env(SYNTH_DIR)
set top $::env(DESIGN_TOP)
set_thread_count [expr {min($::env(SYNTH_THREADS), 8)}]

# Read the graded slow libraries, LVT first and the macro last, which sets
# no units
read_liberty {*}$::env(SYNTH_LIBS)

# Read the kit's wires
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC_TCL)

# Bar flops without a scan twin, so that every flop maps to DFFHQN, and the
# scan flops and clock gates, which come only from the scan swap and the RTL
set_dont_use $::env(SYNTH_DONT_USE)

# Set the tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity, so that
# sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {$::env(RESULT_CACHE_ENTRIES) ne ""} {
    lappend parameters -parameter RESULT_CACHE_ENTRIES=$::env(RESULT_CACHE_ENTRIES)
}
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach setting $::env(SYNTH_PARAMS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# Price leakage, which holds the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the constraints at the aged slow corner
set ::env(TIMING_ROLE) slow
set sdc_dir $::env(SIGNOFF_SDC_DIR)
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
    set sdc_dir $::env(SYNTH_SDC_DIR)
}
read_sdc -read_dir $sdc_dir $::env(SYNTH_SDC)

# Keep every clock gate of the RTL, also one that is always enabled. A unit
# without clock gates skips this, where get_cells would warn that it matched
# nothing.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build and report
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# Count cells, area, flops and threshold flavours
set cells 0
set area 0.0
set macro_area 0.0
set flops 0
set gates 0
set flavours {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set master [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts [format "cells %d" $cells]
puts $counts [format "cell_area_um2 %.1f" $area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts [format "flops %d" $flops]
puts $counts [format "clock_gates %d" $gates]
dict for {flavour count} $flavours {
    puts $counts [format "%svt_cells %d" [string tolower $flavour] $count]
}
puts $counts [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
close $counts
