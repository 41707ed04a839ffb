# Four-state reset check on the RTL and a netlist

source [file join [file dirname [file normalize [info script]]] scan_shift.tcl]
package require json

set always_checked {disp_ready opnd_valid ret_valid ret_flush cred_return fill_out[287:256]
                    apb_pready apb_pslverr}

proc fail_check {message} {
  puts "xcheck: $message"
  puts "XCHECK FAIL"
  exit 1
}

# Take the RTL sources from RTL_FILES, or else from the design description
proc rtl_files {} {
  if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
    set files $::env(RTL_FILES)
  } else {
    set design [json::json2dict [read_file [file join $::repo_dir design.json]]]
    set files [dict get $design files]
  }
  set paths {}
  foreach path $files {
    if {[file pathtype $path] ne "absolute"} {
      set path [file join $::repo_dir $path]
    }
    if {![file isfile $path]} {
      return -code error "missing RTL source $path"
    }
    lappend paths $path
  }
  return $paths
}

# Run the testbench on one design and report its outputs
proc run_design {label files out_dir mode} {
  set file_list [file join $out_dir $label.f]
  write_file $file_list "[join [concat [list [file join $::repo_dir tb xcheck_tb.sv]] $files] \n]\n"
  set log [file join $out_dir $label.log]
  puts "$label: simulating from X, log in $log"
  set started [clock seconds]
  set status [catch {exec -ignorestderr env {*}$::env(SIMULATE) $file_list xcheck_tb $log $mode 2>@1} message]

  set results [dict create]
  set defined {}
  set failed 0
  if {[file exists $log]} {
    foreach line [split [read_file $log] "\n"] {
      if {[regexp {^xcheck (\S+): (\d+) samples, (\d+) unknown(.*)$} $line -> name count unknown rest]} {
        dict set results $name $unknown
        if {$unknown} {
          puts "$label: $name, $count samples, $unknown unknown[regsub {, (pass|FAIL)$} $rest {}]"
        } else {
          lappend defined $name
        }
      } elseif {[regexp {^xcheck: (.*)$} $line -> note]} {
        puts "$label: $note"
      } elseif {[regexp {^xcheck done} $line]} {
        set done 1
      }
    }
  }
  if {[llength $defined]} {
    puts "$label: never unknown after reset: [join [lsort -dictionary $defined] {, }]"
  }
  foreach name $::always_checked {
    if {![dict exists $results $name]} {
      puts "$label: $name was never checked"
      incr failed
    }
  }
  dict for {name unknown} $results {
    if {$unknown} {
      incr failed
    }
  }
  if {![info exists done]} {
    puts "$label: the run ended without its report"
    if {$status} {
      puts $message
    }
    incr failed
  } elseif {$status && !$failed} {
    puts "$label: the simulator reported an error"
    incr failed
  }
  set verdict [expr {$failed ? "FAIL" : "pass"}]
  puts "$label: $verdict in [expr {[clock seconds] - $started}] s"
  return $failed
}

proc main {argv} {
  if {[llength $argv] != 2} {
    fail_check "usage: xcheck.tcl NETLIST OUT_DIR"
  }
  lassign $argv netlist out_dir
  set started [clock seconds]
  if {![file isfile $netlist]} {
    fail_check "missing netlist $netlist"
  }
  if {![info exists ::env(SIMULATE)]} {
    fail_check "SIMULATE names no simulator command"
  }
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

  # Copy the netlist, since the flow may rewrite it during the run
  file mkdir $out_dir
  set out_dir [file normalize $out_dir]
  set netlist_copy [file join $out_dir netlist.v]
  file copy -force $netlist $netlist_copy
  puts "xcheck: RTL and [file normalize $netlist]"
  puts "xcheck: data outputs are not checked: opnd_value, apb_prdata, fill_out\[255:0\], ret_* lanes\
    with ret_valid low, opnd_* fields with opnd_valid low, opnd_tag where opnd_ready is high, and\
    scan_out, which shows the last register of each chain"

  if {[catch {rtl_files} sources]} {
    fail_check $sources
  }
  set models [lsort [glob [file join $::repo_dir models *.sv]]]
  set failed [run_design rtl [concat $sources $models] $out_dir rtl]

  if {[catch {prepare_netlist $netlist_copy $out_dir $platform_dir} prepared]} {
    fail_check $prepared
  }
  set model_files [lindex $prepared 0]
  incr failed [run_design netlist [concat $model_files [list $netlist_copy]] $out_dir gates]

  puts "run time: [expr {[clock seconds] - $started}] s"
  if {$failed} {
    puts "XCHECK FAIL"
    exit 1
  }
  puts "XCHECK PASS"
}

if {[info script] eq $::argv0} {
  main $argv
}
