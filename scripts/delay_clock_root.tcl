# Clock root made slow on purpose

# Swap the buffer that the clock port drives for a weaker master, so that
# every register of that clock, the port registers among them, sees its
# clock later. The wires stay, so the layout's parasitics still fit.
read_db $::env(STAGE_DB)
set port [[ord::get_db_block] findBTerm $::env(ROOT_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no clock port $::env(ROOT_PORT) on a net"
}
set loads [[$port getNet] getITerms]
if {[llength $loads] != 1} {
  error "$::env(ROOT_PORT) drives [llength $loads] pins, where one root buffer was expected"
}
set root [[lindex $loads 0] getInst]
set weaker [[ord::get_db] findMaster $::env(ROOT_MASTER)]
if {$weaker eq "NULL"} {
  error "no master $::env(ROOT_MASTER)"
}

# Swap the root and save the bad layout
set before [[$root getMaster] getName]
$root swapMaster $weaker
puts "delayed [$root getName] on $::env(ROOT_PORT): $before to [$weaker getName]"
write_db $::env(BAD_DB)
