# Yampa-ROB constraints, one unit alone, for the unit syntheses only

# Set the mode
set core_period 1111
set apb_period 10000
set aged 1
set unit_clock $::env(UNIT_CLOCK)

# Use the kit's units
set_cmd_units -time ps -capacitance fF

# Define the unit's clock
if {$unit_clock eq "pclk"} {
    create_clock -name pclk -period $apb_period [get_ports pclk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 33 [get_clocks $unit_clock]
set_clock_uncertainty -hold 10 [get_clocks $unit_clock]

# Give every port the whole cycle. The block's port budgets belong to its
# boundary, and a unit's neighbours are not present here, so the unit's slack
# shows its own logic alone.
set_input_delay -clock $unit_clock 0 [all_inputs -no_clocks]
set_output_delay -clock $unit_clock 0 [all_outputs]

# Drive, load and limit transitions as at the block's boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks $unit_clock]

# Hold scan and test off where the unit has the pins
foreach pin {scan_en test_mode} {
    set port [get_ports -quiet $pin]
    if {[llength $port]} {
        set_case_analysis 0 $port
    }
}

# Derate as the block does
source [file join [file dirname [file normalize [info script]]] derates.tcl]
