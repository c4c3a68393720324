# THE DESIGNED CLOCK TREE
# Builds the clk tree that doc/plan.rst (Clock tree) sets out, from the
# floorplan and the sinks' places, in place of the tree below the root
# buffer at the clk pin. Every register, SRAM and clock-mux clock pin on
# clk is reached through the same stages before balancing:
#
#   root (clkbuf_16 at the pin) -> trunk repeaters along the write channel
#   -> hub groups (CT_HUB_GROUP branch drivers each; at the hub, or beside
#   the last trunk repeater at the mouth of the 90 um gap) -> hub drivers
#   -> branch repeaters -> T -> R (or a clock gate) -> C -> register or
#   SRAM pin
#
# C buffers drive clusters of at most CT_LEAF sinks within CT_LEAF_SPAN um,
# R buffers at most CT_R nodes within CT_R_SPAN um and T buffers at most
# CT_T nodes within CT_T_SPAN um, all within one region (north strip,
# corridor, south region), so that no wire below a branch crosses a macro
# row. A clock gate with at most CT_GATE_DIRECT registers within
# CT_GATE_SPAN um drives them directly and hangs on an R net (0 by
# default: none does); any other drives C buffers of its own (at most
# CT_GATE_LEAF registers within CT_GATE_LEAF_SPAN um each) and hangs on a
# T net. Each branch runs from the hub in the corridor's middle gap
# crossing to its T buffer, with one repeater halfway along its path
# (through the middle gap for the north strip and the south region). The
# clock mux's clk input has a driver of its own at the hub (ct_place_mux),
# and the tree below the mux is rebuilt too (ct_rebuild_mux).
#
# ct_pad then balances the tree: late nodes hang one stage up (CT_QUANTILE
# sets the arrival they are judged against), early ones get padding cells
# in front of their inputs.
#
# ct_rebuild records each node's children in ::ct_children, which ct_pad
# and the reports read. Names: ctree_<level>_<n> for cells,
# ctree_<level>_<n>_clk for the nets that they drive.

set ::ct_buffer sky130_fd_sc_hd__clkbuf_16
foreach {name value} {CT_LEAF 20 CT_LEAF_SPAN 120 CT_R 6 CT_R_SPAN 300 CT_T 4 CT_T_SPAN 600
                      CT_GATE_DIRECT 0 CT_GATE_SPAN 150 CT_HUB_GROUP 8
                      CT_GATE_LEAF 32 CT_GATE_LEAF_SPAN 250 CT_GATE_MOVE 0
                      CT_QUANTILE 0.5 CT_SRAM_PIN_LEAVES 1} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    set ::env($name) $value
  }
}

proc ct_um { dbu } { expr { double($dbu) / $::ct_dbu } }
proc ct_dbu { um } { expr { int(round($um * $::ct_dbu)) } }

# Cells of a clock tree: buffers, inverters (the tree builder's dummy loads
# among them) and antenna diodes.
proc ct_tree_cell { master } {
  regexp {__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|diode)_} \
    [$master getName]
}

# Walks from NET through tree cells. Returns {cells nets sinks}: the tree
# cells passed, the nets visited and the pins that end the walk.
proc ct_walk { net } {
  set cells {}
  set nets {}
  set sinks {}
  set front [list $net]
  while { [llength $front] } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [ct_tree_cell [$inst getMaster]] } {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend front [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $cells $nets $sinks
}

proc ct_point { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Obstacles for a clock cell: macros with a 5 um margin, every placement
# blockage (the keep-out, the soft bands in the gaps and along the edges).
proc ct_obstacles { block } {
  set boxes {}
  set margin [ct_dbu 5]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::ct_obstacle_boxes $boxes
  set core [$block getCoreArea]
  set ::ct_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc ct_blocked { x y } {
  foreach box $::ct_obstacle_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return $box
    }
  }
  lassign $::ct_core x0 y0 x1 y1
  if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
    return core
  }
  return ""
}

# The nearest free point to {x y} (dbu), stepping out of obstacles.
proc ct_snap { x y } {
  set step [ct_dbu 3]
  for { set i 0 } { $i < 8 } { incr i } {
    set box [ct_blocked $x $y]
    if { $box eq "" } {
      return [list $x $y]
    }
    if { $box eq "core" } {
      lassign $::ct_core x0 y0 x1 y1
      set x [expr { min(max($x, $x0 + $step), $x1 - $step) }]
      set y [expr { min(max($y, $y0 + $step), $y1 - $step) }]
      continue
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach candidate [list [list [expr { $x0 - $step }] $y] [list [expr { $x1 + $step }] $y] \
                           [list $x [expr { $y0 - $step }]] [list $x [expr { $y1 + $step }]]] {
      lassign $candidate cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      set free [expr { [ct_blocked $cx $cy] eq "" }]
      lappend best [list [expr { !$free }] $distance $cx $cy]
    }
    set best [lsort -index 0 -integer [lsort -index 1 -integer $best]]
    lassign [lindex $best 0] - - x y
  }
  error "clock tree: no free point near [ct_um $x] [ct_um $y]"
}

# Region of a point: north (above the north macro row), corridor (between
# the rows) or south (below the south row). A point within a row's band
# (a gap between macros, or a pin inside a macro's outline) goes to the
# nearer of the two regions beside the band.
proc ct_region { y } {
  lassign $::ct_rows s0 s1 n0 n1
  if { $y >= $n1 } { return north }
  if { $y >= $s1 && $y < $n0 } { return corridor }
  if { $y < $s0 } { return south }
  if { $y < $s1 } {
    return [expr { $y - $s0 < $s1 - $y ? "south" : "corridor" }]
  }
  return [expr { $y - $n0 < $n1 - $y ? "corridor" : "north" }]
}

proc ct_rows { block } {
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { [$inst getOrient] eq "MX" } {
        set north [list [$box yMin] [$box yMax]]
      } else {
        set south [list [$box yMin] [$box yMax]]
      }
    }
  }
  set ::ct_rows [concat $south $north]
}

# Recursive bisection of ITEMS ({x y payload}) along the longer side until
# each group has at most MAXN items within SPAN um each way.
proc ct_bisect { items maxn span } {
  set n [llength $items]
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set sx [expr { [lindex $xs end] - [lindex $xs 0] }]
  set sy [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { $n <= 1 || ($n <= $maxn && $sx <= [ct_dbu $span] && $sy <= [ct_dbu $span]) } {
    return [list $items]
  }
  set axis [expr { $sx >= $sy ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { $n / 2 }]
  concat [ct_bisect [lrange $sorted 0 [expr { $half - 1 }]] $maxn $span] \
    [ct_bisect [lrange $sorted $half end] $maxn $span]
}

proc ct_centroid { items } {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 0]
    incr sy [lindex $item 1]
  }
  set n [llength $items]
  list [expr { $sx / $n }] [expr { $sy / $n }]
}

