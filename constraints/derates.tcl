# Derates

# Find the corner. Sign-off names its role, and a flow can pick one with
# TIMING_ROLE. With neither, as in a session that holds both corners, the slow
# corner's aging applies, which covers the fast corner's too.
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(TIMING_ROLE)]} {
    set corner_role $::env(TIMING_ROLE)
} else {
    set corner_role slow
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Add 5% of aging on top of the late on-chip variation. The slow corner takes
# it on every cell delay, and the fast corner on clock cells, where a late
# capture clock makes hold harder.
set aging 1.0
if {$aged && $corner_role eq "slow"} {
    set aging 1.05
    set_timing_derate -late [expr {1.05 * $aging}] -cell_delay
} elseif {$aged && $corner_role eq "fast"} {
    set_timing_derate -late [expr {1.05 * 1.05}] -cell_delay -clock
}

# Derate the register file macros, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late [expr {1.10 * $aging}] -cell_delay [get_lib_cells */fakeregfile_64x64]
