# Yampa-ROB constraints for placement and the clock tree

# Set function with aging at the 1 GHz grade, the faster of the two that
# the one layout signs off at, and leave scan_en free, so that repair also
# closes the shift paths
set core_period 1000
set apb_period 10000
set shift 0
set aged 1

# Read the shared files, by clock and interface
set constraint_dir [file dirname [file normalize [info script]]]
foreach part {clocks boundary derates ports resets crossings} {
    source [file join $constraint_dir $part.tcl]
}

# Hold test_mode low. Left free, its input budget puts the reset bypass of
# both synchronizers on a 555 ps path into every register, and placement
# spent tens of thousands of buffers on it. The shift modes time the bypass
# at their own period at sign-off.
set_case_analysis 0 [get_ports test_mode]

# Give scan_en most of the cycle. Sign-off holds it by case analysis in
# function and times it at 10 ns in shift, so the half-period budget of the
# shared port file only made repair build a deep, fast scan enable tree.
# It starts at a fifth of the period, 200 ps at 1 GHz.
# The minimum delay stays at 0, so that hold repair still sees the shift
# paths.
set_input_delay {*}$core_clock -max [expr {round(0.2 * $core_period)}] [get_ports scan_en]