# A new clkbuf_16 centred on the free point nearest {x y}.
proc ct_new_buffer { level x y {master_name ""} } {
  set block [ord::get_db_block]
  dict incr ::ct_count $level
  set index [dict get $::ct_count $level]
  if { $master_name eq "" } {
    set master_name $::ct_buffer
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ctree_${level}_$index]
  lassign [ct_snap $x $y] x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ctree_${level}_${index}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc ct_input { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no clock input"
}

proc ct_connect { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ct_drives { inst loads } {
  set net [[$inst findITerm X] getNet]
  foreach iterm $loads {
    ct_connect $iterm $net
  }
}

# One level: NODES are {x y input-iterm}; each group gets a buffer at its
# centroid that drives the group's inputs. Returns the new level's nodes and
# records each buffer's children.
proc ct_level { level nodes maxn span } {
  set parents {}
  foreach group [ct_bisect $nodes $maxn $span] {
    lassign [ct_centroid $group] x y
    set inst [ct_new_buffer $level $x $y]
    ct_drives $inst [lmap node $group { lindex $node 2 }]
    dict set ::ct_children [$inst getName] [lmap node $group { lindex $node 3 }]
    lassign [ct_point [ct_input $inst]] ix iy
    lappend parents [list $ix $iy [ct_input $inst] [$inst getName]]
  }
  return $parents
}

# Removes the tree below the root buffer ROOT (a cell name) and the subtrees
# of the clock gates that it feeds, and builds the designed tree. HUB and
# TRUNK are points in um: {x y} of the hub, and the trunk repeaters' points.
# GROUPS, a point in um, places the hub groups' buffers there (beside the
# last trunk repeater) rather than at the hub: each group's net then runs
# from that point to its branch drivers at the hub.
proc ct_rebuild { root_name hub trunk {groups ""} } {
  set block [ord::get_db_block]
  set ::ct_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::ct_count [dict create]
  set ::ct_children [dict create]
  ct_obstacles $block
  ct_rows $block
  set root [$block findInst $root_name]
  set root_net [[$root findITerm X] getNet]

  # OLD TREE
  lassign [ct_walk $root_net] cells nets sinks
  set gates {}
  set leaves {}
  set mux_inputs {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
      lappend gates $inst
    } elseif { [string match *clock_mux* [$inst getName]] } {
      lappend mux_inputs $iterm
    } else {
      lappend leaves $iterm
    }
  }
  set gate_sinks [dict create]
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [ct_walk $gclk] gate_cells gate_nets gate_leaves
    lappend cells {*}$gate_cells
    lappend nets {*}[lrange $gate_nets 1 end]
    dict set gate_sinks [$gate getName] $gate_leaves
  }
  set removed [llength $cells]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  # The root's and the gates' output nets go too, and new ones replace
  # them: a session that read the old extraction would keep the old wires'
  # parasitics on a net of the same name.
  foreach gate $gates {
    lappend nets [[$gate findITerm GCLK] getNet]
  }
  set nets_removed 0
  foreach name [lsort -unique [lmap net $nets { $net getName }]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr nets_removed
  }
  set net [odb::dbNet_create $block ctree_root_clk]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  set index 0
  foreach gate $gates {
    set net [odb::dbNet_create $block ctree_gate_[incr index]_clk]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
  }
  puts "clock tree: removed $removed cells and $nets_removed nets of the old tree;\
    [llength $leaves] pins and [llength $gates] clock gates on it"

  # LEAVES: C buffers over the ungated pins, by region.
  set by_region [dict create north {} corridor {} south {}]
  foreach iterm $leaves {
    lassign [ct_point $iterm] x y
    dict lappend by_region [ct_region $y] [list $x $y $iterm [ct_leaf_name [$iterm getInst] [$iterm getMTerm]]]
  }
  set c_nodes [dict create north {} corridor {} south {}]
  set r_nodes [dict create north {} corridor {} south {}]
  dict for {region items} $by_region {
    if { [llength $items] } {
      dict set c_nodes $region [ct_level c $items $::env(CT_LEAF) $::env(CT_LEAF_SPAN)]
    }
  }

  # CLOCK GATES: each stays where placement put it, beside its enable
  # logic. Moved to its registers' centroid (CT_GATE_MOVE = 1, the first
  # tree rounds), a gate left its enable and scan enable nets up to 400 um
  # long on small drivers, at up to 5 ns of slew at ss, and the repair
  # round after it could not bring them all under the limit.
  set direct 0
  set buffered 0
  foreach gate $gates {
    set items {}
    foreach iterm [dict get $gate_sinks [$gate getName]] {
      lassign [ct_point $iterm] x y
      lappend items [list $x $y $iterm [[$iterm getInst] getName]]
    }
    if { $::env(CT_GATE_MOVE) == 1 } {
      lassign [ct_centroid $items] x y
      lassign [ct_snap $x $y] x y
      set master [$gate getMaster]
      $gate setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $gate setPlacementStatus PLACED
      dict set ::eco_unlocked [$gate getName] 1
    }
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set span [expr { max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) }]
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [ct_point [$gate findITerm CLK]] gx gy
    set node [list $gx $gy [$gate findITerm CLK] [$gate getName]]
    set region [ct_region $gy]
    if { [llength $items] <= $::env(CT_GATE_DIRECT) && $span <= [ct_dbu $::env(CT_GATE_SPAN)] } {
      foreach item $items {
        ct_connect [lindex $item 2] $gclk
      }
      dict lappend c_nodes $region $node
      dict set ::ct_children [$gate getName] [lmap item $items { lindex $item 3 }]
      incr direct
    } else {
      set children {}
      foreach group [ct_bisect $items $::env(CT_GATE_LEAF) $::env(CT_GATE_LEAF_SPAN)] {
        lassign [ct_centroid $group] cx cy
        set inst [ct_new_buffer g $cx $cy]
        ct_connect [ct_input $inst] $gclk
        ct_drives $inst [lmap item $group { lindex $item 2 }]
        dict set ::ct_children [$inst getName] [lmap item $group { lindex $item 3 }]
        lappend children [$inst getName]
      }
      dict set ::ct_children [$gate getName] $children
      dict lappend r_nodes $region $node
      incr buffered
    }
  }
  puts "clock tree: $direct gates drive their registers, $buffered drive buffers of their own"

  # R AND T LEVELS, by region.
  set t_nodes {}
  dict for {region nodes} $c_nodes {
    if { [llength $nodes] } {
      dict lappend r_nodes $region {*}[ct_level r $nodes $::env(CT_R) $::env(CT_R_SPAN)]
    }
  }
  dict for {region nodes} $r_nodes {
    if { [llength $nodes] } {
      foreach node [ct_level t $nodes $::env(CT_T) $::env(CT_T_SPAN)] {
        lappend t_nodes [list {*}$node $region]
      }
    }
  }

  # BRANCHES: a driver at the hub and a repeater for each T buffer.
  lassign $hub hx hy
  set hx [ct_dbu $hx]
  set hy [ct_dbu $hy]
  lassign $::ct_rows s0 s1 n0 n1
  set hub_loads {}
  set ::ct_branches {}
  foreach node $t_nodes {
    lassign $node tx ty input name region
    # The repeater halfway along the branch's path: along the corridor, or
    # up or down the middle gap to 25 um past its far mouth and then along
    # the strip (first in x). With the repeater at the mouth, the branches
    # to the far ends of the south region and the north strip had over
    # 0.5 ns of slew at their T buffers.
    if { $region eq "corridor" } {
      set rx [expr { ($hx + $tx) / 2 }]
      set ry $ty
    } else {
      set my [expr { $region eq "north" ? $n1 + [ct_dbu 25] : $s0 - [ct_dbu 25] }]
      set leg [expr { abs($my - $hy) }]
      set half [expr { ($leg + abs($tx - $hx) + abs($ty - $my)) / 2 }]
      if { $half <= $leg } {
        set rx $hx
        set ry [expr { $hy + ($my > $hy ? $half : -$half) }]
      } elseif { $half - $leg <= abs($tx - $hx) } {
        set rx [expr { $hx + ($tx > $hx ? $half - $leg : $leg - $half) }]
        set ry $my
      } else {
        set rest [expr { $half - $leg - abs($tx - $hx) }]
        set rx $tx
        set ry [expr { $my + ($ty > $my ? $rest : -$rest) }]
      }
    }
    set repeater [ct_new_buffer b $rx $ry]
    ct_connect $input [[$repeater findITerm X] getNet]
    set driver [ct_new_buffer h $hx $hy]
    ct_connect [ct_input $repeater] [[$driver findITerm X] getNet]
    lappend hub_loads [ct_input $driver]
    dict set ::ct_children [$repeater getName] [list $name]
    dict set ::ct_children [$driver getName] [list [$repeater getName]]
    lappend ::ct_branches [$driver getName]
  }

  # HUB: the branch drivers in groups of at most CT_HUB_GROUP, each group
  # driven by a buffer of its own, so that the last trunk repeater drives a
  # few inputs. The group buffers stand at the hub, or at GROUPS.
  if { $groups eq "" } {
    set gx $hx
    set gy $hy
  } else {
    lassign $groups gx gy
    set gx [ct_dbu $gx]
    set gy [ct_dbu $gy]
  }
  set hub_inputs {}
  for { set i 0 } { $i < [llength $hub_loads] } { incr i $::env(CT_HUB_GROUP) } {
    set group [lrange $hub_loads $i [expr { $i + $::env(CT_HUB_GROUP) - 1 }]]
    set inst [ct_new_buffer q $gx $gy]
    ct_drives $inst $group
    dict set ::ct_children [$inst getName] [lmap iterm $group { [$iterm getInst] getName }]
    lappend hub_inputs [ct_input $inst]
    set last_group $inst
  }

  # TRUNK: root -> trunk repeaters -> hub.
  set previous $root
  foreach point $trunk {
    lassign $point x y
    set inst [ct_new_buffer p [ct_dbu $x] [ct_dbu $y]]
    ct_connect [ct_input $inst] [[$previous findITerm X] getNet]
    set previous $inst
  }
  # CLOCK MUX: in shift, clk reaches reg_front through the clock mux and
  # the tree below it, which takes about a nanosecond; the mux's clk input
  # hangs on a driver of its own at the hub, on the last trunk net, some
  # four stages ahead of the registers. With the group buffers away from
  # the hub, the driver hangs on the last group's net, which ends there.
  foreach iterm $mux_inputs {
    set inst [ct_new_buffer m $hx $hy]
    ct_connect $iterm [[$inst findITerm X] getNet]
    if { $groups eq "" } {
      lappend hub_inputs [ct_input $inst]
    } else {
      ct_connect [ct_input $inst] [[$last_group findITerm X] getNet]
      dict lappend ::ct_children [$last_group getName] [$inst getName]
    }
    ct_rebuild_mux [$iterm getInst]
  }
  ct_drives $previous $hub_inputs
  set ::ct_last_trunk [$previous getName]
  puts "clock tree: [dict get $::ct_count c] C, [dict get $::ct_count r] R, [dict get $::ct_count t] T\
    buffers, [expr { [dict exists $::ct_count g] ? [dict get $::ct_count g] : 0 }] gate buffers,\
    [llength $::ct_branches] branches in [dict get $::ct_count q] hub groups, [llength $trunk] trunk repeaters"
  return $removed
}

