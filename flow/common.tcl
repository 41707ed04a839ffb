# Stage set-up

set flow_dir [file dirname [file normalize [info script]]]
set top $::env(DESIGN_TOP)
set build_dir $::env(FLOW_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/config/design.tcl

# Pin the thread count
set_thread_count [expr {min($::env(FLOW_THREADS), 8)}]

proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Constraints and wire values. The SDC asks for clock_tree_built to choose
# between ideal clocks and port delays counted from the built tree.
proc read_constraints {clock_tree_built {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set ::clock_tree_built $clock_tree_built
  read_sdc $sdc
  source $::env(RC_TCL)
  foreach {layer resistance} $::grid_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::dont_use_cells
}

proc load_stage {name {clock_tree_built 0}} {
  read_timing_views
  read_db $::build_dir/$name.odb
  read_constraints $clock_tree_built
}

# Write the DEF first and move the database in last, so that a stage that
# stops half way leaves no database that make would take as done.
proc save_stage {name} {
  write_def $::build_dir/$name.def
  write_db $::build_dir/$name.tmp.odb
  file rename -force $::build_dir/$name.tmp.odb $::build_dir/$name.odb
  puts "saved $name"
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[block] getDefUnits]))}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}
