if { ![info exists ::env(ODB)] } {
  puts "usage: ODB=placed.odb \[SETTINGS=flow/config.mk\] openroad -exit scripts/check_floorplan.tcl"
  exit 2
}
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/config.mk"}]
set misses 0

proc figure { name value limit ok } {
  global misses
  puts [format "%-34s %-14s %-22s %s" $name $value $limit [expr {$ok ? "ok" : "MISS"}]]
  if { !$ok } {
    incr misses
  }
}

proc miss { text } {
  global misses
  puts "  $text"
  incr misses
}

proc overlaps { a b } {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

proc area_um2 { box } {
  expr {[um [$box dx]] * [um [$box dy]]}
}

# SETTINGS
# Plain assignments of the flow's make file, as "export NAME = value".
set settings {}
set stream [open $settings_file]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream

proc setting { key } {
  global settings settings_file
  if { ![dict exists $settings $key] } {
    puts "$settings_file does not set $key"
    exit 1
  }
  dict get $settings $key
}

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $::env(ODB), settings $settings_file"

# KEEP-OUT
# A tenth of the core at its southwest corner, scaled with the outline, as a
# hard placement blockage with routing obstructions on met1 to met4.
set keepout_x [expr {[$core xMin] + sqrt(0.1) * [$core dx]}]
set keepout_y [expr {[$core yMin] + sqrt(0.1) * [$core dy]}]
set tolerance [ord::microns_to_dbu 3.0]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin]
       && abs([$box xMax] - $keepout_x) <= $tolerance && abs([$box yMax] - $keepout_y) <= $tolerance } {
    set keepout $box
  }
}
set planned [format "%.1f x %.1f um" [um [expr {round($keepout_x) - [$core xMin]}]] [um [expr {round($keepout_y) - [$core yMin]}]]]
if { $keepout eq "" } {
  figure "keep-out blockage" none $planned 0
  puts "check_floorplan: $misses misses"
  exit 1
}
figure "keep-out blockage" \
  [format "%.1f x %.1f" [um [expr {[$keepout xMax] - [$core xMin]}]] [um [expr {[$keepout yMax] - [$core yMin]}]]] $planned 1

set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
       && [$box xMax] >= [$keepout xMax] - $tolerance && [$box yMax] >= [$keepout yMax] - $tolerance } {
    lappend layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {met1 met2 met3 met4} {
  if { $layer ni $layers } {
    lappend missing $layer
  }
}
figure "keep-out routing obstructions" [llength $layers] "met1 to met4" [expr {$missing eq ""}]
foreach layer $missing {
  miss "no obstruction on $layer over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [overlaps [$inst getBBox] $keepout] } {
    lappend intruders [$inst getName]
  }
}
figure "instances in the keep-out" [llength $intruders] 0 [expr {[llength $intruders] == 0}]
foreach name [lrange $intruders 0 9] {
  miss "$name lies in the keep-out"
}

# UTILIZATION
# The plan counts cells and macros against the core less the keep-out, the
# synthesized cells at 45%. Scan and port buffers may add 15% of that by
# global placement. Signoff counts taps too, over the whole core. A final 68%
# routed clean on met1 to met4, and taps, repair and the tree add about ten
# points after placement, so placement may reach 58%.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isFiller] } {
    continue
  } elseif { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [regexp {tap|decap} [$master getName]] } {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_core [expr {[um [expr {[$keepout xMax] - [$core xMin]}]] * [um [expr {[$keepout yMax] - [$core yMin]}]]}]
set plan_utilization [expr {($cell_area + $macro_area) / ([area_um2 $core] - $keepout_core)}]
set signoff_utilization [expr {($cell_area + $tap_area + $macro_area) / [area_um2 $core]}]
set plan_limit [expr {1.15 * [setting UTILIZATION]}]
puts [format "%-34s %.0f um2 cells, %.0f um2 taps, %.0f um2 macros, core %.0f um2, keep-out %.0f um2" \
  "areas" $cell_area $tap_area $macro_area [area_um2 $core] $keepout_core]
figure "utilization (plan)" [format "%.1f%%" [expr {100 * $plan_utilization}]] \
  [format "at most %.1f%%" [expr {100 * $plan_limit}]] [expr {$plan_utilization <= $plan_limit}]
figure "utilization (signoff)" [format "%.1f%%" [expr {100 * $signoff_utilization}]] \
  "at most 58.0%" [expr {$signoff_utilization <= 0.58}]

# MACROS
# South row R0 with its read pins facing north into the corridor, north row
# MX facing south, four in each.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {R0 0 MX 0}
set turned 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "R0" : "MX"}]
  dict incr rows $row
  if { [$inst getOrient] ne $row } {
    miss "[$inst getName] is [$inst getOrient] in the [expr {$row eq "R0" ? "south" : "north"}] row, not $row"
    incr turned
  }
}
figure "macros south / north" "[dict get $rows R0] / [dict get $rows MX]" "4 / 4" \
  [expr {[dict get $rows R0] == 4 && [dict get $rows MX] == 4}]
figure "macros not R0 south, MX north" $turned 0 [expr {$turned == 0}]

