# A layout made bad on purpose, for the transition check to fail on: the
# data buffer with the most loads becomes the weakest buffer of the kit

set weakest HB1xp67_ASAP7_75t_R
read_db $::env(STAGE_DB)

set best ""
set best_loads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^(CLK|clk)} [[$iterm getMTerm] getName]]} {
      set clock 1
    }
  }
  if {!$clock && $loads > $best_loads} {
    set best $inst
    set best_loads $loads
  }
}
if {$best eq ""} {
  error "no data buffer found in $::env(STAGE_DB)"
}
puts "weakened [$best getName] ([[$best getMaster] getName], $best_loads loads) to $weakest"
$best swapMaster [[ord::get_db] findMaster $weakest]
write_db $::env(BAD_DB)
