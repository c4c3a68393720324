# CLOCK TREE FIGURES
# Insertion delay, skew and clock-pin slew of every register and SRAM clock
# pin, per clock, at one corner. Usage:
#   ODB=db.odb CORNER=ss|tt|ff [SPEF=file] [SLEW_LIMIT=ns] [SDC=file]
#     [SKEW_LIMIT=ns] [INSERTION_LIMIT=ns]
#     openroad -exit scripts/clock_report.tcl
# With SLEW_LIMIT, any register clock pin slower than it fails the run. With
# SKEW_LIMIT or INSERTION_LIMIT, a clock whose register and SRAM clock pins
# spread over more than SKEW_LIMIT, or whose latest pin lies past
# INSERTION_LIMIT, fails it. SKEW_LIMIT is one figure for every clock, or
# CLOCK=ns pairs separated by commas (clk=0.32,reg_clk=0.5); a clock that a
# list leaves out fails the run.
set libs [dict create \
  ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner $::env(CORNER)
read_db $::env(ODB)
read_liberty [dict get $libs $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/func.sdc"}]
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# The register port and its reset synchronizer are the only flops on reg_clk
# in func. Spare flops (spare_*) hang on clk's leaves with open outputs, and
# are left out of every figure by name.
set groups [dict create clk {} reg_clk {}]
set slews [dict create clk 0.0 reg_clk 0.0]
set all_slews {}
set spare_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] } {
    continue
  }
  if { [string match spare_* [get_full_name $pin]] } {
    incr spare_pins
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    continue
  }
  set group [expr {[regexp {^u_reg_(front|reset)/} [get_full_name $pin]] ? "reg_clk" : "clk"}]
  dict lappend groups $group $arrival
  set slew [get_property $pin slew_max_rise]
  lappend all_slews [list $slew [get_full_name $pin]]
  if { $slew > [dict get $slews $group] } {
    dict set slews $group $slew
  }
}
# The SRAM clock pins count in clk's skew and insertion.
foreach pin [get_pins -hierarchical u_bank*/u_macro/clk*] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    puts "clock_report: FAIL, no arrival at [get_full_name $pin]"
    exit 1
  }
  dict lappend groups clk $arrival
}
puts "$corner spare flop clock pins left out (spare_*): $spare_pins"

set found 0
set misses 0
dict for {name latencies} $groups {
  set count [llength $latencies]
  if { $count == 0 } {
    continue
  }
  set sorted [lsort -real $latencies]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  puts [format "%s %s: %d register and SRAM clock pins, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, worst clock-pin slew %.3f ns" \
    $corner $name $count $low $high $mean [expr {$high - $low}] [dict get $slews $name]]
  if { [info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne "" } {
    set skew_limit $::env(SKEW_LIMIT)
    if { [string match *=* $skew_limit] } {
      set limits [dict create]
      foreach pair [split $skew_limit ,] {
        lassign [split $pair =] clock value
        dict set limits [string trim $clock] [string trim $value]
      }
      if { ![dict exists $limits $name] } {
        puts "clock_report: FAIL, SKEW_LIMIT gives no figure for $name"
        exit 1
      }
      set skew_limit [dict get $limits $name]
    }
    if { $high - $low > $skew_limit } {
      puts [format "%s %s: skew over %.3f ns" $corner $name $skew_limit]
      incr misses
    }
  }
  if { [info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne "" && $high > $::env(INSERTION_LIMIT) } {
    puts [format "%s %s: insertion over %.3f ns" $corner $name $::env(INSERTION_LIMIT)]
    incr misses
  }
  incr found
}
# The five slowest clock edges, and how many pins exceed SLEW_LIMIT (ns)
# where it is given.
set all_slews [lsort -real -decreasing -index 0 $all_slews]
foreach item [lrange $all_slews 0 4] {
  puts [format "%s slow clock pin: %.3f ns %s" $corner {*}$item]
}
set over 0
if { [info exists ::env(SLEW_LIMIT)] } {
  foreach item $all_slews {
    if { [lindex $item 0] > $::env(SLEW_LIMIT) } {
      incr over
    }
  }
  puts [format "%s register clock pins over %.3f ns: %d" $corner $::env(SLEW_LIMIT) $over]
}
foreach pin [get_pins -hierarchical u_bank*/u_macro/clk*] {
  puts [format "%s SRAM %s: insertion %.3f ns" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
if { $found < 2 } {
  puts "clock_report: FAIL, no register clock pin found"
  exit 1
}
if { $over > 0 } {
  puts "clock_report: FAIL, clock-pin slew over the limit"
  exit 1
}
if { $misses > 0 } {
  puts "clock_report: FAIL, skew or insertion over the limit"
  exit 1
}
puts "clock_report: PASS"

