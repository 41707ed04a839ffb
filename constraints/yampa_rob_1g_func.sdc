# Yampa-ROB constraints, 1 GHz grade, function

# Set the mode. The core period is the only difference from the 900 MHz
# grade; the port budgets follow from it.
set core_period 1000
set apb_period 10000
set shift 0
set aged 0

# Read the shared files, by clock and interface
set constraint_dir [file dirname [file normalize [info script]]]
foreach part {clocks test boundary derates ports resets crossings} {
    source [file join $constraint_dir $part.tcl]
}
