# Scan and test pins

if {$shift} {
    # Hold the chains in shift: scan_en selects the scan inputs and opens every
    # clock gate, and test_mode lets both resets follow their pins.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold scan and test off in function, where both pins are tied low and the
    # resets come from their synchronizers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