# PINS
# Side, layer and span of every port. Spans: clk and rst_n between the
# keep-out and the south macro row, the ADC port in the corridor, the stream
# below the south row.
set south_bottom ""
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$inst getOrient] eq "R0" } {
      set south_bottom [$box yMin]
      set south_top [$box yMax]
    } else {
      set north_bottom [$box yMin]
    }
  }
}
set plan {
  {clk rst_n}                                             west  met3 above_keepout
  {adc_data* adc_valid frame_strobe}                      west  met3 corridor
  {tx_*}                                                  east  met3 south
  {reg_* test_mode scan_en scan_in* scan_out*}            north met2 any
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set rule ""
  foreach {patterns side layer span} $plan {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $rule eq "" } {
        set rule [list $side $layer $span]
      }
    }
  }
  if { $rule eq "" } {
    miss "$name has no planned side"
    incr wrong
    continue
  }
  lassign $rule side layer span
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    miss "$name has no pin"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set within [switch $span {
    above_keepout { expr {$south_bottom ne "" && $y > [$keepout yMax] && $y < $south_bottom} }
    corridor { expr {$south_top ne "" && $north_bottom ne "" && $y > $south_top && $y < $north_bottom} }
    south { expr {$south_bottom ne "" && $y < $south_bottom} }
    default { expr 1 }
  }]
  set on [[$box getTechLayer] getName]
  if { $at ne $side || $on ne $layer || !$within } {
    miss [format "%s is on the %s edge on %s at y %.1f, planned %s on %s (%s)" $name $at $on [um $y] $side $layer $span]
    incr wrong
  }
}
figure "pins off their planned side" $wrong 0 [expr {$wrong == 0}]

# ROUTING LAYERS
set layers "[setting MIN_ROUTING_LAYER]..[setting MAX_ROUTING_LAYER]"
figure "signal routing layers" $layers "met1..met4" [expr {$layers eq "met1..met4"}]

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SCD and Q to scan_out[i],
# through buffers only. Every scan flop must lie on exactly one chain with
# SCE on scan_en, and no chain may end on a synchronizer's first stage.
# Spare flops (spare_*) have SCD and SCE tied and lie on no chain, so they
# are left out by name. Spare cells still count in the keep-out and
# utilization figures above.
proc buffer { inst } {
  regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]
}

# The pins and ports that NET reaches, through buffers.
proc fanout { net } {
  set reached {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [buffer $inst] } {
        set out [[$inst findITerm X] getNet]
        if { $out ne "NULL" } {
          lappend nets $out
        }
      } else {
        lappend reached $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend reached $bterm
      }
    }
  }
  return $reached
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
puts [format "%-34s %s" "spare flops left out (spare_*)" $spare_flops]

set enables {}
foreach iterm [fanout [[$block findBTerm scan_en] getNet]] {
  if { [string match *dbITerm $iterm] && [[$iterm getMTerm] getName] eq "SCE" } {
    dict set enables [[$iterm getInst] getName] 1
  }
}
set unenabled 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] ne "NULL" && ![dict exists $enables [$inst getName]]
       && ![string match spare_* [$inst getName]] } {
    if { $unenabled < 10 } {
      miss "[$inst getName]/SCE is not on scan_en"
    }
    incr unenabled
  }
}
figure "SCE pins off scan_en" $unenabled 0 [expr {$unenabled == 0}]

set first_stage {(^|[/.])([a-z0-9_]+_)?meta(\[[0-9]+\])?(\$|$)}
set lengths {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set end ""
  while { $net ne "NULL" } {
    set next {}
    foreach reached [fanout $net] {
      if { [string match *dbBTerm $reached] && [string match scan_out* [$reached getName]] } {
        lappend next $reached
      } elseif { [string match *dbITerm $reached] && [[$reached getMTerm] getName] eq "SCD" } {
        lappend next $reached
      }
    }
    if { [llength $next] != 1 } {
      miss "chain $chain forks or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] ([llength $next] successors)"
      set end ""
      break
    }
    set next [lindex $next 0]
    if { [string match *dbBTerm $next] } {
      set end [$next getName]
      break
    }
    set last [[$next getInst] getName]
    if { ![dict exists $scan_flops $last] || [dict get $scan_flops $last] } {
      miss "chain $chain reaches $last twice or outside the scan flops"
      set end ""
      break
    }
    dict set scan_flops $last 1
    incr length
    set net [[[$next getInst] findITerm Q] getNet]
  }
  if { $end ne "" && $end ne "scan_out\[$chain\]" } {
    miss "chain $chain ends at $end"
  }
  if { $end ne "" && [regexp $first_stage $last] } {
    miss "chain $chain ends on synchronizer first stage $last"
  }
  lappend lengths $length
}
set loose 0
dict for {name on_chain} $scan_flops {
  if { !$on_chain } {
    incr loose
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
figure "scan chain lengths" [join $lengths " "] "8 chains" 1
figure "scan chain spread" [format "%.2f%%" [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100}]] \
  "at most 5%" [expr {$longest > 0 && $longest - $shortest <= 0.05 * $longest}]
figure "scan flops off every chain" "$loose of [dict size $scan_flops]" 0 [expr {$loose == 0}]

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
