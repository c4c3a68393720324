# SCAN FLOPS
# Each flop becomes its scan twin of the same drive (dfrtp_2 to sdfrtp_2,
# edfxtp_1 to sedfxtp_1). The twins have the same pins plus SCD and SCE, so
# the instance is rebuilt under its own name with every net kept, and SCD
# and SCE stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> flop] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if { $scan_master eq "NULL" } {
    utl::error FLW 901 "[$inst getName]: no scan twin of [$master getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set location [$inst getLocation]

  $inst rename ${name}_replaced
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  odb::dbInst_destroy $inst
  dict incr swapped [$master getName]
}

# LEFTOVERS
# Anything sequential that is neither a scan flop nor a scan clock gate would
# break a chain or hold its clock in shift. The SRAMs are deselected there.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![regexp {^sky130_fd_sc_hd__(s|se)df|^sky130_fd_sc_hd__sdlclkp} [$master getName]] } {
    utl::error FLW 902 "[$inst getName]: [$master getName] has no scan form"
  }
}

dict for {name count} $swapped {
  puts [format "scan_replace: %6d x %s" $count $name]
}
