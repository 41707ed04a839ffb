# Hand-off set-up

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Load the final layout, with one corner's libraries when a view needs
# timing. A session never holds two corners, because a second corner's
# clock latency would leak into the first one's model.
proc load_handoff_design {{corner ""}} {
  if {$corner ne ""} {
    set ::env(TIMING_ROLE) $corner
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  if {![file exists $::env(HANDOFF_DB)]} {
    error "no final database $::env(HANDOFF_DB)"
  }
  read_db $::env(HANDOFF_DB)
  puts "handoff: read [file tail $::env(HANDOFF_DB)], [llength [[block] getInsts]] instances"
}

# Read the hand-off parasitics, then a mode's constraints with the clock
# tree built. The constraints come second because their port delays count
# from the mean clock arrival at the registers, which needs the parasitics.
proc read_handoff_timing {sdc} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Copy a written view to its place, without the comment lines that the
# writer puts above the first line matching start, since they carry the
# writer's version and would make two builds differ. A header of the
# project's own can go in their place.
proc finish_view {written final start {header {}}} {
  set channel [open $written r]
  set lines [split [read $channel] "\n"]
  close $channel

  set first [lsearch -regexp $lines $start]
  if {$first < 0} {
    error "[file tail $written] has no line matching '$start'"
  }
  set dropped [lrange $lines 0 [expr {$first - 1}]]
  foreach line $dropped {
    if {![regexp {^\s*(#|/\*|$)} $line]} {
      error "[file tail $written] has content above its first statement: $line"
    }
  }

  set channel [open $final.part w]
  foreach line $header {
    puts $channel $line
  }
  puts -nonewline $channel [join [lrange $lines $first end] "\n"]
  close $channel
  file rename -force $final.part $final
  file delete $written
  puts "handoff: wrote $final, [llength $dropped] header lines dropped"
}
