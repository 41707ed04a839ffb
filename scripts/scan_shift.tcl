# Scan shift check on a netlist

set script_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $script_dir]

proc fail_run {message} {
  puts "scan shift: $message"
  puts "SCAN SHIFT FAIL"
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Read the port directions of every cell model, kit and project alike
proc read_models {files} {
  set models [dict create]
  foreach path $files {
    set current ""
    foreach line [split [read_file $path] "\n"] {
      if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
        set current $name
        dict set models $name [dict create inputs {} outputs {}]
      } elseif {[regexp {^\s*endmodule} $line]} {
        set current ""
      } elseif {$current ne "" && [regexp {^\s*(input|output)\s+(.*?)\s*[;,]?\s*$} $line -> direction rest]} {
        regsub {^(logic|wire|reg)\s+} $rest {} rest
        regsub {^\[[^]]*\]\s*} $rest {} rest
        foreach port [split $rest ","] {
          set port [string trim $port " \t;)"]
          if {[regexp {^\w+$} $port]} {
            set known [dict get $models $current ${direction}s]
            dict set models $current ${direction}s [linsert $known end $port]
          }
        }
      }
    }
  }
  return $models
}

# Read the netlist's top module into ports, instances and assignments
proc read_netlist {path} {
  set ports [dict create]
  set instances [dict create]
  set assigns [dict create]
  foreach statement [split [read_file $path] ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match "wire *" $statement]} {
      continue
    }
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$} $statement -> direction high low port]} {
      if {$high eq ""} {
        dict set ports $port $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$port\[$bit\]" $direction
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      dict set assigns [net_name $target] [net_name $source]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body] || $cell eq "module"} {
      continue
    }
    set pins [dict create]
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin [net_name $net]
    }
    dict set instances [net_name $name] [dict create cell $cell pins $pins]
  }
  return [list $ports $instances $assigns]
}

# Find the driver of every net: an input port, an assignment or a cell output
proc find_drivers {ports instances assigns models} {
  set drivers [dict create]
  dict for {port direction} $ports {
    if {$direction eq "input"} {
      dict set drivers $port [list port $port]
    }
  }
  dict for {target source} $assigns {
    dict set drivers $target [list assign $source]
  }
  dict for {name instance} $instances {
    set pins [dict get $instance pins]
    if {[dict size $pins] == 0} {
      continue
    }
    foreach pin [dict get $models [dict get $instance cell] outputs] {
      if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
        dict set drivers [dict get $pins $pin] [list $name $pin]
      }
    }
  }
  return $drivers
}

# Name the model that stands for a cell: its own, or the RVT twin of an L or SL cell
proc model_of {cell models} {
  if {[dict exists $models $cell]} {
    return $cell
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> base]} {
    if {[dict exists $models ${base}R]} {
      return ${base}R
    }
  }
  return ""
}

proc cell_kind {cell} {
  if {[regexp {^(BUFx|HB\d)} $cell]} {
    return buffer
  }
  if {[regexp {^(INVx|CKINVDC)} $cell]} {
    return inverter
  }
  if {[regexp {^SDF[HL]x} $cell]} {
    return scan_flop
  }
  if {[regexp {^ICG} $cell]} {
    return clock_gate
  }
  return other
}

# Write a wrapper for each L and SL cell around its RVT model
proc write_cell_wrappers {path cells models} {
  set text "// Cell wrappers onto the RVT models\n`timescale 1ns/1ps\n"
  set count 0
  foreach cell [lsort $cells] {
    if {[dict exists $models $cell]} {
      continue
    }
    set twin [model_of $cell $models]
    if {$twin eq ""} {
      return -code error "no model for cell $cell"
    }
    set inputs [dict get $models $twin inputs]
    set outputs [dict get $models $twin outputs]
    set ports [concat $outputs $inputs]
    if {[llength $ports] == 0} {
      append text "\nmodule $cell;\nendmodule\n"
    } else {
      set connections {}
      foreach port $ports {
        lappend connections ".$port\($port\)"
      }
      append text "\nmodule $cell ([join $ports {, }]);\n"
      if {[llength $outputs]} {
        append text "  output [join $outputs {, }];\n"
      }
      if {[llength $inputs]} {
        append text "  input [join $inputs {, }];\n"
      }
      append text "  $twin rvt ([join $connections {, }]);\nendmodule\n"
    }
    incr count
  }
  write_file $path $text
  return $count
}

