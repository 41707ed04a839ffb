# Parasitics

source [file join [file dirname [info script]] handoff_common.tcl]
load_handoff_design

# The platform's rules hold a single extraction model, which serves the
# slow and the fast corner alike. Stop if that changes, because the views
# would then need a file for each model.
set channel [open $::env(RCX_RULES) r]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$models != 1} {
  error "$::env(RCX_RULES) holds $models extraction models, and the hand-off writes one SPEF"
}

# Extract with the couplings, which the timer reads as grounded
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $handoff_dir/$top.spef
write_spef $spef.part
file rename -force $spef.part $spef
puts "handoff: wrote $spef"