# The tree below the clock mux (reg_clk in func, clk in shift): each gate
# at its registers' centroid drives C buffers over them; the ungated
# registers hang on C buffers below an R buffer, so that they too are three
# stages from the mux.
proc ct_rebuild_mux { mux } {
  set block [ord::get_db_block]
  set out [[$mux findITerm X] getNet]
  lassign [ct_walk $out] cells nets sinks
  set gates {}
  set leaves {}
  foreach iterm $sinks {
    if { [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates [$iterm getInst]
    } else {
      lappend leaves $iterm
    }
  }
  set gate_sinks [dict create]
  foreach gate $gates {
    lassign [ct_walk [[$gate findITerm GCLK] getNet]] gate_cells gate_nets gate_leaves
    lappend cells {*}$gate_cells
    lappend nets {*}$gate_nets
    dict set gate_sinks [$gate getName] $gate_leaves
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach name [lsort -unique [lmap net $nets { $net getName }]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  set mux_net [odb::dbNet_create $block ctree_mux_clk]
  $mux_net setSigType CLOCK
  [$mux findITerm X] connect $mux_net
  set loads {}
  set index 0
  foreach gate $gates {
    set net [odb::dbNet_create $block ctree_mux_gate_[incr index]_clk]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    set items {}
    foreach iterm [dict get $gate_sinks [$gate getName]] {
      lassign [ct_point $iterm] x y
      lappend items [list $x $y $iterm [[$iterm getInst] getName]]
    }
    if { $::env(CT_GATE_MOVE) == 1 } {
      lassign [ct_centroid $items] x y
      lassign [ct_snap $x $y] x y
      set master [$gate getMaster]
      $gate setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      dict set ::eco_unlocked [$gate getName] 1
    }
    foreach group [ct_bisect $items $::env(CT_LEAF) $::env(CT_LEAF_SPAN)] {
      lassign [ct_centroid $group] cx cy
      set inst [ct_new_buffer mg $cx $cy]
      ct_connect [ct_input $inst] $net
      ct_drives $inst [lmap item $group { lindex $item 2 }]
    }
    lappend loads [$gate findITerm CLK]
  }
  if { [llength $leaves] } {
    set items {}
    foreach iterm $leaves {
      lassign [ct_point $iterm] x y
      lappend items [list $x $y $iterm [[$iterm getInst] getName]]
    }
    lassign [ct_centroid $items] x y
    set r [ct_new_buffer mr $x $y]
    foreach group [ct_bisect $items $::env(CT_LEAF) $::env(CT_LEAF_SPAN)] {
      lassign [ct_centroid $group] cx cy
      set inst [ct_new_buffer mc $cx $cy]
      ct_connect [ct_input $inst] [[$r findITerm X] getNet]
      ct_drives $inst [lmap item $group { lindex $item 2 }]
    }
    lappend loads [ct_input $r]
  }
  foreach iterm $loads {
    ct_connect $iterm $mux_net
  }
  puts "clock tree: below the clock mux, [llength $cells] cells removed, [llength $gates] gates\
    and [llength $leaves] ungated registers"
}

# CT_SRAM_PIN_LEAVES 0 keys an SRAM's two clock pins by the cell alone, as
# the first three tree rounds ran.
proc ct_leaf_name { inst mterm } {
  if { [[$inst getMaster] isBlock] && $::env(CT_SRAM_PIN_LEAVES) == 1 } {
    return [$inst getName]/[$mterm getName]
  }
  return [$inst getName]
}

# Clock pins below a tree node, by walking ::ct_children down to cells that
# have no children (registers, SRAMs, the clock mux).
proc ct_leaf_cells { name } {
  if { ![dict exists $::ct_children $name] } {
    return [list $name]
  }
  set cells {}
  foreach child [dict get $::ct_children $name] {
    lappend cells {*}[ct_leaf_cells $child]
  }
  return $cells
}

# Arrival at every clock pin of a leaf cell, from one timing update: a dict
# of cell name (as odb spells it) to the latest rising arrival in ns.
proc ct_arrivals {} {
  set arrivals [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical u_bank*/u_macro/clk*]] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
      continue
    }
    # An SRAM's two clock pins are leaves of their own (cell/pin): keyed
    # by the cell alone, the later pin hid the earlier, and the balancing
    # left bank 0's write clock 0.25 ns before every register.
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] && $::env(CT_SRAM_PIN_LEAVES) == 1 } {
      append name /[get_property $pin lib_pin_name]
    }
    if { ![dict exists $arrivals $name] || [dict get $arrivals $name] < $arrival } {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc ct_mean { arrivals cells } {
  set sum 0.0
  set n 0
  foreach cell $cells {
    if { [dict exists $arrivals $cell] } {
      set sum [expr { $sum + [dict get $arrivals $cell] }]
      incr n
    }
  }
  if { $n == 0 } {
    return ""
  }
  expr { $sum / $n }
}

# Insertion and skew over every register and SRAM clock pin on clk.
proc ct_report { label } {
  set arrivals [ct_arrivals]
  set values {}
  dict for {cell arrival} $arrivals {
    if { [regexp {^u_reg_(front|reset)/} $cell] } {
      continue
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set n [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $n }]
  puts [format "clock tree %s: %d cells, insertion %.3f to %.3f ns (mean %.3f, p5 %.3f, p95 %.3f), skew %.3f ns" \
    $label $n [lindex $values 0] [lindex $values end] $mean \
    [lindex $values [expr { $n / 20 }]] [lindex $values [expr { $n * 19 / 20 }]] \
    [expr { [lindex $values end] - [lindex $values 0] }]]
}

# Per branch: region, T buffer place, pin count and arrivals; the clock mux
# and the reg_front registers behind it; the SRAM clock pins. Written to
# FILE.
proc ct_report_detail { file } {
  set arrivals [ct_arrivals]
  set out [open $file w]
  foreach driver $::ct_branches {
    if { [[ord::get_db_block] findInst $driver] eq "NULL" } {
      continue
    }
    set cells [ct_leaf_cells $driver]
    set values [lsort -real [lmap cell $cells { expr { [dict exists $arrivals $cell] ? [dict get $arrivals $cell] : 0.0 } }]]
    set first [lindex [ct_leaf_cells $driver] 0]
    set inst [[ord::get_db_block] findInst $first]
    if { $inst eq "NULL" } {
      set inst [[ord::get_db_block] findInst [file dirname $first]]
    }
    lassign [$inst getLocation] x y
    puts $out [format "branch %s %s first pin at %.1f %.1f pins %d arrival %.3f / %.3f / %.3f" \
      $driver [[[[ord::get_db_block] findInst $driver] getMaster] getName] [ct_um $x] [ct_um $y] [llength $values] \
      [lindex $values 0] [ct_mean $arrivals $cells] [lindex $values end]]
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { ![string match *sdlclkp* [get_property $cell ref_name]] } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set gclk [get_pins -of_objects $cell -filter "direction == output"]
    puts $out [format "gate %s: CLK %.3f GCLK %.3f ns, %d loads, registers' mean %s" \
      [get_full_name $cell] [get_property $pin arrival_max_rise] [get_property $gclk arrival_max_rise] \
      [expr { [[[$inst findITerm GCLK] getNet] getITermCount] - 1 }] \
      [ct_mean $arrivals [ct_leaf_cells [$inst getName]]]]
  }
  foreach pin [get_pins -hierarchical *clock_mux*/A1] {
    puts $out [format "clock mux %s: %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set front {}
  dict for {cell arrival} $arrivals {
    if { [regexp {^u_reg_front/} $cell] } {
      lappend front $arrival
    }
  }
  if { [llength $front] } {
    set front [lsort -real $front]
    puts $out [format "reg_front registers: %d, %.3f to %.3f ns" [llength $front] [lindex $front 0] [lindex $front end]]
  }
  foreach pin [get_pins -hierarchical u_bank*/u_macro/clk*] {
    puts $out [format "SRAM %s: %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $out
}

# Hold cells on setup paths: the earlier rounds put delay cells on paths
# whose capture clock came late in the old tree. With the tree balanced,
# such a cell on a path that now fails setup (func, test pins low, at any
# corner) becomes a buf_2 where the hold slack at its output, at every
# corner, exceeds the cell's delay by MARGIN ns. Up to ROUNDS rounds over
# the worst COUNT endpoints.
proc ct_relieve_setup { margin rounds count } {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set swapped 0
    set chosen {}
    set seen [dict create]
    # The delay cells' output pins on the paths, read in full before any
    # other query: a hold query updates the timer and frees the path
    # objects (a crash in the first try).
    set outputs {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0.1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
          lappend outputs $pin
        }
      }
    }
    foreach pin $outputs {
      set cell [get_cells -of_objects $pin]
      if { ![string match sky130_fd_sc_hd__dlygate* [get_property $cell ref_name]] } {
        continue
      }
      set name [get_full_name $cell]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set hold [get_property $pin slack_min]
      set inst [sta::sta_to_db_inst $cell]
      # The cell's least delay over the corners, from the earliest
      # arrivals at its input and output; a buf_2 in its place is not
      # counted.
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set delay 0.0
      foreach edge {rise fall} {
        set a [get_property $pin arrival_min_$edge]
        set b [get_property $input arrival_min_$edge]
        if { $a ne "" && $b ne "" } {
          set delay [expr { max($delay, $a - $b) }]
        }
      }
      if { $hold ne "" && $delay > 0.0 && $hold > $delay + $margin } {
        lappend chosen $inst
      }
    }
    # The paths are read in full before any cell changes, since a change
    # frees the timer's path objects.
    foreach inst $chosen {
      $inst swapMaster $buffer
      dict set ::eco_unlocked [$inst getName] 1
      incr swapped
    }
    incr total $swapped
    puts "clock tree: setup relief round $round, $swapped hold cells became buf_2"
    if { $swapped == 0 } {
      break
    }
  }
  return $total
}

proc ct_quantile { values q } {
  set values [lsort -real $values]
  lindex $values [expr { int($q * ([llength $values] - 1)) }]
}

# Moves NODE's clock input from its parent's output net to the parent's
# input net, where the parent is a buffer of the designed tree; returns the
# parent's name, or "" where nothing moved. ct_demote moves it back.
# Whether NET has a load within DIST um of INST's clock input: a node moved
# onto a net that ends far from it would take a new spur of that length.
proc ct_net_reaches { net inst dist } {
  lassign [ct_point [ct_input $inst]] x y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getInst] eq $inst } {
      continue
    }
    lassign [ct_point $iterm] lx ly
    if { abs($lx - $x) + abs($ly - $y) <= [ct_dbu $dist] } {
      return 1
    }
  }
  return 0
}
# A branch driver moves up only onto a net that reaches the hub: with the
# hub groups at the last trunk repeater, their input net ends 650 um from
# the branch drivers.
proc ct_promote { node } {
  set block [ord::get_db_block]
  set input [ct_input [$block findInst $node]]
  set parent [[[$input getNet] getFirstOutput] getInst]
  if { ![string match ctree_* [$parent getName]] } {
    return ""
  }
  set above [[ct_input $parent] getNet]
  if { [string match ctree_h_* $node] && ![ct_net_reaches $above [$block findInst $node] 200] } {
    return ""
  }
  set grand [[$above getFirstOutput] getInst]
  ct_connect $input $above
  dict set ::ct_children [$parent getName] [lsearch -all -inline -not -exact \
    [dict get $::ct_children [$parent getName]] $node]
  dict lappend ::ct_children [$grand getName] $node
  return [$parent getName]
}
proc ct_demote { node parent } {
  set block [ord::get_db_block]
  set input [ct_input [$block findInst $node]]
  set grand [[[$input getNet] getFirstOutput] getInst]
  ct_connect $input [[[$block findInst $parent] findITerm X] getNet]
  dict set ::ct_children [$grand getName] [lsearch -all -inline -not -exact \
    [dict get $::ct_children [$grand getName]] $node]
  dict lappend ::ct_children $parent $node
}
proc ct_input_slew { node } {
  set input [ct_input [[ord::get_db_block] findInst $node]]
  set pin [get_pins $node/[[$input getMTerm] getName]]
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if { $value ne "" } {
      set slew [expr { max($slew, $value) }]
    }
  }
  return $slew
}

