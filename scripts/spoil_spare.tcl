# A layout made bad on purpose, for the spare check to fail on: one spare
# gate becomes the next size up, as a stage that resized it would leave it

read_db $::env(STAGE_DB)
set inst [[ord::get_db_block] findInst $::env(SPOIL_SPARE)]
if {$inst eq "NULL"} {
  error "no spare $::env(SPOIL_SPARE)"
}
set before [[$inst getMaster] getName]
set larger [[ord::get_db] findMaster $::env(SPOIL_MASTER)]
if {$larger eq "NULL"} {
  error "no master $::env(SPOIL_MASTER)"
}
$inst setDoNotTouch 0
$inst swapMaster $larger
puts "spoiled [$inst getName]: $before to [$larger getName]"
write_db $::env(BAD_DB)