# List the kit's cell models and the project's own
proc model_files {platform_dir} {
  set kit [file join $platform_dir verilog stdcell]
  set files [lsort [glob -nocomplain [file join $kit asap7sc7p5t_*.v]]]
  if {[llength $files] == 0} {
    return -code error "no cell models in $kit"
  }
  lappend files [file join $kit empty.v]
  foreach path $files {
    if {![file exists $path]} {
      return -code error "missing cell model $path"
    }
  }
  return [concat $files [lsort [glob [file join $::repo_dir models *.sv]]]]
}

# Map every cell of a netlist onto a model and write the file list
proc prepare_netlist {netlist out_dir platform_dir} {
  set files [model_files $platform_dir]
  set models [read_models $files]
  lassign [read_netlist $netlist] ports instances assigns
  set cells [dict create]
  dict for {name instance} $instances {
    dict incr cells [dict get $instance cell]
  }
  set wrapped [write_cell_wrappers [file join $out_dir cells.v] [dict keys $cells] $models]
  foreach cell [dict keys $cells] {
    set twin [model_of $cell $models]
    dict set models $cell [dict get $models $twin]
  }
  set drivers [find_drivers $ports $instances $assigns $models]
  puts "netlist: [dict size $instances] instances of [dict size $cells] cells, $wrapped cell wrappers"
  return [list [concat [list [file join $out_dir cells.v]] $files] $ports $instances $drivers]
}

# Read the chain file into its chains and their registers
proc read_chains {path} {
  set chains [dict create]
  foreach line [split [read_file $path] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+clock\s+(\w+)\s+length\s+(\d+)\s+in\s+(\S+)\s+out\s+(\S+)$} $line -> chain clock length scan_in scan_out]} {
      dict set chains $chain [dict create clock $clock length $length in $scan_in out $scan_out registers {}]
    } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position register]} {
      if {![dict exists $chains $chain]} {
        return -code error "register $register before the header of chain $chain"
      }
      set registers [dict get $chains $chain registers]
      if {$position != [llength $registers]} {
        return -code error "chain $chain lists position $position out of order"
      }
      dict set chains $chain registers [linsert $registers end $register]
    } else {
      return -code error "unreadable chain line: $line"
    }
  }
  return $chains
}

# Follow a net back through buffers and inverters to a register, port or other cell
proc trace_back {net drivers instances} {
  set inversions 0
  set path {}
  while 1 {
    if {![dict exists $drivers $net]} {
      return [list undriven $net $inversions]
    }
    lassign [dict get $drivers $net] source pin
    if {$source eq "port"} {
      return [list port $pin $inversions]
    }
    if {$source eq "assign"} {
      set net $pin
      continue
    }
    set instance [dict get $instances $source]
    set cell [dict get $instance cell]
    switch [cell_kind $cell] {
      buffer {
        set net [dict get $instance pins A]
      }
      inverter {
        set net [dict get $instance pins A]
        incr inversions
      }
      scan_flop {
        return [list register $source $inversions]
      }
      default {
        return [list cell "$source ($cell)" $inversions]
      }
    }
    if {[incr steps] > 1000} {
      return [list loop $net $inversions]
    }
  }
}