# Delay padding. A late node (more than 2 * TOLERANCE ns after the
# QUANTILE of all clk pin arrivals) at the levels h, t, r and the gates
# first hangs one stage up (ct_promote). Then the target is the latest pin
# arrival less TOLERANCE, and level by level, top-down, each node whose pins'
# mean lies more than TOLERANCE before it gets a chain of padding cells in
# front of its input, none of which takes it past the target by more than
# 0.03 ns. A padding cell drives only the next cell's input, so
# its delay hardly depends on where it stands: at ss, about 0.26 ns for a
# clkbuf_2, 0.41 for a clkdlybuf4s18_2, 0.55 for a clkdlybuf4s25_2 and
# 0.95 for a clkdlybuf4s50_2. Stepping buffers down a size instead (the
# first trials) changed their delay with their load, and most steps broke
# the slew limit on real wire loads.
set ::ct_pads {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.41
  sky130_fd_sc_hd__clkbuf_2 0.26
}
# With ::ct_estimate_wires (the tree session), every net's wires are
# estimated again after each change; without it (a session on the routed
# tree's extraction) the extraction stands, nodes are padded but never
# moved up, since a moved node's new wire would not be timed, and a pad's
# short nets count no wire.
set ::ct_estimate_wires 1
proc ct_wires {} {
  if { $::ct_estimate_wires } {
    estimate_parasitics -placement
  }
}

# The tree of a database, for a session that balances it again: the
# children of each node from the root buffer ROOT_NAME down (buffers of the
# designed tree, clock gates and the clock mux are nodes; any other load is
# a leaf), the counters for new names past the existing ones, and the last
# trunk repeater.
proc ct_from_db { root_name } {
  set block [ord::get_db_block]
  set ::ct_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  ct_obstacles $block
  ct_rows $block
  set ::ct_children [dict create]
  set ::ct_count [dict create]
  set ::ct_last_trunk ""
  foreach inst [$block getInsts] {
    if { [regexp {^ctree_([a-z]+)_([0-9]+)$} [$inst getName] -> level index] } {
      if { ![dict exists $::ct_count $level] || [dict get $::ct_count $level] < $index } {
        dict set ::ct_count $level $index
      }
    }
  }
  if { [dict exists $::ct_count p] } {
    set ::ct_last_trunk ctree_p_[dict get $::ct_count p]
  }
  set ::ct_branches {}
  foreach inst [$block getInsts] {
    if { [string match ctree_h_* [$inst getName]] } {
      lappend ::ct_branches [$inst getName]
    }
  }
  set front [list [$block findInst $root_name]]
  set nodes 0
  while { [llength $front] } {
    set inst [lindex $front 0]
    set front [lrange $front 1 end]
    set net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "" } {
      continue
    }
    set children {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      lappend children [ct_leaf_name $load [$iterm getMTerm]]
      if { [string match ctree_* $name] || [string match *sdlclkp* [[$load getMaster] getName]]
           || [string match *clock_mux* $name] } {
        lappend front $load
      }
    }
    dict set ::ct_children [$inst getName] $children
    incr nodes
  }
  puts "clock tree: $nodes nodes read from the database"
}

# Removes buffers of the designed tree that drive nothing (a T buffer whose
# R nodes all moved up, then its branch repeater), until none is left.
proc ct_remove_dead {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match ctree_* [$inst getName]] } {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if { $net ne "NULL" && [$net getITermCount] > 1 } {
        continue
      }
      set input [ct_input $inst]
      set above [$input getNet]
      if { $above ne "NULL" } {
        set parent [[$above getFirstOutput] getInst]
        if { [dict exists $::ct_children [$parent getName]] } {
          dict set ::ct_children [$parent getName] [lsearch -all -inline -not -exact \
            [dict get $::ct_children [$parent getName]] [$inst getName]]
        }
      }
      dict unset ::ct_children [$inst getName]
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Splits each C buffer whose pins see more than LIMIT ns of slew (at any
# corner loaded): the half of its pins farther along the longer side moves
# to a new clkbuf_16 at that half's centroid, on the same input net. On
# the first balanced tree's extraction, a gate's C buffer over 16 registers
# spread along 250 um gave 0.19 ns at tt, against the 150 ps limit.
proc ct_split_slow { limit } {
  set block [ord::get_db_block]
  set split 0
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![regexp {^ctree_(c|g|mc|mg)_[0-9]+$} [$inst getName]] } {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if { $value ne "" && $value > $worst } {
          set worst $value
        }
      }
    }
    if { $worst > $limit } {
      lappend candidates $inst
    }
  }
  foreach inst $candidates {
    set items {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [ct_point $iterm] x y
        lappend items [list $x $y $iterm [ct_leaf_name [$iterm getInst] [$iterm getMTerm]]]
      }
    }
    if { [llength $items] < 2 } {
      continue
    }
    set groups [ct_bisect $items [expr { ([llength $items] + 1) / 2 }] 100000]
    set moved [lindex $groups end]
    regexp {^ctree_([a-z]+)_} [$inst getName] -> level
    lassign [ct_centroid $moved] x y
    set new [ct_new_buffer $level $x $y]
    ct_connect [ct_input $new] [[ct_input $inst] getNet]
    ct_drives $new [lmap item $moved { lindex $item 2 }]
    set names [lmap item $moved { lindex $item 3 }]
    dict set ::ct_children [$new getName] $names
    set kept {}
    foreach child [dict get $::ct_children [$inst getName]] {
      if { $child ni $names } {
        lappend kept $child
      }
    }
    dict set ::ct_children [$inst getName] $kept
    set parent [[[[ct_input $inst] getNet] getFirstOutput] getInst]
    if { [dict exists $::ct_children [$parent getName]] } {
      dict lappend ::ct_children [$parent getName] [$new getName]
    }
    incr split
  }
  return $split
}

# Gives each clock gate whose output sees more than LIMIT ns of slew (at
# any corner loaded) a clkbuf_16 beside it that takes over its net. The
# gates stay beside their enable logic, so a gate whose registers spread
# over 400 um drives its C buffers over wires of that length.
set ::ct_pads_bypassed 0
proc ct_buffer_gates { limit } {
  set block [ord::get_db_block]
  set added 0
  set chosen {}
  foreach inst [$block getInsts] {
    if { ![string match *sdlclkp* [[$inst getMaster] getName]] || ![dict exists $::ct_children [$inst getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/GCLK]
    set worst 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if { $value ne "" && $value > $worst } {
        set worst $value
      }
    }
    if { $worst > $limit } {
      lappend chosen $inst
    }
  }
  foreach gate $chosen {
    # The buffer takes over the gate's net, whose extracted wire the
    # session holds; the gate drives the buffer over a new, short net.
    set net [[$gate findITerm GCLK] getNet]
    lassign [ct_point [$gate findITerm GCLK]] x y
    set buffer [ct_new_buffer gb $x $y]
    set short [[$buffer findITerm X] getNet]
    [$buffer findITerm X] disconnect
    [$gate findITerm GCLK] disconnect
    [$buffer findITerm X] connect $net
    [$gate findITerm GCLK] connect $short
    ct_connect [ct_input $buffer] $short
    # Padding cells right below the gate go: they were there because the
    # gate's registers came early, and the buffer now delays them instead.
    set bypassed 1
    while { $bypassed } {
      set bypassed 0
      foreach iterm [$net getITerms] {
        set pad [$iterm getInst]
        if { [$iterm isOutputSignal] || ![string match ctree_d_* [$pad getName]] } {
          continue
        }
        set below [[$pad findITerm X] getNet]
        foreach load [$below getITerms] {
          if { ![$load isOutputSignal] } {
            ct_connect $load $net
          }
        }
        set children [dict get $::ct_children [$pad getName]]
        dict unset ::ct_children [$pad getName]
        dict set ::ct_children [$gate getName] [concat [lsearch -all -inline -not -exact \
          [dict get $::ct_children [$gate getName]] [$pad getName]] $children]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $below
        incr ::ct_pads_bypassed
        set bypassed 1
        break
      }
    }
    dict set ::ct_children [$buffer getName] [dict get $::ct_children [$gate getName]]
    dict set ::ct_children [$gate getName] [list [$buffer getName]]

    incr added
  }
  return $added
}

# ::ct_pad_added sums the nominal delays of the padding cells added.
set ::ct_pad_added 0.0
proc ct_pad_node { node delay } {
  set block [ord::get_db_block]
  set inst [$block findInst $node]
  set input [ct_input $inst]
  lassign [ct_point $input] x y
  set added 0
  while { $delay > 0.15 } {
    set choice ""
    foreach {master value} $::ct_pads {
      if { $value <= $delay + 0.03 } {
        set choice [list $master $value]
        break
      }
    }
    if { $choice eq "" } {
      break
    }
    lassign $choice master value
    set pad [ct_new_buffer d $x $y $master]
    ct_connect [ct_input $pad] [$input getNet]
    ct_connect $input [[$pad findITerm X] getNet]
    set delay [expr { $delay - $value }]
    set ::ct_pad_added [expr { $::ct_pad_added + $value }]
    incr added
  }
  return $added
}
proc ct_level_nodes { level } {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $level eq "gate" } {
      if { [string match *sdlclkp* [[$inst getMaster] getName]]
           && [dict exists $::ct_children [$inst getName]] } {
        lappend nodes [$inst getName]
      }
    } elseif { [string match ctree_${level}_* [$inst getName]] } {
      lappend nodes [$inst getName]
    }
  }
  return $nodes
}
proc ct_clk_values { arrivals } {
  set values {}
  dict for {cell arrival} $arrivals {
    if { ![regexp {^u_reg_(front|reset)/} $cell] } {
      lappend values $arrival
    }
  }
  return $values
}
proc ct_pad { quantile tolerance } {
  set arrivals [ct_arrivals]
  set target [ct_quantile [ct_clk_values $arrivals] $quantile]
  # A move that leaves the node's input slower than 0.4 ns is taken back:
  # in a trial with no such check, 144 moves loaded the nets above them to
  # 0.78 ns of slew at ss.
  set promoted 0
  set undone 0
  set levels [expr { $::ct_estimate_wires ? {h t r gate} : {} }]
  foreach level $levels {
    set moves {}
    foreach node [ct_level_nodes $level] {
      set mean [ct_mean $arrivals [ct_leaf_cells $node]]
      if { $mean ne "" && $mean > $target + 2 * $tolerance } {
        set parent [ct_promote $node]
        if { $parent ne "" } {
          lappend moves [list $node $parent]
        }
      }
    }
    ct_wires
    set arrivals [ct_arrivals]
    set back 0
    foreach move $moves {
      lassign $move node parent
      if { [ct_input_slew $node] > 0.4 } {
        ct_demote $node $parent
        incr back
      }
    }
    if { $back } {
      ct_wires
      set arrivals [ct_arrivals]
    }
    incr promoted [expr { [llength $moves] - $back }]
    incr undone $back
  }
  puts "clock tree: $promoted late nodes hang one stage up, $undone moves taken back for slew"
  set dead [ct_remove_dead]
  if { $dead } {
    puts "clock tree: $dead buffers left without loads by the moves removed"
    ct_wires
  }
  # The target is fixed here, once the late nodes have moved up: a target
  # taken again at each level crept up by 0.5 ns over the levels in a
  # trial, since each level's padding overshoots a little.
  set values [lsort -real [ct_clk_values $arrivals]]
  set target [expr { [lindex $values end] - $tolerance }]
  set total 0
  foreach level {h t r gate c g c g} {
    set padded 0
    foreach node [ct_level_nodes $level] {
      set mean [ct_mean $arrivals [ct_leaf_cells $node]]
      if { $mean ne "" && $mean < $target - $tolerance } {
        set added [ct_pad_node $node [expr { $target - $mean }]]
        if { $added } {
          incr padded
          incr total $added
        }
      }
    }
    # New and reconnected nets carry no wire until estimated again.
    ct_wires
    set arrivals [ct_arrivals]
    set values [lsort -real [ct_clk_values $arrivals]]
    puts [format "clock tree: level %s, %d nodes padded, target %.3f ns, pins now %.3f to %.3f ns" \
      $level $padded $target [lindex $values 0] [lindex $values end]]
  }
  return $total
}

