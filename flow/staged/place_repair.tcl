set ::place_repair_block [ord::get_db_block]
set block $::place_repair_block
set dbu [$block getDbUnitsPerMicron]
set ::place_repair_dbu $dbu
set ::place_repair_core [$block getCoreArea]
set ::place_repair_lines {}
set ::place_repair_counts [dict create]
set cells_before [llength [$block getInsts]]

# SLEW TARGET
# The SDC holds every pin to 0.5 ns. Nets are repaired here to 0.3 ns at ss
# on the placement estimate: 0.4 ns (the post-route rounds' 20% margin) less
# a quarter for routed wires, which run longer than their Steiner trees and
# carry coupling that the estimate leaves out.
set ::place_repair_slew 0.30

# REPEATER SPACING
# buf_8 at ss gives 0.03 ns plus 2.34 ps per fF of load (its Liberty table
# between 50 and 230 fF), and the estimate puts 0.172 fF on each um of wire
# (met1). Every 500 um the next input then sees 0.245 ns in the timer (88 fF),
# and 0.34 ns with half as much cap again on the routed wire. The rounds cut
# routed wires every 600 um, and sign-off found 0.41 ns at worst.
set ::place_repair_span 500.0
set ::place_repair_repeater sky130_fd_sc_hd__buf_8

proc place_repair_log { line } {
  puts "place_repair: $line"
  lappend ::place_repair_lines $line
}

proc place_repair_count { class key {amount 1} } {
  dict incr ::place_repair_counts "$class $key" $amount
}

# HELD OBJECTS
# Clock nets, dont_touch objects and the spares stay as they are.
set ::place_repair_clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set ::place_repair_clock_nets [$net getName] 1
}

