# Yampa-ROB constraints for placement and the clock tree

# Set function with aging, and leave scan_en and test_mode free, so that
# repair also closes the shift paths and the reset bypass
set core_period 1111
set apb_period 10000
set shift 0
set aged 1

# Read the shared files, by clock and interface
set constraint_dir [file dirname [file normalize [info script]]]
foreach part {clocks boundary derates ports resets crossings} {
    source [file join $constraint_dir $part.tcl]
}