# The clock mux's driver: in shift, reg_front's registers take clk through
# the mux and the tree below it. With test_mode held high, so that clk
# passes the mux, reg_front's mean arrival is read against the core's; the
# driver's input then moves to whichever net at the hub (the last trunk
# repeater's, a hub group's or a branch driver's output) shifts it nearest
# to OFFSET ns from the core's mean. The driver stands at the hub, so the
# move changes its input wire little. (Timing every candidate with the
# wires estimated again took ten minutes; in the first trial the net of P1,
# 0.7 mm short of the hub, carried the driver's wire and slowed the whole
# tree by 0.3 ns.)
proc ct_front_gap {} {
  set core {}
  set front {}
  dict for {cell arrival} [ct_arrivals] {
    if { [regexp {^u_reg_(front|reset)/} $cell] } {
      lappend front $arrival
    } else {
      lappend core $arrival
    }
  }
  expr { [tcl::mathop::+ {*}$front] / [llength $front] - [tcl::mathop::+ {*}$core] / [llength $core] }
}
proc ct_place_mux { offset } {
  set block [ord::get_db_block]
  set driver [$block findInst ctree_m_1]
  if { $driver eq "NULL" } {
    return
  }
  set input [ct_input $driver]
  set_case_analysis 1 [get_ports test_mode]
  set gap [ct_front_gap]
  set current [[[$input getNet] getFirstOutput] getInst]
  set base [get_property [get_pins [$current getName]/X] arrival_max_rise]
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^ctree_(q|h)_[0-9]+$} $name] || $name eq $::ct_last_trunk } {
      set shift [expr { [get_property [get_pins $name/X] arrival_max_rise] - $base }]
      set miss [expr { abs($gap + $shift - $offset) }]
      if { $best eq "" || $miss < [lindex $best 1] } {
        set best [list $name $miss $shift]
      }
    }
  }
  lassign $best name miss shift
  ct_connect $input [[[$block findInst $name] findITerm X] getNet]
  ct_wires
  set after [ct_front_gap]
  unset_case_analysis [get_ports test_mode]
  puts [format "clock tree: reg_front %+.3f ns from the core's mean with the mux driver on %s's net, %+.3f ns on %s's net" \
    $gap [$current getName] $after $name]
}