proc place_repair_held_inst { inst } {
  return [expr { [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
                 || [string match */spare_* [$inst getName]] }]
}

proc place_repair_held_net { net } {
  if { [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
       || [dict exists $::place_repair_clock_nets [$net getName]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [place_repair_held_inst [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

proc place_repair_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# 1 if the cell's master is a buffer in Liberty. The master's name is looked
# up, not the instance's: an instance name with brackets can match several
# cells as a pattern, and get_property then stops (STA-2201).
proc place_repair_is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr { $cell ne "" && [get_property $cell is_buffer] }
}

# The STA pin of an odb terminal, for insert_buffer.
proc place_repair_sta_pin { term } {
  if { [string match *dbBTerm* $term] } {
    return [get_ports [$term getName]]
  }
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc place_repair_net_slew { net_name } {
  set worst 0.0
  set net [get_nets -quiet $net_name]
  if { $net eq "" } {
    return $worst
  }
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Sizes of the master's family above its own, smallest first.
proc place_repair_larger_sizes { master_name } {
  if { ![regexp {^(.*)_([0-9]+)$} $master_name -> family size] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if { [regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size
         && ![place_repair_dont_use $name] } {
      dict set sizes $other $name
    }
  }
  set larger {}
  foreach other [lsort -integer -unique [dict keys $sizes]] {
    lappend larger [dict get $sizes $other]
  }
  return $larger
}

# SIZING ROUNDS
# replace_cell and insert_buffer from Tcl leave the nets beside the change
# without wire until the next full estimate (report_net read 0 fF of wire on
# a Booth select once one of its loads was resized, and its slew halved),
# and an insert_buffer on such a net stopped with EST-0104. Sizes and drive
# buffers are therefore changed one step a round, and every round is judged
# on a new estimate of the whole design. An item names the driver of a net
# and its steps, each one of:
#   size CELL            the driver takes CELL;
#   buffer CELL X Y      a buffer at X Y takes the driver's loads;
#   rebuffer CELL        that buffer takes CELL.
# A size that pushes an input net of the driver over the target (and over
# its own slew before) is taken back, with the sizes after it, since a
# larger input loads the gate in front (round-4 saw three such nets at 0.54
# to 0.59 ns).
set ::place_repair_items {}

proc place_repair_item { class driver_name pin_name steps } {
  lappend ::place_repair_items [dict create class $class driver $driver_name pin $pin_name \
    steps $steps buffer "" pushed "" original [get_property [get_cells $driver_name] ref_name]]
}

proc place_repair_item_nets { item } {
  set nets [list [get_name [get_nets -of_objects [get_pins [dict get $item driver]/[dict get $item pin]]]]]
  if { [dict get $item buffer] ne "" } {
    lappend nets [get_name [get_nets -of_objects [get_pins [dict get $item buffer]/X]]]
  }
  return $nets
}

proc place_repair_input_slews { inst_name } {
  set slews {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend slews [get_name $net] [place_repair_net_slew [get_name $net]]
    }
  }
  return $slews
}

proc place_repair_rounds { } {
  for {set round 1} {$round <= 12} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set items {}
    foreach item $::place_repair_items {
      if { [dict get $item pushed] ne "" } {
        lassign [dict get $item pushed] previous inputs
        dict set item pushed ""
        set pushed 0
        dict for {input before} $inputs {
          if { [place_repair_net_slew $input] > max($::place_repair_slew, $before + 0.01) } {
            set pushed 1
          }
        }
        if { $pushed } {
          dict set item steps [lsearch -all -inline -not -index 0 [dict get $item steps] size]
          dict set item step [list revert $previous]
          set changed 1
          lappend items $item
          continue
        }
      }
      set worst 0.0
      foreach net [place_repair_item_nets $item] {
        set worst [expr { max($worst, [place_repair_net_slew $net]) }]
      }
      set steps [dict get $item steps]
      # A larger buffer only helps its own net: an input of buf_16 (13.9
      # fF) took a weak a2111oi_0 from 0.66 to 2.0 ns in a trial.
      if { [lindex $steps 0 0] eq "rebuffer"
           && [place_repair_net_slew [lindex [place_repair_item_nets $item] 1]] <= $::place_repair_slew } {
        set steps {}
        dict set item steps {}
      }
      if { $worst <= $::place_repair_slew || [llength $steps] == 0 } {
        lappend items $item
        continue
      }
      dict set item steps [lrange $steps 1 end]
      dict set item step [lindex $steps 0]
      set changed 1
      lappend items $item
    }
    # Buffers go in first: an insert_buffer next to a cell resized in the
    # same round stopped with EST-0104.
    foreach kind {buffer size revert rebuffer} {
      set index 0
      foreach item $items {
        if { [dict exists $item step] && [lindex [dict get $item step] 0] eq $kind } {
          set step [dict get $item step]
          set driver [dict get $item driver]
          switch $kind {
            buffer {
              lassign $step kind cell x y
              set net [get_nets -of_objects [get_pins $driver/[dict get $item pin]]]
              set buffer [insert_buffer -buffer_cell $cell -net $net \
                -location [list [expr { double($x) / $::place_repair_dbu }] [expr { double($y) / $::place_repair_dbu }]] \
                -buffer_name [dict get $item class]_driver -net_name [dict get $item class]_net]
              dict set item buffer [get_full_name $buffer]
            }
            size {
              dict set item pushed [list [get_property [get_cells $driver] ref_name] [place_repair_input_slews $driver]]
              replace_cell $driver [lindex $step 1]
            }
            revert {
              replace_cell $driver [lindex $step 1]
            }
            rebuffer {
              replace_cell [dict get $item buffer] [lindex $step 1]
            }
          }
          dict unset item step
          lset items $index $item
        }
        incr index
      }
    }
    set ::place_repair_items $items
    if { !$changed } {
      break
    }
  }
  if { $changed } {
    estimate_parasitics -placement
  }
  foreach item $::place_repair_items {
    set class [dict get $item class]
    set driver [dict get $item driver]
    set cell [get_property [get_cells $driver] ref_name]
    set worst 0.0
    foreach net [place_repair_item_nets $item] {
      set worst [expr { max($worst, [place_repair_net_slew $net]) }]
    }
    set parts {}
    if { $cell ne [dict get $item original] } {
      place_repair_count $class resized
      lappend parts "driver now $cell"
    }
    if { [dict get $item buffer] ne "" } {
      place_repair_count $class added
      lappend parts "[get_property [get_cells [dict get $item buffer]] ref_name] takes the loads"
    }
    if { [llength $parts] > 0 || $worst > $::place_repair_slew } {
      place_repair_log [format "%s %s: %s%.2f ns" $class $driver [join [concat $parts {{}}] {, }] $worst]
    }
  }
  set ::place_repair_items {}
}

# Larger sizes of INST's driver as steps, none for a register, whose clock
# pin would move.
proc place_repair_size_steps { inst } {
  if { [[$inst getMaster] isSequential] } {
    return {}
  }
  return [lmap size [place_repair_larger_sizes [[$inst getMaster] getName]] {list size $size}]
}

proc place_repair_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# OBSTACLES
# The SRAMs, and the keep-out, which blocks met1 to met4 as well as
# placement. The router must take a net round them, through the gaps of a
# macro row or along the write channel.
set ::place_repair_obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::place_repair_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Macros in one row with a gap under 60 um between them count as one
# obstacle. With repeaters planned through the 30 um gaps, the first staged
# global route overflowed 9,290 times over the macros on both sides of the
# gaps between banks 2 and 3 and between banks 4 and 5.
set merged {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $::place_repair_obstacles]] {
  lassign [lindex $merged end] x0 y0 x1 y1
  if { [llength $merged] && [lindex $box 1] == $y0 && [lindex $box 3] == $y1
       && [lindex $box 0] - $x1 < 60 * $dbu } {
    lset merged end 2 [expr { max($x1, [lindex $box 2]) }]
  } else {
    lappend merged $box
  }
}
set ::place_repair_obstacles $merged
set layer_boxes [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { $layer in {met2 met3 met4} } {
    dict lappend layer_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer
  }
}
dict for {box layers} $layer_boxes {
  if { [llength [lsort -unique $layers]] == 3 } {
    lappend ::place_repair_obstacles $box
  }
}

proc place_repair_segment_free { x0 y0 x1 y1 } {
  set low_x [expr { min($x0, $x1) }]
  set high_x [expr { max($x0, $x1) }]
  set low_y [expr { min($y0, $y1) }]
  set high_y [expr { max($y0, $y1) }]
  foreach box $::place_repair_obstacles {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if { $high_x > $box_x0 && $low_x < $box_x1 && $high_y > $box_y0 && $low_y < $box_y1 } {
      return 0
    }
  }
  return 1
}

# The corner of a free L from A to B, or "" where both Ls cross an obstacle.
proc place_repair_corner { a b } {
  lassign $a ax ay
  lassign $b bx by
  foreach corner [list [list $ax $by] [list $bx $ay]] {
    lassign $corner cx cy
    if { [place_repair_segment_free $ax $ay $cx $cy] && [place_repair_segment_free $cx $cy $bx $by] } {
      return $corner
    }
  }
  return ""
}

proc place_repair_inside { x y } {
  foreach box $::place_repair_obstacles {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return $box
    }
  }
  return ""
}

# A pin on a macro edge, or a cell that the global placer left over an
# obstacle, counts from the nearest point just outside it.
proc place_repair_outside { x y } {
  set box [place_repair_inside $x $y]
  if { $box eq "" } {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set step $::place_repair_dbu
  set choices [list \
    [list [expr { $x - $x0 }] [expr { $x0 - $step }] $y] \
    [list [expr { $x1 - $x }] [expr { $x1 + $step }] $y] \
    [list [expr { $y - $y0 }] $x [expr { $y0 - $step }]] \
    [list [expr { $y1 - $y }] $x [expr { $y1 + $step }]]]
  lassign [lindex [lsort -integer -index 0 $choices] 0] gap px py
  return [list $px $py]
}

# PORTALS
# Points 7 um off each obstacle corner, past the 5 um soft halo round the
# macro rows: the mouths of the gaps and the keep-out's corner. A route round
# an obstacle passes through them.
set margin [expr { 7 * $dbu }]
set ::place_repair_portals {}
foreach box $::place_repair_obstacles {
  lassign $box x0 y0 x1 y1
  foreach x [list [expr { $x0 - $margin }] [expr { $x1 + $margin }]] {
    foreach y [list [expr { $y0 - $margin }] [expr { $y1 + $margin }]] {
      if { $x > [$::place_repair_core xMin] && $x < [$::place_repair_core xMax]
           && $y > [$::place_repair_core yMin] && $y < [$::place_repair_core yMax]
           && [place_repair_inside $x $y] eq "" } {
        lappend ::place_repair_portals [list $x $y]
      }
    }
  }
}
set ::place_repair_links [dict create]
set count [llength $::place_repair_portals]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr { $i + 1 }]} {$j < $count} {incr j} {
    set a [lindex $::place_repair_portals $i]
    set b [lindex $::place_repair_portals $j]
    set corner [place_repair_corner $a $b]
    if { $corner ne "" } {
      set length [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
      dict lappend ::place_repair_links $i [list $j $length $corner]
      dict lappend ::place_repair_links $j [list $i $length $corner]
    }
  }
}

proc place_repair_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Shortest paths round the obstacles from ROOT to each point of TARGETS:
# a list, per target, of the points from ROOT to it, L corners included, or
# "" where a target cannot be reached.
proc place_repair_paths { root targets } {
  set count [llength $::place_repair_portals]
  set distance [dict create]
  set parent [dict create]
  set open [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set portal [lindex $::place_repair_portals $i]
    set corner [place_repair_corner $root $portal]
    if { $corner ne "" } {
      set d [place_repair_distance $root $portal]
      dict set distance $i $d
      dict set parent $i [list root $corner]
      dict set open $i $d
    }
  }
  while { [dict size $open] > 0 } {
    set here ""
    set best 1e18
    dict for {i d} $open {
      if { $d < $best } {
        set here $i
        set best $d
      }
    }
    dict unset open $here
    if { ![dict exists $::place_repair_links $here] } {
      continue
    }
    foreach link [dict get $::place_repair_links $here] {
      lassign $link next length corner
      set d [expr { $best + $length }]
      if { ![dict exists $distance $next] || $d < [dict get $distance $next] } {
        dict set distance $next $d
        dict set parent $next [list $here $corner]
        dict set open $next $d
      }
    }
  }
  set paths {}
  foreach target $targets {
    set corner [place_repair_corner $root $target]
    if { $corner ne "" } {
      lappend paths [list $root $corner $target]
      continue
    }
    set best ""
    set best_length 1e18
    dict for {i d} $distance {
      set portal [lindex $::place_repair_portals $i]
      set corner [place_repair_corner $portal $target]
      if { $corner ne "" } {
        set length [expr { $d + [place_repair_distance $portal $target] }]
        if { $length < $best_length } {
          set best_length $length
          set best [list $i $corner]
        }
      }
    }
    if { $best eq "" } {
      lappend paths ""
      continue
    }
    lassign $best i corner
    set path [list $corner $target]
    while { $i ne "root" } {
      set path [linsert $path 0 [lindex $::place_repair_portals $i]]
      lassign [dict get $parent $i] i corner
      set path [linsert $path 0 $corner]
    }
    lappend paths [linsert $path 0 $root]
  }
  return $paths
}

# SRAM READ DATA
# The SRAM view limits each output to 27.56 fF at every corner. A buf_4 just
# past the soft halo at the pin puts some 8 um of wire (1.4 fF) and its
# input (2.5 fF at ss) on the pin, a seventh of the limit, and above the
# view's 1.72 fF least load. It drives the capture flop or repair buffer
# beyond, up to 150 um away, at 0.1 ns, and a buf_8 or buf_12 (7.2 and 9.4
# fF) takes its place where the loads need more. A buffer that was the
# net's only load goes: repair_design puts it on the Steiner tree, which can
# lie inside the macro, and legalization then moved such buffers far from
# the pin (bank 5's dout1[6] saw 39.61 fF after eco-1). The margin covers
# the router's way into the macro pin.

# The point just outside the macro edge nearest PIN_NAME, past the soft halo
# along that edge: {x y edge}.
proc place_repair_macro_edge { iterm } {
  set block $::place_repair_block
  set dbu $::place_repair_dbu
  set macro [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set offset [expr { 2 * $dbu }]
  set gaps [dict create \
    left [expr { $px - [$macro xMin] }] right [expr { [$macro xMax] - $px }] \
    bottom [expr { $py - [$macro yMin] }] top [expr { [$macro yMax] - $py }]]
  foreach {edge gap} [lsort -stride 2 -index 1 -integer $gaps] {
    set x $px
    set y $py
    set outer $macro
    set inside 1
    while { $inside } {
      switch $edge {
        left { set x [expr { [$outer xMin] - $offset }] }
        right { set x [expr { [$outer xMax] + $offset }] }
        bottom { set y [expr { [$outer yMin] - $offset }] }
        top { set y [expr { [$outer yMax] + $offset }] }
      }
      set inside 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
          set outer $box
          set inside 1
        }
      }
    }
    if { [place_repair_inside $x $y] eq "" && $x > [$::place_repair_core xMin] && $x < [$::place_repair_core xMax]
         && $y > [$::place_repair_core yMin] && $y < [$::place_repair_core yMax] } {
      return [list $x $y $edge]
    }
  }
  error "place_repair: no room beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sram_drivers {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}
set sram_pins {}
set sram_buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [place_repair_held_net $net] } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { $load ne $iterm } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 && [llength [$net getBTerms]] == 0 } {
      continue
    }
    lappend sram_pins $iterm
    set load_inst [[lindex $loads 0] getInst]
    if { [llength $loads] == 1 && [llength [$net getBTerms]] == 0
         && [place_repair_is_buffer $load_inst] && ![place_repair_held_inst $load_inst] } {
      lappend sram_buffers [$load_inst getName]
    }
  }
}
place_repair_count sram nets [llength $sram_pins]

