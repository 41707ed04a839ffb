#!/usr/bin/env tclsh
# Graded ASAP7 libraries

# Hold data pins to 100 ps of transition and clock pins to 60 ps. The kit
# allows 320 ps on cell pins, up to 4 ns by library default and 227 ps on the
# register file macro. Each pin takes the lower of its own limit and the
# grade's, so nothing is relaxed. The aging derate is in the constraints and
# the clock layer rule in the clock tree stage.
set data_limit_ps 100.0
set clock_limit_ps 60.0

# Drop the condition on the clock gates' falling clock arc. It masks the
# unconditional arc, so a timer passes no clock through a gate that scan_en
# holds open and leaves the registers behind it untimed in scan shift.
set open_gate_arc {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

# Libraries that the flow reads
set corners {SS TT FF}
set flavours {LVT RVT SLVT}
set parts {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120}
set macros {fakeregfile_64x64}

# Read a Liberty file, plain or compressed
proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return [encoding convertfrom utf-8 $text]
}

# Find one library's time unit in ps
proc ps_per_unit {text path} {
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "$path: no time unit of 1ps or 1ns"
    }
    expr {$unit eq "ps" ? 1.0 : 1000.0}
}

# Strip comments from one line
proc strip_comments {line state_name} {
    upvar $state_name in_comment
    set kept ""
    while {$line ne ""} {
        if {$in_comment} {
            set end [string first "*/" $line]
            if {$end < 0} { return $kept }
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        } else {
            set start [string first "/*" $line]
            if {$start < 0} { return "$kept$line" }
            append kept [string range $line 0 [expr {$start - 1}]]
            set line [string range $line [expr {$start + 2}] end]
            set in_comment 1
        }
    }
    return $kept
}

# List every pin's own limit, clock flag and the library default
#
# Returns a dict: default -> value, pins -> {cell/pin {clock limit}} where
# limit is empty for a pin without its own max_transition.
proc pin_limits {text} {
    set pins {}
    set default ""
    set depth 0
    set in_comment 0
    set cell ""
    set pin ""
    set pin_depth -1
    foreach raw [split $text \n] {
        if {!$in_comment && ![string match {*[\{\}:(*]*} $raw]} continue
        set line [strip_comments $raw in_comment]
        if {$depth == 1 && [regexp {^\s*default_max_transition\s*:\s*([-0-9.eE+]+)} $line -> value]} {
            set default $value
        }
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^\s")]+)} $line -> name]} {
            set cell $name
        }
        if {$pin eq "" && $cell ne "" && [regexp {^\s*(pin|bus)\s*\(\s*"?([^\s")]+)} $line -> kind name]} {
            set pin "$cell/$name"
            set pin_depth $depth
            dict set pins $pin {0 {}}
        }
        if {$pin ne "" && $depth == $pin_depth + 1} {
            if {[regexp {^\s*clock\s*:\s*true} $line]} {
                dict set pins $pin [lreplace [dict get $pins $pin] 0 0 1]
            }
            if {[regexp {^\s*max_transition\s*:\s*([-0-9.eE+]+)} $line -> value]} {
                dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $value]
            }
        }
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
            set pin_depth -1
        }
        if {$depth <= 1} {
            set cell [expr {$depth == 1 ? $cell : ""}]
        }
    }
    if {$depth != 0} {
        error "unbalanced braces"
    }
    return [dict create default $default pins $pins]
}

