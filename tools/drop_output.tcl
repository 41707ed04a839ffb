# Netlist copy without an output port
#
#   tclsh tools/drop_output.tcl IN OUT PORT
#
# The port leaves the module header and its declaration becomes a wire, so
# that its drivers stay and nothing else changes.

lassign $argv source target port

set channel [open $source r]
set text [read $channel]
close $channel

# Take the port out of the header
set header_end [string first ");" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set count [regsub -all "(\\(|,)\\s*\\\\?$port\\s*(?=,|\\))" $header {\1} header]
regsub -all {\(\s*,} $header {(} header
regsub -all {,\s*,} $header {,} header
regsub -all {,\s*\)} $header {)} header
if {$count != 1} {
    puts stderr "drop_output: $port is not in the header of $source"
    exit 1
}

# Declare it as a wire
set body [string range $text [expr {$header_end + 1}] end]
if {[regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body] != 1} {
    puts stderr "drop_output: no output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
puts "dropped $port from [file tail $target]"
