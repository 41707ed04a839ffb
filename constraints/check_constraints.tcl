# Constraint check on a netlist
#
# Reads one mode's SDC at one corner, as sign-off does. CHECK_BUILT lists the
# values of clock_tree_built to read it with: 0 for a netlist without a clock
# tree, and 1 as well once the netlist has one, since a timer would take hours
# to propagate a clock of 10,000 sinks on one net. Any message while reading,
# and any finding of check_setup, fails the check.

set sdc $::env(CHECK_SDC)
set role $::env(CHECK_ROLE)
set label "[file rootname [file tail $sdc]] $role"

# Read the corner's libraries and the netlist
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Read the constraints at the top level
proc read_constraints {sdc} {
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        puts "Error: $message"
    }
}
set ::SIGNOFF_ROLE $role
set messages {}
foreach built $::env(CHECK_BUILT) {
    set ::clock_tree_built $built
    with_output_to_variable text [list read_constraints $sdc]
    if {[string trim $text] ne ""} {
        lappend messages "clock_tree_built $built: [string trim $text]"
    }
}

# Look for unconstrained and unclocked points
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
        -loops -generated_clocks
}

# Summarize
puts "$label: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
with_output_to_variable slack { report_wns -digits 1 }
puts "$label: ideal clocks, [string trim $slack]"
if {[llength $messages] || [string trim $findings] ne ""} {
    foreach message $messages {
        puts "$label: $message"
    }
    if {[string trim $findings] ne ""} {
        puts "$label: check_setup: [string trim $findings]"
    }
    puts "SDC FAIL: $label"
    exit 1
}
puts "SDC PASS: $label"