# TRIMMING THE ROUTED TREE (CT_TRIM)
# On the routed tree's extraction, without timing anything again: padding
# raised every pin to the latest, and the later balancing rounds made the
# latest paths themselves carry padding, so the latest pin (5.21 ns at ss
# on round-5) had 1.24 ns of padding cells on its path. This session reads
# each padding cell's delay (arrival at the cell it drives less arrival at
# its own input) and each pin's arrival without the padding above it, then:
#   - south taps: the branches whose first nodes all lie in the south
#     region leave the hub (they climbed the middle gap to the hub and came
#     back down it to the write channel, through a hub group and a branch
#     driver) and hang on taps beside the last trunk repeater, on its input
#     net, in groups of at most 10 within 400 um;
#   - a T buffer that drives one to three clock gates and nothing else, and
#     whose input slew is at most CT_TRIM_SLEW, hands the gates its input
#     net;
#   - a T or R buffer with a single child buffer at most 100 um away takes
#     over that child's loads;
#   - every padding cell outside the clock mux's subtree goes.
# Each pin's arrival is then predicted (its arrival without padding, moved
# by the changes above it) and the tree is padded on the prediction, level
# by level as ct_pad does but by each node's latest pin rather than its
# mean (by the mean, a node whose pins spread went past the latest pin in a
# trial), to the latest predicted pin less CT_TRIM_MARGIN, so that a
# subtree predicted too early ends early rather than late: the next round,
# on the next extraction, pads it up. The clock mux's driver goes to the
# trunk or hub-group net, among those that reach the hub, that puts
# reg_front nearest to 0.1 ns before the core.
proc ct_is_diode { name } {
  set inst [[ord::get_db_block] findInst $name]
  expr { $inst ne "NULL" && [string match *diode* [[$inst getMaster] getName]] }
}
# Antenna diodes on a clock net that drives nothing else go with it.
proc ct_drop_diodes {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach inst [$block getInsts] {
    if { ![string match ctree_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set diodes {}
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match *diode* [[[$iterm getInst] getMaster] getName]] } {
        lappend diodes [$iterm getInst]
      } else {
        incr others
      }
    }
    if { $others == 0 && [llength $diodes] } {
      set name [$inst getName]
      foreach diode $diodes {
        if { [dict exists $::ct_children $name] } {
          dict set ::ct_children $name [lsearch -all -inline -not -exact [dict get $::ct_children $name] [$diode getName]]
        }
        odb::dbInst_destroy $diode
        incr dropped
      }
    }
  }
  return $dropped
}
proc ct_add_shift { name value } {
  set old 0.0
  if { [dict exists $::ct_shift $name] } {
    set old [dict get $::ct_shift $name]
  }
  dict set ::ct_shift $name [expr { $old + $value }]
}
proc ct_real_children { node } {
  set out {}
  if { ![dict exists $::ct_children $node] } {
    return $out
  }
  foreach child [dict get $::ct_children $node] {
    if { [ct_is_diode $child] } {
      continue
    }
    if { [string match ctree_d_* $child] } {
      lappend out {*}[ct_real_children $child]
    } else {
      lappend out $child
    }
  }
  return $out
}
proc ct_input_pin { name } {
  set input [ct_input [[ord::get_db_block] findInst $name]]
  get_pins $name/[[$input getMTerm] getName]
}
proc ct_driver_name { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set out [$net getFirstOutput]
  if { $out eq "NULL" } {
    return ""
  }
  [$out getInst] getName
}
# The top padding cell in front of NAME, or NAME itself.
proc ct_head { name } {
  set block [ord::get_db_block]
  while { 1 } {
    set driver [ct_driver_name [ct_input [$block findInst $name]]]
    if { ![string match ctree_d_* $driver] } {
      return $name
    }
    set name $driver
  }
}
proc ct_pin_slew { pin } {
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if { $value ne "" } {
      set slew [expr { max($slew, $value) }]
    }
  }
  return $slew
}
proc ct_trim_walk { node above } {
  dict set ::ct_above $node $above
  if { ![dict exists $::ct_children $node] || [string match *clock_mux* $node] } {
    return
  }
  if { [dict exists $::ct_pad_delay $node] } {
    set above [expr { $above + [dict get $::ct_pad_delay $node] }]
  }
  foreach child [dict get $::ct_children $node] {
    ct_trim_walk $child $above
  }
}
proc ct_shift_walk { node acc } {
  if { [dict exists $::ct_shift $node] } {
    set acc [expr { $acc + [dict get $::ct_shift $node] }]
  }
  if { ![dict exists $::ct_children $node] } {
    if { [dict exists $::ct_unpadded $node] } {
      dict set ::ct_predicted $node [expr { [dict get $::ct_unpadded $node] + $acc }]
    }
    return
  }
  if { [string match *clock_mux* $node] } {
    return
  }
  foreach child [dict get $::ct_children $node] {
    ct_shift_walk $child $acc
  }
}
proc ct_replace_child { parent old news } {
  if { $parent eq "" || ![dict exists $::ct_children $parent] } {
    return
  }
  set kept [lsearch -all -inline -not -exact [dict get $::ct_children $parent] $old]
  dict set ::ct_children $parent [concat $kept $news]
}
proc ct_unpadded_in { name } {
  expr { [get_property [ct_input_pin $name] arrival_max_rise] - [dict get $::ct_above $name] }
}
proc ct_trim { margin } {
  set block [ord::get_db_block]
  set root clk_root_buffer
  set trunk $::ct_last_trunk
  foreach {name value} {CT_TRIM_SLEW 0.38 CT_TRIM_TAP 0.45 CT_TRIM_TRUNK 0.5 CT_TRIM_PROMOTE 4} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      set ::env($name) $value
    }
  }

  # MEASURE (nothing has changed yet)
  set arrivals [ct_arrivals]
  set ::ct_pad_delay [dict create]
  set measured [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match ctree_d_* $name] || ![dict exists $::ct_children $name] } {
      continue
    }
    set child [lindex [dict get $::ct_children $name] 0]
    set delay [expr { [get_property [ct_input_pin $child] arrival_max_rise] \
      - [get_property [ct_input_pin $name] arrival_max_rise] }]
    dict set ::ct_pad_delay $name $delay
    dict lappend measured [[$inst getMaster] getName] $delay
  }
  set ::ct_above [dict create]
  ct_trim_walk $root 0.0
  set ::ct_unpadded [dict create]
  dict for {leaf arrival} $arrivals {
    if { [dict exists $::ct_above $leaf] && ![regexp {^u_reg_(front|reset)/} $leaf] } {
      dict set ::ct_unpadded $leaf [expr { $arrival - [dict get $::ct_above $leaf] }]
    }
  }
  set values [lsort -real [dict values $::ct_unpadded]]
  puts [format "clock tree trim: %d padding cells (%.1f ns in all) on %d pins; without them the pins run %.3f to %.3f ns" \
    [dict size $::ct_pad_delay] [tcl::mathop::+ 0.0 {*}[dict values $::ct_pad_delay]] [llength $values] \
    [lindex $values 0] [lindex $values end]]
  # Padding values for this session: each master's mean measured delay.
  set pads {}
  foreach {master nominal} $::ct_pads {
    if { [dict exists $measured $master] } {
      set list [dict get $measured $master]
      set value [expr { [tcl::mathop::+ {*}$list] / [llength $list] }]
    } else {
      set value $nominal
    }
    lappend pads [list $master $value]
    puts [format "clock tree trim: %s measured %.3f ns (nominal %.2f)" $master $value $nominal]
  }
  set ::ct_pads [concat {*}[lsort -real -decreasing -index 1 $pads]]
  set trunk_in [get_property [ct_input_pin $trunk] arrival_max_rise]
  set hub_nets [dict create]
  foreach name [concat [list $trunk] [ct_level_nodes q]] {
    dict set hub_nets $name [get_property [get_pins $name/X] arrival_max_rise]
  }
  # reg_front through the clock mux, test_mode held high.
  set mux_driver [$block findInst ctree_m_1]
  if { $mux_driver ne "NULL" } {
    set_case_analysis 1 [get_ports test_mode]
    set front {}
    dict for {cell arrival} [ct_arrivals] {
      if { [regexp {^u_reg_front/} $cell] } {
        lappend front $arrival
      }
    }
    unset_case_analysis [get_ports test_mode]
    set tap [ct_driver_name [ct_input $mux_driver]]
    if { [llength $front] == 0 || [lsearch -regexp $front {INF|inf}] >= 0 } {
      error "clock tree trim: reg_front has no arrival through the clock mux"
    }
    set front_offset [expr { [tcl::mathop::+ {*}$front] / [llength $front] \
      - [get_property [get_pins $tap/X] arrival_max_rise] }]
  }
  set ::ct_shift [dict create]
  # A node that loses the padding in front of it takes its parent net's
  # slew at its input, and a clkbuf_16 at ss is slower by about a quarter
  # of the added slew (an assumed figure): on the first trimmed tree's
  # extraction, branches with padding removed below their hub group came
  # 0.1 to 0.2 ns later than predicted.
  set penalties 0
  dict for {name above} $::ct_above {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [string match ctree_d_* $name] || [string match *clock_mux* $name]
         || ![dict exists $::ct_children $name] } {
      continue
    }
    if { ![string match ctree_d_* [ct_driver_name [ct_input $inst]]] } {
      continue
    }
    set added [expr { [ct_pin_slew [ct_input_pin [ct_head $name]]] - [ct_pin_slew [ct_input_pin $name]] }]
    if { $added > 0 } {
      ct_add_shift $name [expr { 0.25 * $added }]
      incr penalties
    }
  }
  puts "clock tree trim: $penalties nodes lose the padding in front of them"

  # SOUTH TAPS
  set items {}
  set origin [dict create]
  foreach h [ct_level_nodes h] {
    set children [ct_real_children $h]
    if { ![llength $children] } {
      continue
    }
    set south 1
    # The clock mux's driver moves on its own below.
    set children [lsearch -all -inline -not -glob $children ctree_m_*]
    foreach child $children {
      if { ![dict exists $::ct_children $child] } {
        set south 0
        break
      }
      lassign [ct_point [ct_input [$block findInst $child]]] x y
      if { [ct_region $y] ne "south" } {
        set south 0
      }
    }
    if { !$south } {
      continue
    }
    foreach child $children {
      set input [ct_input [$block findInst $child]]
      lassign [ct_point $input] x y
      lappend items [list $x $y $input $child]
      dict set origin $child [ct_unpadded_in $child]
    }
  }
  set taps 0
  # The taps hang on a south trunk repeater of their own beside P1, on the
  # root's net: hung on P1's net itself (the first trimmed tree), they
  # slowed P1 and P2, and every pin behind the hub came 0.27 ns later.
  set trunk_parent [$block findInst ctree_p_1]
  set root_net [[ct_input $trunk_parent] getNet]
  set tap_in [expr { [get_property [ct_input_pin [$trunk_parent getName]] arrival_max_rise] \
    + $::env(CT_TRIM_TRUNK) + $::env(CT_TRIM_TAP) }]
  if { [llength $items] } {
    lassign [ct_point [ct_input $trunk_parent]] px py
    set south_trunk [ct_new_buffer s [expr { $px + [ct_dbu 10] }] $py]
    ct_connect [ct_input $south_trunk] $root_net
    dict lappend ::ct_children [[[$root_net getFirstOutput] getInst] getName] [$south_trunk getName]
    set south_net [[$south_trunk findITerm X] getNet]
    dict set ::ct_children [$south_trunk getName] {}
    foreach group [ct_bisect $items 10 400] {
      lassign [ct_centroid $group] cx cy
      set inst [ct_new_buffer h $cx $cy]
      ct_connect [ct_input $inst] $south_net
      dict lappend ::ct_children [$south_trunk getName] [$inst getName]
      set net [[$inst findITerm X] getNet]
      set names {}
      foreach item $group {
        lassign $item - - input child
        ct_replace_child [ct_driver_name $input] $child {}
        ct_connect $input $net
        lappend names $child
        ct_add_shift $child [expr { $tap_in - [dict get $origin $child] }]
      }
      dict set ::ct_children [$inst getName] $names
      incr taps
    }
  }
  puts "clock tree trim: [llength $items] south branch nodes on $taps taps behind a south trunk repeater beside [$trunk_parent getName]"

  # T BUFFERS THAT ONLY DRIVE GATES
  set handed 0
  foreach t [ct_level_nodes t] {
    if { ![dict exists $::ct_children $t] } {
      continue
    }
    set inst [$block findInst $t]
    lassign [ct_point [ct_input $inst]] x y
    if { [ct_region $y] eq "south" } {
      continue
    }
    set children [ct_real_children $t]
    if { [llength $children] < 1 || [llength $children] > 3 } {
      continue
    }
    set gates 1
    foreach child $children {
      if { ![string match *sdlclkp* [[[$block findInst $child] getMaster] getName]] } {
        set gates 0
      }
    }
    set head [ct_head $t]
    set slew [ct_pin_slew [ct_input_pin $head]]
    if { !$gates || $slew > $::env(CT_TRIM_SLEW) } {
      continue
    }
    set t_in [ct_unpadded_in $t]
    set net [[ct_input [$block findInst $head]] getNet]
    set parent [ct_driver_name [ct_input [$block findInst $head]]]
    foreach child $children {
      set input [ct_input [$block findInst $child]]
      ct_add_shift $child [expr { $t_in - [ct_unpadded_in $child] + 0.10 }]
      ct_replace_child [ct_driver_name $input] $child {}
      ct_connect $input $net
      dict lappend ::ct_children $parent $child
      incr handed
    }
  }
  puts "clock tree trim: $handed clock gates take their T buffer's input net"

  # T BUFFERS OF GATES SIDE BY SIDE
  # Gates-only T buffers within 100 um of each other (five branches ran
  # from the hub to the register file's gates on round-5, each over
  # 1,000 um) merge into the one whose input slew is least, and that
  # branch's driver hangs on the last trunk repeater's net, skipping its hub
  # group, where that net reaches the hub.
  set candidates {}
  foreach t [ct_level_nodes t] {
    if { ![dict exists $::ct_children $t] } {
      continue
    }
    set inst [$block findInst $t]
    lassign [ct_point [ct_input $inst]] x y
    set children [ct_real_children $t]
    if { [ct_region $y] eq "south" || ![llength $children] } {
      continue
    }
    set gates 1
    foreach child $children {
      if { ![string match *sdlclkp* [[[$block findInst $child] getMaster] getName]] } {
        set gates 0
      }
    }
    if { $gates } {
      lappend candidates [list $t $x $y [ct_pin_slew [ct_input_pin [ct_head $t]]]]
    }
  }
  set groups {}
  foreach candidate $candidates {
    lassign $candidate t x y slew
    set placed 0
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      lassign [lindex [lindex $groups $i] 0] - gx gy
      if { abs($x - $gx) + abs($y - $gy) <= [ct_dbu 100] } {
        lset groups $i [concat [lindex $groups $i] [list $candidate]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $candidate]
    }
  }
  set merged 0
  set trunk_out [dict get $hub_nets $trunk]
  foreach group $groups {
    if { [llength $group] < 2 } {
      continue
    }
    set keep [lindex [lsort -real -index 3 $group] 0 0]
    set keep_out [expr { [ct_unpadded_in $keep] + [get_property [get_pins $keep/X] arrival_max_rise] \
      - [get_property [ct_input_pin $keep] arrival_max_rise] + 0.05 }]
    set net [[[$block findInst $keep] findITerm X] getNet]
    foreach member $group {
      set t [lindex $member 0]
      if { $t eq $keep } {
        continue
      }
      foreach child [ct_real_children $t] {
        set input [ct_input [$block findInst $child]]
        ct_add_shift $child [expr { $keep_out - [ct_unpadded_in $child] }]
        ct_replace_child [ct_driver_name $input] $child {}
        ct_connect $input $net
        dict lappend ::ct_children $keep $child
        incr merged
      }
    }
    # The branch driver above the kept T buffer, if it drives nothing else.
    set head [ct_head $keep]
    set h [ct_driver_name [ct_input [$block findInst $head]]]
    set trunk_net [[[$block findInst $trunk] findITerm X] getNet]
    if { [regexp {^ctree_h_[0-9]+$} $h] && [ct_real_children $h] eq [list $keep]
         && [ct_net_reaches $trunk_net [$block findInst [ct_head $h]] 200] } {
      set h_head [ct_head $h]
      set input [ct_input [$block findInst $h_head]]
      set old [ct_unpadded_in $h]
      ct_replace_child [ct_driver_name $input] $h_head {}
      ct_connect $input [[[$block findInst $trunk] findITerm X] getNet]
      dict lappend ::ct_children $trunk $h_head
      ct_add_shift $h [expr { $trunk_out + 0.02 + 0.10 - $old }]
      puts [format "clock tree trim: %s (%d T buffers merged into %s) hangs on %s's net" $h [llength $group] $keep $trunk]
    }
  }
  puts "clock tree trim: $merged clock gates moved to a merged T buffer"

  # SINGLE CHILDREN
  set collapsed 0
  set again 1
  while { $again } {
    set again 0
    foreach node [concat [ct_level_nodes t] [ct_level_nodes r]] {
      if { ![dict exists $::ct_children $node] } {
        continue
      }
      set children [ct_real_children $node]
      if { [llength $children] != 1 || ![regexp {^ctree_(r|c)_[0-9]+$} [lindex $children 0]] } {
        continue
      }
      set child [lindex $children 0]
      set a [$block findInst $node]
      set b [$block findInst $child]
      lassign [ct_point [ct_input $a]] ax ay
      lassign [ct_point [ct_input $b]] bx by
      if { abs($ax - $bx) + abs($ay - $by) > [ct_dbu 100] } {
        continue
      }
      set stage [expr { [get_property [get_pins $child/X] arrival_max_rise] \
        - [get_property [ct_input_pin $child] arrival_max_rise] }]
      set net [[$a findITerm X] getNet]
      set moved [dict get $::ct_children $child]
      set shifted [ct_real_children $child]
      foreach iterm [[[$b findITerm X] getNet] getITerms] {
        if { ![$iterm isOutputSignal] } {
          ct_connect $iterm $net
        }
      }
      foreach grandchild $shifted {
        set old 0.0
        if { [dict exists $::ct_shift $grandchild] } {
          set old [dict get $::ct_shift $grandchild]
        }
        dict set ::ct_shift $grandchild [expr { $old - $stage }]
      }
      dict set ::ct_children $node [concat [dict get $::ct_children $node] $moved]
      incr collapsed
      # The child goes before the next node is looked at: while it stood,
      # a later node in the same pass read it as its own single child.
      ct_drop_diodes
      ct_remove_dead
      set again 1
      break
    }
  }
  puts "clock tree trim: $collapsed single child buffers taken over by their parents"

  # PADDING REMOVED
  set diodes [ct_drop_diodes]
  set dead [ct_remove_dead]
  set removed 0
  foreach name [dict keys $::ct_pad_delay] {
    set pad [$block findInst $name]
    if { $pad eq "NULL" || ![dict exists $::ct_above $name] } {
      continue
    }
    set input [ct_input $pad]
    set above [$input getNet]
    set parent [ct_driver_name $input]
    set below [[$pad findITerm X] getNet]
    foreach iterm [$below getITerms] {
      if { ![$iterm isOutputSignal] } {
        ct_connect $iterm $above
      }
    }
    set children [dict get $::ct_children $name]
    ct_replace_child $parent $name $children
    dict unset ::ct_children $name
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $below
    incr removed
  }
  puts "clock tree trim: $removed padding cells removed, $dead buffers left without loads removed, $diodes antenna diodes with them"

  # PREDICTION AND PADDING
  set ::ct_predicted [dict create]
  ct_shift_walk $root 0.0
  set values [lsort -real [dict values $::ct_predicted]]
  # LATE BRANCHES: up to CT_TRIM_PROMOTE branch drivers whose latest pin
  # lies within 0.08 ns of the latest of all leave their hub group for the
  # last trunk repeater's net, as ct_pad's late nodes move up; their input
  # then takes that net's slew (about 0.4 ns at ss against 0.16), counted
  # as 0.08 ns. None moves where that net does not reach the hub.
  set latest_all [lindex $values end]
  set late {}
  foreach h [ct_level_nodes h] {
    if { ![dict exists $::ct_children $h] } {
      continue
    }
    set driver [ct_driver_name [ct_input [$block findInst $h]]]
    if { ![regexp {^ctree_q_[0-9]+$} $driver] || ![dict exists $hub_nets $driver] } {
      continue
    }
    set latest ""
    foreach leaf [ct_leaf_cells $h] {
      if { [dict exists $::ct_predicted $leaf] } {
        set value [dict get $::ct_predicted $leaf]
        if { $latest eq "" || $value > $latest } {
          set latest $value
        }
      }
    }
    if { $latest ne "" && $latest > $latest_all - 0.08 } {
      lappend late [list $h $latest $driver]
    }
  }
  set trunk_x [[[$block findInst $trunk] findITerm X] getNet]
  set late [lmap item $late {
    if { ![ct_net_reaches $trunk_x [$block findInst [ct_head [lindex $item 0]]] 200] } continue
    set item
  }]
  foreach item [lrange [lsort -real -decreasing -index 1 $late] 0 [expr { $::env(CT_TRIM_PROMOTE) - 1 }]] {
    lassign $item h latest driver
    ct_replace_child $driver $h {}
    ct_connect [ct_input [$block findInst $h]] $trunk_x
    dict lappend ::ct_children $trunk $h
    ct_add_shift $h [expr { [dict get $hub_nets $trunk] + 0.02 + 0.08 - [dict get $hub_nets $driver] }]
    puts [format "clock tree trim: %s (latest pin %.3f ns) leaves %s for %s's net" $h $latest $driver $trunk]
  }
  # LATE GATES: a clock gate on a T buffer's net whose latest pin lies past
  # the latest pin behind no gate takes the T buffer's input net, where the
  # gate stands within 100 um of the T buffer and that input's slew is at
  # most CT_TRIM_SLEW; counted as the T buffer's input arrival plus
  # 0.10 ns, as for the gates handed their T buffer's net above. On the
  # first tree with the hub groups at the gap's mouth, 237 register-file
  # pins behind gates lay up to 0.24 ns past the latest ungated pin, each
  # gate a slow stage of its own (an sdlclkp_4 into up to three buffers).
  set ::ct_predicted [dict create]
  ct_shift_walk $root 0.0
  set gated [dict create]
  foreach inst [$block getInsts] {
    if { [string match *sdlclkp* [[$inst getMaster] getName]] && [dict exists $::ct_children [$inst getName]] } {
      foreach leaf [ct_leaf_cells [$inst getName]] {
        dict set gated $leaf [$inst getName]
      }
    }
  }
  set ungated_latest ""
  dict for {leaf value} $::ct_predicted {
    if { ![dict exists $gated $leaf] && ($ungated_latest eq "" || $value > $ungated_latest) } {
      set ungated_latest $value
    }
  }
  set gate_latest [dict create]
  dict for {leaf gate} $gated {
    if { [dict exists $::ct_predicted $leaf] } {
      set value [dict get $::ct_predicted $leaf]
      if { ![dict exists $gate_latest $gate] || $value > [dict get $gate_latest $gate] } {
        dict set gate_latest $gate $value
      }
    }
  }
  set lifted 0
  if { $ungated_latest ne "" } {
    dict for {gate latest} $gate_latest {
      if { $latest <= $ungated_latest } {
        continue
      }
      set inst [$block findInst $gate]
      set t [ct_driver_name [ct_input $inst]]
      if { ![regexp {^ctree_t_[0-9]+$} $t] } {
        continue
      }
      set t_inst [$block findInst $t]
      set t_net [[ct_input $t_inst] getNet]
      set parent [ct_driver_name [ct_input $t_inst]]
      if { [ct_pin_slew [ct_input_pin $t]] > $::env(CT_TRIM_SLEW) || ![ct_net_reaches $t_net $inst 100] } {
        continue
      }
      set t_shift [expr { [dict exists $::ct_shift $t] ? [dict get $::ct_shift $t] : 0.0 }]
      ct_add_shift $gate [expr { [ct_unpadded_in $t] + $t_shift - [ct_unpadded_in $gate] + 0.10 }]
      ct_replace_child $t $gate {}
      ct_connect [ct_input $inst] $t_net
      dict lappend ::ct_children $parent $gate
      incr lifted
    }
  }
  puts [format "clock tree trim: %d clock gates take their T buffer's input net, past the latest ungated pin (%s ns)" \
    $lifted $ungated_latest]
  set dead [ct_remove_dead]
  set ::ct_predicted [dict create]
  ct_shift_walk $root 0.0
  set values [lsort -real [dict values $::ct_predicted]]
  set target [expr { [lindex $values end] - $margin }]
  puts [format "clock tree trim: predicted without padding %.3f to %.3f ns over %d pins, target %.3f ns" \
    [lindex $values 0] [lindex $values end] [llength $values] $target]
  set total 0
  foreach level {h t r gate c g c g} {
    set padded 0
    foreach node [ct_level_nodes $level] {
      if { ![dict exists $::ct_children $node] } {
        continue
      }
      set leaves [ct_leaf_cells $node]
      set latest ""
      foreach leaf $leaves {
        if { [dict exists $::ct_predicted $leaf] } {
          set value [dict get $::ct_predicted $leaf]
          if { $latest eq "" || $value > $latest } {
            set latest $value
          }
        }
      }
      if { $latest ne "" && $latest < $target - 0.05 } {
        set ::ct_pad_added 0.0
        set added [ct_pad_node $node [expr { $target - $latest }]]
        if { $added } {
          incr padded
          incr total $added
          foreach leaf $leaves {
            if { [dict exists $::ct_predicted $leaf] } {
              dict set ::ct_predicted $leaf [expr { [dict get $::ct_predicted $leaf] + $::ct_pad_added }]
            }
          }
        }
      }
    }
    set values [lsort -real [dict values $::ct_predicted]]
    puts [format "clock tree trim: level %s, %d nodes padded, predicted %.3f to %.3f ns" \
      $level $padded [lindex $values 0] [lindex $values end]]
  }
  set core [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]

  # THE CLOCK MUX'S DRIVER
  if { $mux_driver ne "NULL" } {
    set best ""
    dict for {name arrival} $hub_nets {
      if { [$block findInst $name] eq "NULL"
           || ![ct_net_reaches [[[$block findInst $name] findITerm X] getNet] $mux_driver 200] } {
        continue
      }
      set miss [expr { abs($front_offset + $arrival - ($core - 0.1)) }]
      if { $best eq "" || $miss < [lindex $best 1] } {
        set best [list $name $miss $arrival]
      }
    }
    lassign $best name miss arrival
    ct_connect [ct_input $mux_driver] [[[$block findInst $name] findITerm X] getNet]
    puts [format "clock tree trim: mux driver on %s's net (was %s), reg_front predicted at %.3f ns against the core's %.3f" \
      $name $tap [expr { $front_offset + $arrival }] $core]
    ct_drop_diodes
    set dead [ct_remove_dead]
    puts "clock tree trim: $dead buffers left without loads by the mux driver's move removed"
  }
  set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $::ct_predicted] 0 19]
  foreach {leaf value} $latest {
    puts [format "clock tree trim: latest predicted %.3f ns %s" $value $leaf]
  }
  return $total
}

