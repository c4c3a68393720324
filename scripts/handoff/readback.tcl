read_db $::env(ODB)
set block [ord::get_db_block]

# DESIGN
set die [$block getDieArea]
puts [format "die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
foreach bterm [$block getBTerms] {
  puts "port [$bterm getName] [$bterm getSigType] [$bterm getIoType]"
}
puts "instances [llength [$block getInsts]]"
set nets [open $::env(NETS) w]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    puts $nets "[$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
  }
}
close $nets

# ABSTRACT
read_lef -library $::env(LEF)
set master [[ord::get_db] findMaster ddc_rx]
puts [format "lef %.3f %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  puts "lef_pin [$mterm getName] [$mterm getSigType] $shapes"
}

# TIMING MODELS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# Ports as OpenSTA reads them, supplies with direction power or ground.
# report_lib_cell is not used because it crashes on these cells' arcs.
foreach library [get_libs *] {
  set name [$library name]
  puts "liberty $name [llength [get_lib_cells $name/*]]"
  foreach cell [get_lib_cells $name/*] {
    set ports [$cell liberty_port_iterator]
    while { [$ports has_next] } {
      set port [$ports next]
      if { [$port is_bus] } {
        set bits [$port member_iterator]
        while { [$bits has_next] } {
          set bit [$bits next]
          puts "liberty_port $name [$bit name] [get_property $bit direction]"
        }
        $bits finish
      } else {
        puts "liberty_port $name [$port name] [get_property $port direction]"
      }
    }
    $ports finish
  }
}