# Tighten one library's text
#
# Each pin and bus group gets the lower of its own limit and the grade's. A
# group without a limit of its own gets the grade's, which is below every
# library default of the kit.
proc tighten {text scale} {
    global data_limit_ps clock_limit_ps open_gate_arc
    regsub -all $open_gate_arc $text {\1} text
    set data_limit [expr {$data_limit_ps / $scale}]
    set clock_limit [expr {$clock_limit_ps / $scale}]
    set output {}
    set group {}
    set depth 0
    set in_comment 0
    set pin_depth -1
    set in_cell 0
    foreach raw [split $text \n] {
        if {!$in_comment && ![string match {*[\{\}:(*]*} $raw]} {
            if {$pin_depth < 0} { lappend output $raw } else { lappend group $raw }
            continue
        }
        set line [strip_comments $raw in_comment]
        if {$depth == 1 && [regexp {^(\s*default_max_transition\s*:\s*)([-0-9.eE+]+)(.*)$} $raw -> head value tail]} {
            set raw "$head[format %g [expr {min($value, $data_limit)}]]$tail"
        }
        if {$depth == 1 && [regexp {^\s*cell\s*\(} $line]} {
            set in_cell 1
        }
        if {$pin_depth < 0 && $in_cell && [regexp {^\s*(pin|bus)\s*\(} $line]} {
            set pin_depth $depth
            set group {}
        }
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$pin_depth < 0} {
            lappend output $raw
            if {$depth <= 1} { set in_cell 0 }
            continue
        }
        lappend group $raw
        if {$depth > $pin_depth} continue

        # Close the group with its limit
        set clock [expr {[lsearch -regexp $group {^\s*clock\s*:\s*true}] >= 0}]
        set limit [expr {$clock ? $clock_limit : $data_limit}]
        set own 0
        set rewritten {}
        foreach member $group {
            if {[regexp {^(\s*max_transition\s*:\s*)([-0-9.eE+]+)(.*)$} $member -> head value tail]} {
                set member "$head[format %g [expr {min($value, $limit)}]]$tail"
                set own 1
            }
            lappend rewritten $member
        }
        if {!$own} {
            regexp {^(\s*)} [lindex $group 1] -> indent
            set rewritten [linsert $rewritten 1 "${indent}max_transition : [format %g $limit];"]
        }
        lappend output {*}$rewritten
        set pin_depth -1
    }
    join $output \n
}

# Hold a graded library to its source and to the grade
proc compare {source graded scale} {
    global data_limit_ps clock_limit_ps open_gate_arc
    set faults {}
    if {[regexp $open_gate_arc $graded]} {
        lappend faults "a clock gate keeps its conditional fall arc"
    }
    set before [pin_limits $source]
    set after [pin_limits $graded]
    set old_default [dict get $before default]
    set new_default [dict get $after default]
    if {$new_default eq "" || ($old_default ne "" && $new_default > $old_default) || $new_default * $scale > $data_limit_ps} {
        lappend faults "default_max_transition $old_default became $new_default"
    }
    if {[dict size [dict get $before pins]] != [dict size [dict get $after pins]]} {
        lappend faults "pin count changed"
    }
    dict for {pin fields} [dict get $before pins] {
        if {![dict exists $after pins $pin]} {
            lappend faults "$pin is missing"
            continue
        }
        lassign $fields clock old
        lassign [dict get $after pins $pin] new_clock new
        if {$old eq ""} { set old $old_default }
        if {$new eq ""} { set new $new_default }
        set bar [expr {($clock ? $clock_limit_ps : $data_limit_ps) / $scale}]
        if {$old ne ""} { set bar [expr {min($bar, $old)}] }
        if {$new_clock != $clock || $new eq "" || $new > $bar * 1.000001} {
            lappend faults "$pin: $old became $new (at most [format %g $bar])"
        }
    }
    return $faults
}

# List the kit files that the grade covers
proc sources {kit} {
    global corners flavours parts macros
    set found {}
    foreach corner $corners {
        foreach flavour $flavours {
            foreach part $parts {
                lassign [split $part _] name stamp
                set base "asap7sc7p5t_${name}_${flavour}_${corner}_nldm_$stamp.lib"
                set path [lindex [glob -nocomplain $kit/lib/NLDM/$base $kit/lib/NLDM/$base.gz] 0]
                if {$path eq ""} { error "the kit has no $base" }
                lappend found $path
            }
        }
    }
    foreach macro $macros {
        lappend found $kit/lib/NLDM/$macro.lib
    }
    return $found
}

# Grade or check one library
proc grade_one {action path out} {
    set target [file join $out [file tail $path]]
    if {[string match *.gz $path]} { set target [file rootname $target] }
    set source [read_liberty_text $path]
    set scale [ps_per_unit $source $path]

    # Write the graded copy
    if {$action eq "write"} {
        set part $target.[pid].part
        set channel [open $part w]
        fconfigure $channel -encoding utf-8 -translation lf
        puts -nonewline $channel [tighten $source $scale]
        close $channel
        file rename -force $part $target
    }

    # Check it against the kit
    if {![file exists $target]} {
        return "FAIL [file tail $target]: missing"
    }
    set faults [compare $source [read_liberty_text $target] $scale]
    if {[llength $faults]} {
        return "FAIL [file tail $target]: [llength $faults] faults, [lindex $faults 0]"
    }
    return "graded [file tail $target]"
}

lassign $argv action kit out
if {$action eq "one"} {
    lassign $argv - inner path out
    puts [grade_one $inner $path $out]
    exit 0
}
if {$action ni {write check} || $kit eq "" || $out eq ""} {
    puts stderr "usage: grade.tcl write|check KIT OUT"
    exit 2
}
if {$action eq "write"} {
    file mkdir $out
}

# Run eight libraries at a time
set threads 8
set waiting [sources $kit]
set running {}
set failed 0
while {[llength $waiting] || [llength $running]} {
    while {[llength $running] < $threads && [llength $waiting]} {
        set waiting [lassign $waiting path]
        lappend running [open |[list [info nameofexecutable] [info script] one $action $path $out 2>@1] r]
    }
    set running [lassign $running channel]
    set report [string trim [read $channel]]
    if {[catch {close $channel} message]} {
        append report "\nFAIL $message"
    }
    puts $report
    if {![string match "graded *" $report]} { incr failed }
}

if {$failed} {
    puts "GRADE FAIL: $failed libraries"
    exit 1
}
puts "GRADE PASS: [llength [sources $kit]] libraries in $out"