# Follow a clock pin back through the tree and its gates to a port
proc clock_root {net drivers instances} {
  upvar #0 clock_roots roots
  set visited {}
  while 1 {
    if {[info exists roots($net)]} {
      set root $roots($net)
      break
    }
    lappend visited $net
    if {![dict exists $drivers $net]} {
      set root "undriven $net"
      break
    }
    lassign [dict get $drivers $net] source pin
    if {$source eq "port"} {
      set root $pin
      break
    }
    if {$source eq "assign"} {
      set net $pin
      continue
    }
    set instance [dict get $instances $source]
    set cell [dict get $instance cell]
    switch [cell_kind $cell] {
      buffer - inverter {
        set net [dict get $instance pins A]
      }
      clock_gate {
        set net [dict get $instance pins CLK]
      }
      default {
        set root "cell $source ($cell)"
        break
      }
    }
  }
  foreach seen $visited {
    set roots($seen) $root
  }
  return $root
}

# Check one chain's structure in the netlist against the chain file
proc check_chain {chain record ports instances drivers} {
  set problems {}
  set registers [dict get $record registers]
  if {[llength $registers] != [dict get $record length]} {
    lappend problems "file lists [llength $registers] registers for length [dict get $record length]"
  }
  set scan_in [dict get $record in]
  set scan_out [dict get $record out]
  if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
    lappend problems "runs from $scan_in to $scan_out"
  }
  if {![dict exists $ports $scan_out]} {
    lappend problems "no port $scan_out"
    return [list $problems 0 {}]
  }

  # Walk from the scan output back to the scan input
  set found {}
  set inversions 0
  set net $scan_out
  while 1 {
    lassign [trace_back $net $drivers $instances] kind what count
    incr inversions $count
    if {$kind eq "register"} {
      set found [linsert $found 0 $what]
      incr inversions
      if {[llength $found] > 100000} {
        lappend problems "loop through $what"
        break
      }
      set net [dict get $instances $what pins SI]
      continue
    }
    if {$kind eq "port"} {
      if {$what ne $scan_in} {
        lappend problems "starts at port $what, not $scan_in"
      }
    } else {
      lappend problems "path ends at $kind $what"
    }
    break
  }

  if {[llength $found] != [llength $registers]} {
    lappend problems "netlist has [llength $found] registers on the path, file [llength $registers]"
  }
  set index 0
  foreach expected $registers actual $found {
    if {$expected ne $actual} {
      lappend problems "position $index is $actual in the netlist, $expected in the file"
      break
    }
    incr index
  }

  # Hold every register of the chain to the chain's clock, pclk for the last chain
  set clock [dict get $record clock]
  set planned [expr {$chain == 15 ? "pclk" : "clk"}]
  if {$clock ne $planned} {
    lappend problems "file puts the chain on $clock, not $planned"
  }
  set strays 0
  foreach register $found {
    set root [clock_root [dict get $instances $register pins CLK] $drivers $instances]
    if {$root ne $clock} {
      if {$strays == 0} {
        lappend problems "register $register is clocked from $root, not $clock"
      }
      incr strays
    }
  }
  if {$strays > 1} {
    lappend problems "[expr {$strays - 1}] more registers on another clock"
  }
  return [list $problems [llength $found] [expr {$inversions % 2}]]
}

# Write the chain table that the testbench includes
proc write_chain_table {path chains results} {
  set lengths {}
  set inverts {}
  set domains {}
  foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $results $chain] length invert
    lappend lengths $length
    lappend inverts "1'b$invert"
    lappend domains [expr {[dict get $chains $chain clock] eq "pclk" ? "1'b1" : "1'b0"}]
  }
  set text "// Scan chains of the netlist under test\n"
  append text "localparam int CHAINS = [dict size $chains];\n"
  append text "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
  append text "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};\n"
  append text "localparam bit CHAIN_ON_PCLK \[CHAINS\] = '{[join $domains {, }]};\n"
  write_file $path $text
}

