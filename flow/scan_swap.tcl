# Scan flop swap

# The database swaps masters only between cells with the same pins, so each
# flop is rebuilt as its scan twin under the same name, place and fence.
proc replace_master {inst master} {
  set name [$inst getName]
  set twin [odb::dbInst_create [block] $master "${name}_scan"]
  set box [$inst getBBox]
  $twin setOrient [$inst getOrient]
  $twin setLocation [$box xMin] [$box yMin]
  $twin setPlacementStatus [$inst getPlacementStatus]
  set region [$inst getRegion]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  return $twin
}

set twins [dict create {*}$scan_twins]
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] $scan_enable_port]
  [[block] findBTerm $scan_enable_port] connect $enable_net
}

set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $twins $master_name]} {
    set twin [replace_master $inst [[ord::get_db] findMaster [dict get $twins $master_name]]]
    [$twin findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "scan swap: $swapped flops replaced by their scan twins"