# UNPADDING ON AN EXTRACTION (CT_UNPAD)
# A trimmed tree is padded on prediction, and a subtree predicted too early
# gets too much padding: on the second trimmed tree's extraction the latest
# pins (4.07 ns at ss) all sat behind one padding cell in front of a south
# tap, 0.18 ns past the latest pin behind the hub. Up to LIMIT times, the
# slowest padding cell on the latest pin's path becomes the next faster
# padding master (down to a clkbuf_2). A swap keeps every net as it is, so
# the session's extraction stays valid and each swap is timed again at
# once. ct_pad then pads the rest to the new latest pin.
proc ct_leaf_clock_iterm { leaf } {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  if { $inst ne "NULL" } {
    return [$inst findITerm CLK]
  }
  [$block findInst [file dirname $leaf]] findITerm [file tail $leaf]
}
proc ct_unpad { limit } {
  set block [ord::get_db_block]
  set order {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
             sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2}
  set swaps 0
  set first ""
  for { set i 0 } { $i <= $limit } { incr i } {
    set latest ""
    dict for {leaf arrival} [ct_arrivals] {
      if { [regexp {^u_reg_(front|reset)/} $leaf] } {
        continue
      }
      if { $latest eq "" || $arrival > [lindex $latest 1] } {
        set latest [list $leaf $arrival]
      }
    }
    lassign $latest leaf arrival
    if { $first eq "" } {
      set first $arrival
    }
    if { $i == $limit } {
      break
    }
    set iterm [ct_leaf_clock_iterm $leaf]
    set best ""
    while { 1 } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      if { [string match ctree_d_* [$driver getName]] } {
        set index [lsearch -exact $order [[$driver getMaster] getName]]
        if { $index >= 0 && $index < [llength $order] - 1 && ($best eq "" || $index < [lindex $best 1]) } {
          set best [list $driver $index]
        }
      }
      if { [$driver getName] eq "clk_root_buffer" } {
        break
      }
      set iterm [ct_input $driver]
    }
    if { $best eq "" } {
      puts [format "clock tree: latest pin %s at %.3f ns has no padding cell left to speed up" $leaf $arrival]
      break
    }
    lassign $best pad index
    set master [lindex $order [expr { $index + 1 }]]
    $pad swapMaster [[ord::get_db] findMaster $master]
    dict set ::eco_unlocked [$pad getName] 1
    incr swaps
  }
  puts [format "clock tree: %d padding cells on the latest paths made faster, latest pin %.3f ns, was %.3f ns" \
    $swaps $arrival $first]
  return $swaps
}

