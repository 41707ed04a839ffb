# Report set-up

source [file join [file dirname [info script]] .. flow common.tcl]

# Load a stage's database, or a DEF over the kit's LEF views, and with
# timing the stage's constraints and parasitics, at the corner that
# REPORT_CORNER names alone or at both. A routed stage takes the SPEF that
# REPORT_SPEF names, or else the router's extraction.
proc load_report_design {with_timing} {
  set corners {slow fast}
  if {$with_timing && [info exists ::env(REPORT_CORNER)]} {
    set corner $::env(REPORT_CORNER)
    set corners [list $corner]
    set ::env(TIMING_ROLE) $corner
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  } elseif {$with_timing} {
    read_timing_views
  }
  if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} {
    if {![file exists $::env(STAGE_DB)]} {
      error "no database $::env(STAGE_DB)"
    }
    read_db $::env(STAGE_DB)
    set name [file rootname [file tail $::env(STAGE_DB)]]
  } else {
    read_layout_views
    read_def $::env(STAGE_DEF)
    set name [file rootname [file tail $::env(STAGE_DEF)]]
  }
  if {$with_timing} {
    set built [expr {[regexp {^[5-9]_} $name] ? 1 : 0}]
    set sdc $::env(FLOW_SDC)
    if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
      set sdc $::env(REPORT_SDC)
    }
    # Read the routed wires ahead of the constraints, as sign-off does, so
    # that the port delays count from a register chosen on the extracted
    # clock tree. Estimates go after them, since the constraints reset the
    # estimates.
    if {[regexp {^[6-9]_} $name]} {
      set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
      if {$spef ne "" && [file rootname [file tail $spef]] ne $name} {
        error "the parasitics [file tail $spef] are not of $name"
      }
      read_routed_parasitics $corners $spef
      read_constraints $built $sdc
    } else {
      read_constraints $built $sdc
      estimate_parasitics -placement
    }
  }
  return $name
}

# End one of the project's own checks with a single result line, which the
# flow collects into own_checks.txt, and exit 1 when it fails
proc check_result {check failed figure} {
  if {$failed} {
    puts "CHECK FAIL $check: $figure"
    exit 1
  }
  puts "CHECK PASS $check: $figure"
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}
