# SCAN ENABLE AND TEST MODE SETTLING
# Both sign-off modes hold scan_en and test_mode by case analysis, so no
# check times their trees. This reads them in the flow SDC, where both are
# free with a zero input delay, on sign-off's extracted parasitics at ss,
# and reports the latest arrival and worst slew at every pin they reach:
# scan flop enables, clock gate test enables, SRAM selects and the rest.
# Each must settle within one shift cycle. Usage:
#   ODB=db.odb SPEF=ss.spef [CYCLE=ns] openroad -exit scripts/test_enable_report.tcl
set cycle [expr {[info exists ::env(CYCLE)] ? $::env(CYCLE) : 50.0}]
read_db $::env(ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc flow/constraints/ddc_rx.sdc
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Endpoints by a walk through the combinational cells from each port.
proc enable_endpoints {net seen} {
  upvar $seen visited
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match *dlclkp* [$master getName]] } {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set next [$output getNet]
        if { ![dict exists $visited [$next getName]] } {
          dict set visited [$next getName] 1
          lappend found {*}[enable_endpoints $next visited]
        }
      }
    }
  }
  return $found
}

set failed 0
foreach port {scan_en test_mode} {
  set visited [dict create]
  set endpoints [enable_endpoints [[$block findBTerm $port] getNet] visited]
  set kinds [dict create]
  foreach iterm $endpoints {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      set kind "SRAM $pin_name"
    } elseif { [string match *dlclkp* [$master getName]] } {
      set kind "clock gate $pin_name"
    } else {
      set kind "flop $pin_name"
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    set arrival 0.0
    set slew 0.0
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if { $value ne "" && $value > $arrival } {
        set arrival $value
      }
    }
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value ne "" && $value > $slew } {
        set slew $value
      }
    }
    if { ![dict exists $kinds $kind] } {
      dict set kinds $kind [list 0 0.0 "" 0.0 ""]
    }
    lassign [dict get $kinds $kind] count worst_arrival arrival_pin worst_slew slew_pin
    incr count
    if { $arrival > $worst_arrival } {
      set worst_arrival $arrival
      set arrival_pin [$inst getName]/$pin_name
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set slew_pin [$inst getName]/$pin_name
    }
    dict set kinds $kind [list $count $worst_arrival $arrival_pin $worst_slew $slew_pin]
  }
  if { [dict size $kinds] == 0 } {
    puts "test_enable_report: FAIL, $port reaches no endpoint"
    exit 1
  }
  dict for {kind figures} $kinds {
    lassign $figures count worst_arrival arrival_pin worst_slew slew_pin
    puts [format "%s to %s: %d pins, latest arrival %.3f ns (%s), worst slew %.3f ns (%s)" \
      $port $kind $count $worst_arrival $arrival_pin $worst_slew $slew_pin]
    if { $worst_arrival + $worst_slew > $cycle } {
      set failed 1
    }
  }
}
if { $failed } {
  puts "test_enable_report: FAIL, a pin settles later than one shift cycle ($cycle ns)"
  exit 1
}
puts "test_enable_report: PASS, every pin settles within one shift cycle ($cycle ns)"