# Where the latest path's padding cells are all clkbuf_2 already
# (CT_UNPAD_TARGET): on fixup7's layout sign-off's extraction put 8 pins
# past 4 ns at ss, each behind one or two clkbuf_2 padding cells. Each
# padding cell's delay is read from the session's extraction (arrival at
# the cell it drives less arrival at its own input); then, until the latest
# pin lies at or below TARGET ns or LIMIT cells have gone, a padding cell on
# the latest pin's path is removed (the lowest that gains enough, else the
# lowest; by the largest gain, a trial took a south tap's padding and put
# 686 pins 0.8 ns early) and the pins below it
# are moved earlier by its delay, less a quarter of the slew that its load
# then takes from the net above (as in ct_trim). Nothing is timed again,
# since a removed cell leaves the net above without its extracted wire in
# the session.
proc ct_unpad_remove { target limit } {
  set block [ord::get_db_block]
  set arrivals [dict create]
  dict for {leaf arrival} [ct_arrivals] {
    if { ![regexp {^u_reg_(front|reset)/} $leaf] } {
      dict set arrivals $leaf $arrival
    }
  }
  set gains [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match ctree_d_* $name] || ![dict exists $::ct_children $name] } {
      continue
    }
    set child [lindex [dict get $::ct_children $name] 0]
    set delay [expr { [get_property [ct_input_pin $child] arrival_max_rise] \
      - [get_property [ct_input_pin $name] arrival_max_rise] }]
    set added [expr { [ct_pin_slew [ct_input_pin $name]] - [ct_pin_slew [ct_input_pin $child]] }]
    dict set gains $name [expr { $delay - 0.25 * max(0.0, $added) }]
  }
  set first [lindex [lsort -real [dict values $arrivals]] end]
  set removed 0
  while { $removed < $limit } {
    set latest ""
    dict for {leaf arrival} $arrivals {
      if { $latest eq "" || $arrival > [lindex $latest 1] } {
        set latest [list $leaf $arrival]
      }
    }
    lassign $latest leaf arrival
    if { $arrival <= $target } {
      break
    }
    # The padding cells on the path, lowest first. The lowest one that
    # gains enough goes, else the lowest one, so that as few pins as
    # possible move; none whose removal would take a pin below it more
    # than 0.45 ns under TARGET.
    set iterm [ct_leaf_clock_iterm $leaf]
    set candidates {}
    while { 1 } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      set name [$driver getName]
      if { [dict exists $gains $name] } {
        set gain [dict get $gains $name]
        set low ""
        foreach below [ct_leaf_cells $name] {
          if { [dict exists $arrivals $below] } {
            set value [expr { [dict get $arrivals $below] - $gain }]
            if { $low eq "" || $value < $low } {
              set low $value
            }
          }
        }
        if { $low ne "" && $low >= $target - 0.45 } {
          lappend candidates [list $name $gain]
        }
      }
      if { $name eq "clk_root_buffer" } {
        break
      }
      set iterm [ct_input $driver]
    }
    set best ""
    foreach candidate $candidates {
      if { [lindex $candidate 1] >= $arrival - $target } {
        set best $candidate
        break
      }
    }
    if { $best eq "" && [llength $candidates] } {
      set best [lindex $candidates 0]
    }
    if { $best eq "" } {
      puts [format "clock tree: latest pin %s at %.3f ns has no padding cell above it" $leaf $arrival]
      break
    }
    lassign $best name gain
    set pad [$block findInst $name]
    set input [ct_input $pad]
    set above [$input getNet]
    set parent [ct_driver_name $input]
    set below [[$pad findITerm X] getNet]
    foreach iterm [$below getITerms] {
      if { ![$iterm isOutputSignal] } {
        ct_connect $iterm $above
      }
    }
    set children [dict get $::ct_children $name]
    foreach leaf [ct_leaf_cells $name] {
      if { [dict exists $arrivals $leaf] } {
        dict set arrivals $leaf [expr { [dict get $arrivals $leaf] - $gain }]
      }
    }
    ct_replace_child $parent $name $children
    dict unset ::ct_children $name
    dict unset gains $name
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $below
    incr removed
  }
  set values [lsort -real [dict values $arrivals]]
  puts [format "clock tree: %d padding cells removed from the latest paths; latest pin %.3f ns predicted, was %.3f; earliest %.3f" \
    $removed [lindex $values end] $first [lindex $values 0]]
  return $removed
}