proc main {argv} {
  lassign $argv netlist chain_file out_dir
  if {[llength $argv] != 3} {
    fail_run "usage: scan_shift.tcl NETLIST CHAIN_FILE OUT_DIR"
  }
  set started [clock seconds]
  foreach input [list $netlist $chain_file] {
    if {![file isfile $input]} {
      fail_run "missing input $input"
    }
  }
  if {![info exists ::env(SIMULATE)]} {
    fail_run "SIMULATE names no simulator command"
  }
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

  # Copy the inputs, since the flow may rewrite them during the run
  file mkdir $out_dir
  set out_dir [file normalize $out_dir]
  set netlist_copy [file join $out_dir netlist.v]
  set chain_copy [file join $out_dir scan_chains.txt]
  file copy -force $netlist $netlist_copy
  file copy -force $chain_file $chain_copy
  puts "scan shift: [file normalize $netlist] with [file normalize $chain_file]"

  if {[catch {read_chains $chain_copy} chains]} {
    fail_run $chains
  }
  if {[catch {prepare_netlist $netlist_copy $out_dir $platform_dir} prepared]} {
    fail_run $prepared
  }
  lassign $prepared model_files ports instances drivers

  # Check the structure of each chain
  set failures 0
  set results [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $chains $chain]} {
      puts "chain $chain: missing from the chain file"
      incr failures
      dict set results $chain [list 0 0]
      continue
    }
    lassign [check_chain $chain [dict get $chains $chain] $ports $instances $drivers] problems length invert
    dict set results $chain [list $length $invert]
    set clock [dict get $chains $chain clock]
    set parity [expr {$invert ? "inverting" : "not inverting"}]
    if {[llength $problems]} {
      incr failures
      puts "chain $chain: clock $clock, length $length, structure broken"
      foreach problem $problems {
        puts "  $problem"
      }
    } else {
      puts "chain $chain: clock $clock, length $length, $parity, structure ok"
    }
  }
  set extra [expr {[dict size $chains] - [dict size $results]}]
  if {$extra > 0} {
    puts "chain file: $extra chains beyond the 16 ports"
    incr failures
  }
  set on_chains 0
  dict for {chain record} $chains {
    incr on_chains [llength [dict get $record registers]]
  }
  set scan_registers 0
  dict for {name instance} $instances {
    if {[cell_kind [dict get $instance cell]] eq "scan_flop"} {
      incr scan_registers
    }
  }
  puts "scan registers: $scan_registers in the netlist, $on_chains on the chains"

  # Shift the pattern through every chain in the simulator
  write_chain_table [file join $out_dir scan_chains.svh] $chains $results
  set file_list [file join $out_dir files.f]
  set lines [list "+incdir+$out_dir" [file join $::repo_dir tb scan_shift_tb.sv]]
  set lines [concat $lines $model_files [list $netlist_copy]]
  write_file $file_list "[join $lines \n]\n"
  set log [file join $out_dir simulation.log]
  puts "simulation: shifting every chain, log in $log"
  set status [catch {exec -ignorestderr env {*}$::env(SIMULATE) $file_list scan_shift_tb $log gates 2>@1} message]
  set shifted 0
  set simulation_failed 0
  if {[file exists $log]} {
    foreach line [split [read_file $log] "\n"] {
      if {[regexp {^chain \d+ shift:} $line]} {
        puts $line
        incr shifted
        if {![string match "*pass" $line]} {
          incr simulation_failed
        }
      } elseif {[regexp {^shift done} $line]} {
        puts $line
        set done 1
      }
    }
  }
  if {![info exists done] || $shifted != 16} {
    puts "simulation: ended without a result for each of the 16 chains"
    if {$status} {
      puts $message
    }
    incr failures
  } elseif {$simulation_failed} {
    puts "simulation: chains that failed to shift: $simulation_failed"
    incr failures
  } elseif {$status} {
    puts "simulation: the simulator reported an error"
    incr failures
  }

  puts "run time: [expr {[clock seconds] - $started}] s"
  if {$failures} {
    puts "SCAN SHIFT FAIL"
    exit 1
  }
  puts "SCAN SHIFT PASS"
}

if {[info script] eq $::argv0} {
  main $argv
}
