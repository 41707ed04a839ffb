# Yampa-ROB constraints, function, aged

# Set the mode
set core_period 1111
set apb_period 10000
set shift 0
set aged 1

# Read the shared files, by clock and interface
set constraint_dir [file dirname [file normalize [info script]]]
foreach part {clocks test boundary derates ports resets crossings} {
    source [file join $constraint_dir $part.tcl]
}
