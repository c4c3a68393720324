read_db $::env(ODB)

# PHYSICAL-ONLY CELLS
# Fill, taps and antenna diodes by their LEF class, and decap cells, whose
# class is plain CORE, by having no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
      }
    }
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || !$signal } {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters: [llength $physical]"

write_verilog -include_pwr_gnd $::env(POWERED)
write_verilog -remove_cells $physical $::env(NETLIST)