# A sole buffer load is replaced by the driver at the pin.
if { [llength $sram_buffers] > 0 } {
  remove_buffers {*}$sram_buffers
}
place_repair_count sram removed [llength $sram_buffers]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [place_repair_macro_edge $iterm] x y edge
  regexp {u_bank([0-9]+)} [$inst getName] -> bank
  set port [string trimright [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _] _]
  set buffer [insert_buffer -buffer_cell [lindex $sram_drivers 0] -net [get_nets -of_objects [place_repair_sta_pin $iterm]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name bank${bank}_${port}_driver -net_name bank${bank}_${port}]
  set name [get_full_name $buffer]
  place_repair_item sram $name X [lmap size [lrange $sram_drivers 1 end] {list size $size}]
  place_repair_count sram added
  place_repair_log "sram [$inst getName]/[[$iterm getMTerm] getName]: $name on its $edge edge"
}

# CROSSING NETS
# A net whose pins lie on both sides of a macro row, or round the keep-out's
# corner, is routed through a gap or along the write channel, but
# repair_design estimates it from its pins. Its buffers then stand on a
# Steiner tree across the obstacle and are legalized off it, and its wire
# runs longer than the timer saw (round-3's net36953: 699 um between its
# pins, 4,078 um of wire). Buffers left inside an obstacle go first. Each
# crossing net then gets the shortest path round the obstacles, and a buf_8
# goes every span along it, and at a portal where the path from the last
# repeater turns round an obstacle by more than the detour allowance, so
# that the timer's estimate of every piece stays near its route.
# PLACE_REPAIR_CROSSING = 0 leaves the class out. Planned through the
# 30 um gaps between banks, its repeaters overflowed the first route 9,290
# times over the macros beside the gaps; planned through the middle gap
# only, they filled it, and a clock branch through it took a 6 mm detour
# at global route (1.14 pF, 5.3 ns of slew at ss).
if { ![info exists ::env(PLACE_REPAIR_CROSSING)] || $::env(PLACE_REPAIR_CROSSING) } {
  set ::place_repair_detour [expr { 50 * $dbu }]

  set removed {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [place_repair_held_inst $inst] } {
      continue
    }
    set box [$inst getBBox]
    if { [place_repair_inside [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]] eq "" } {
      continue
    }
    if { ![place_repair_is_buffer $inst] } {
      continue
    }
    set held 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
           && [place_repair_held_net [$iterm getNet]] } {
        set held 1
      }
    }
    if { !$held } {
      lappend removed [$inst getName]
    }
  }
  # The driver in front of each removed buffer then drives the merged net,
  # which is planned below however its pins lie.
  set merged_drivers {}
  foreach name $removed {
    set input [[[$block findInst $name] findITerm A] getNet]
    if { $input ne "NULL" && [$input getFirstOutput] ne "NULL" } {
      set driver [$input getFirstOutput]
      lappend merged_drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
  }
  if { [llength $removed] > 0 } {
    # remove_buffers with no instance strips every buffer in the design.
    remove_buffers {*}$removed
  }
  set merged [dict create]
  foreach driver $merged_drivers {
    lassign $driver inst_name pin_name
    set inst [$block findInst $inst_name]
    if { $inst ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL" } {
      dict set merged [[[$inst findITerm $pin_name] getNet] getName] 1
    }
  }
  place_repair_count crossing removed [llength $removed]
  place_repair_log "crossing: [llength $removed] buffers removed from inside the macros and the keep-out"

  # Terminal points of NET: {driver {x y} term} and loads {{x y} term}.
  proc place_repair_terms { net } {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set point [place_repair_outside $x $y]
      if { [$iterm isOutputSignal] } {
        set driver [list $point $iterm]
      } elseif { [$iterm isInputSignal] } {
        lappend loads [list $point $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [place_repair_outside [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { [$bterm getIoType] eq "INPUT" } {
        set driver [list $point $bterm]
      } else {
        lappend loads [list $point $bterm]
      }
    }
    return [list $driver $loads]
  }

  # The repeaters of one net: a list of {id parent_id x y load_terms}, parents
  # first, from the tree of shortest paths round the obstacles.
  proc place_repair_crossing_plan { driver loads } {
    set span [expr { $::place_repair_span * $::place_repair_dbu }]
    set root [lindex $driver 0]
    set targets {}
    foreach load $loads {
      lappend targets [lindex $load 0]
    }
    set paths [place_repair_paths $root $targets]
    set children [dict create]
    set loads_at [dict create]
    foreach path $paths load $loads {
      if { $path eq "" } {
        return ""
      }
      set previous ""
      foreach point $path {
        if { $previous ne "" && $point ne $previous } {
          if { ![dict exists $children $previous] || $point ni [dict get $children $previous] } {
            dict lappend children $previous $point
          }
        }
        set previous $point
      }
      dict lappend loads_at [lindex $path end] [lindex $load 1]
    }
    set cuts {}
    set next_id 1
    set stack [list [list $root 0 0 $root]]
    while { [llength $stack] > 0 } {
      lassign [lindex $stack end] point since owner owner_point
      set stack [lrange $stack 0 end-1]
      if { [dict exists $loads_at $point] } {
        foreach term [dict get $loads_at $point] {
          dict lappend cut_loads $owner $term
        }
      }
      if { ![dict exists $children $point] } {
        continue
      }
      # A turn round an obstacle: the repeater goes at this point.
      foreach child [dict get $children $point] {
        if { $point ne $owner_point && [place_repair_corner $owner_point $child] eq "" } {
          set path_length [expr { $since + [place_repair_distance $point $child] }]
          if { $path_length - [place_repair_distance $owner_point $child] > $::place_repair_detour } {
            lappend cuts [list $next_id $owner {*}$point]
            set owner $next_id
            set owner_point $point
            incr next_id
            set since 0
            break
          }
        }
      }
      foreach child [dict get $children $point] {
        lassign $point x0 y0
        lassign $child x1 y1
        set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
        set run_since $since
        set run_owner $owner
        set run_point $owner_point
        set offset 0
        while { $run_since + ($length - $offset) > $span } {
          set offset [expr { $offset + ($span - $run_since) }]
          set f [expr { double($offset) / $length }]
          set x [expr { round($x0 + ($x1 - $x0) * $f) }]
          set y [expr { round($y0 + ($y1 - $y0) * $f) }]
          lappend cuts [list $next_id $run_owner $x $y]
          set run_owner $next_id
          set run_point [list $x $y]
          incr next_id
          set run_since 0
        }
        lappend stack [list $child [expr { $run_since + $length - $offset }] $run_owner $run_point]
      }
    }
    set planned {}
    foreach cut $cuts {
      set id [lindex $cut 0]
      set terms {}
      if { [info exists cut_loads] && [dict exists $cut_loads $id] } {
        set terms [dict get $cut_loads $id]
      }
      lappend planned [list {*}$cut $terms]
    }
    return $planned
  }

  # Inserts the repeaters of a plan, deepest first, so that each one's input
  # is on the net before its parent takes its load pins.
  proc place_repair_insert { plan } {
    set dbu $::place_repair_dbu
    set inputs [dict create]
    set inserted {}
    foreach cut [lreverse $plan] {
      lassign $cut id owner x y terms
      set pins {}
      foreach term $terms {
        lappend pins [place_repair_sta_pin $term]
      }
      if { [dict exists $inputs $id] } {
        lappend pins {*}[dict get $inputs $id]
      }
      if { [llength $pins] == 0 } {
        continue
      }
      set buffer [insert_buffer -buffer_cell $::place_repair_repeater -load_pins $pins \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name crossing_repeater -net_name crossing_net]
      dict lappend inputs $owner [get_pins [get_full_name $buffer]/A]
      lappend inserted [get_full_name $buffer]
    }
    return $inserted
  }

  # A cut net's driver, and a repeater whose subtree holds more wire than one
  # span, go into the sizing rounds: larger sizes, and then a buf_8 beside a
  # driver that is no buffer. A register keeps its size, and round-4's first
  # fixup round saw a buf_2, u_bank7/place32490, drive its first 600 um at
  # 0.99 ns.
  proc place_repair_strengthen { net_name } {
    set driver [[$::place_repair_block findNet $net_name] getFirstOutput]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    set steps [place_repair_size_steps $inst]
    if { ![place_repair_is_buffer $inst] } {
      lassign [place_repair_center $inst] x y
      lappend steps [list buffer $::place_repair_repeater $x $y] {rebuffer sky130_fd_sc_hd__buf_12} {rebuffer sky130_fd_sc_hd__buf_16}
    }
    place_repair_item crossing [$inst getName] [[$driver getMTerm] getName] $steps
  }

  set crossing {}
  foreach net [$block getNets] {
    if { [place_repair_held_net $net] || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    lassign [place_repair_terms $net] driver loads
    if { $driver eq "" || [llength $loads] == 0 } {
      continue
    }
    set driver_term [lindex $driver 1]
    if { ![string match *dbBTerm* $driver_term] } {
      set master [[$driver_term getInst] getMaster]
      if { [$master isBlock] || [string match *conb* [$master getName]] } {
        continue
      }
    }
    set root [lindex $driver 0]
    set blocked 0
    foreach load $loads {
      if { [place_repair_corner $root [lindex $load 0]] eq "" } {
        set blocked 1
        break
      }
    }
    if { $blocked || [dict exists $merged [$net getName]] } {
      lappend crossing $net
    }
  }
  set unreached 0
  foreach net $crossing {
    lassign [place_repair_terms $net] driver loads
    set plan [place_repair_crossing_plan $driver $loads]
    if { $plan eq "" } {
      incr unreached
      continue
    }
    set name [$net getName]
    set repeaters [place_repair_insert $plan]
    place_repair_count crossing nets
    place_repair_count crossing added [llength $repeaters]
    place_repair_strengthen $name
    foreach repeater $repeaters {
      place_repair_item crossing $repeater X {{size sky130_fd_sc_hd__buf_12} {size sky130_fd_sc_hd__buf_16}}
    }
    if { [llength $repeaters] > 0 } {
      place_repair_log "crossing $name: [llength $repeaters] repeaters"
    }
  }
  place_repair_log "crossing: [llength $crossing] nets with a pin behind an obstacle, $unreached with no path found"
}

# CONSTANT AND WIDE-FANOUT NETS
# repair_design passes over a net whose driver the timer holds constant,
# such as the Booth selects of u_carrier_lane/u_powers, whose drivers take
# one input from a tie cell. Sign-off judges their slew all the same (2.65 ns
# on u_m2 in eco-1). A constant net over the target takes larger sizes of its
# driver, and failing that a buffer at the driver takes its loads, sized up
# to buf_16. A net with eight loads or more that repair_design left over the
# target only takes a larger driver: a buffer there would add a stage to
# trees that repair_design had built, such as scan_en's, which lost 0.7 ns
# of setup slack that way in a trial.
proc place_repair_nets { class } {
  set count 0
  foreach net [$::place_repair_block getNets] {
    if { [place_repair_held_net $net] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [string match *conb* [$master getName]] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set constant [expr { [sta::pin_sim_logic_value $pin] ne "X" }]
    if { $class eq "constant" && !$constant } {
      continue
    }
    if { $class eq "fanout" && ($constant || [$net getITermCount] + [$net getBTermCount] < 9
                                || [place_repair_is_buffer $inst]) } {
      continue
    }
    if { [place_repair_net_slew [$net getName]] <= $::place_repair_slew } {
      continue
    }
    set steps [place_repair_size_steps $inst]
    # A buffer does nothing for a gate that is slow into its one load.
    if { $class eq "constant" && [$net getITermCount] + [$net getBTermCount] > 2 } {
      lassign [place_repair_center $inst] x y
      lappend steps [list buffer sky130_fd_sc_hd__buf_4 $x $y]
      foreach size {buf_8 buf_12 buf_16} {
        lappend steps [list rebuffer sky130_fd_sc_hd__$size]
      }
    }
    place_repair_item $class [$inst getName] [[$driver getMTerm] getName] $steps
    incr count
  }
  place_repair_count $class nets $count
}

# Candidates are judged on a new estimate, after the edits above.
estimate_parasitics -placement
place_repair_nets constant
place_repair_nets fanout
place_repair_rounds

# WEAK DRIVERS
# An a222oi_1 (no larger size) in the Booth selection reads 0.35 to 0.55 ns
# at ss into its one nearby load, since the cell itself is slow to rise, and
# sign-off read 0.50 to 0.54 ns on such nets in round-4. Once its select
# inputs are repaired, one still over 0.45 ns becomes an a22o_1 for its A and
# B terms and an a21oi_1 that adds the C term and inverts:
# Y = !((C1 & C2) | (A1 & A2 | B1 & B2)). Their inputs load the select nets
# as the a222oi_1 did (2.4 fF at ss), where the a21oi_2 of the post-route
# rounds took 4.6 fF. The lower target of the other classes would split
# all 1,133 of them. The threshold is 0.40 ns: with 0.45 ns, run staged-5
# kept an a222oi_1 in u_powers that sign-off read at 0.505 ns at ss.
set weak_slew 0.40
proc place_repair_split_a222oi { inst } {
  set block $::place_repair_block
  set name [$inst getName]
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      return 0
    }
    dict set nets $pin $net
  }
  lassign [$inst getLocation] x y
  set or_term [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__a22o_1] ${name}_split_ab]
  set invert [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__a21oi_1] ${name}_split_c]
  set middle [odb::dbNet_create $block ${name}_split_net]
  foreach cell [list $or_term $invert] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  foreach pin {A1 A2 B1 B2} {
    [$or_term findITerm $pin] connect [dict get $nets $pin]
  }
  [$or_term findITerm X] connect $middle
  [$invert findITerm A1] connect [dict get $nets C1]
  [$invert findITerm A2] connect [dict get $nets C2]
  [$invert findITerm B1] connect $middle
  [$invert findITerm Y] connect [dict get $nets Y]
  return 1
}

set weak {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__a222oi_1" || [place_repair_held_inst $inst] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net ne "NULL" && ![place_repair_held_net $net] && [place_repair_net_slew [$net getName]] > $weak_slew } {
    lappend weak $inst
  }
}
place_repair_count weak nets [llength $weak]
foreach inst $weak {
  set name [$inst getName]
  if { [place_repair_split_a222oi $inst] } {
    place_repair_count weak added 2
    place_repair_count weak removed 1
    place_repair_log "weak $name: split into an a22o_1 and an a21oi_1"
  }
}
# The split cells are made by odb calls. An insert_buffer on one of their
# pins stopped with EST-0104 in a trial, so the split comes last and the
# whole design is estimated again.
if { [llength $weak] > 0 } {
  estimate_parasitics -placement
}

# SUMMARY
set lines {}
foreach class {sram crossing constant fanout weak} {
  set parts {}
  foreach key {nets added removed moved resized} {
    if { [dict exists $::place_repair_counts "$class $key"] } {
      lappend parts "$key [dict get $::place_repair_counts "$class $key"]"
    }
  }
  lappend lines "$class: [join $parts {, }]"
}
lappend lines "cells before $cells_before, after [llength [$block getInsts]]"
set report [open $::env(REPORTS_DIR)/place_repair.rpt w]
foreach line $lines {
  puts "place_repair: $line"
  puts $report $line
}
puts $report ""
foreach line $::place_repair_lines {
  puts $report $line
}
close $report
