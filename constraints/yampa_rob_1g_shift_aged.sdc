# Yampa-ROB constraints, 1 GHz grade, scan shift, aged

# Set the mode. Scan shift runs at 100 MHz in both grades, so this file
# differs from the 900 MHz one in its title alone.
set core_period 10000
set apb_period 10000
set shift 1
set aged 1

# Read the shared files, by clock and interface
set constraint_dir [file dirname [file normalize [info script]]]
foreach part {clocks test boundary derates ports resets crossings} {
    source [file join $constraint_dir $part.tcl]
}
