# BRANCH LAYOUT
# Sourced by the tree stage (flow/staged/cts.tcl) after ct_rebuild, which
# gives every branch one driver at the hub and one repeater halfway to its
# T buffer, and stands each T buffer at its loads' centroid. For each branch
# to the north strip or along the corridor this step
#
# - moves the T buffer to its branch's entry: the point of its loads'
#   x-span nearest the hub's x, at the loads' mean y. A branch along a
#   strip then stops where its first load stands instead of running on to
#   the centroid and back. In run staged-9 the branch to the north strip's
#   east end ran 830 um past its first R buffer to the T buffer and back,
#   and the registers below that R buffer were the latest clk pins;
# - spaces its repeaters evenly along its path, so that no segment is
#   longer than CT_BRANCH_SPAN um (800) and there is at least one repeater:
#   on up the middle gap to 25 um past its far mouth, then along x, then
#   along y (north), or along y, then along x (corridor). A point inside a
#   gap's soft band moves to the band's nearer end (ct_snap). In run
#   staged-9 the branch to the north strip's west end, 1,900 um, had one
#   repeater, and its 940 um net into the T buffer was the slowest branch
#   segment. Three segments took the branches' latest pins 0.11 ns later on
#   the placement estimate, which counts met3 wire alone; two of 700 to
#   800 um each, with the T buffer at the entry, are what the north-east
#   branch gets.
#
# South-region branches are left as built: the trim re-hangs them on taps
# beside the trunk repeater.

if { ![info exists ::env(CT_BRANCH_SPAN)] || $::env(CT_BRANCH_SPAN) eq "" } {
  set ::env(CT_BRANCH_SPAN) 800
}

# The point DIST (dbu) along the path through POINTS ({x y} corners).
proc ct_path_point { points dist } {
  set left $dist
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0
    lassign [lindex $points $i] x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $left <= $leg && $leg > 0 } {
      return [list [expr { $x0 + ($x1 - $x0) * $left / $leg }] [expr { $y0 + ($y1 - $y0) * $left / $leg }]]
    }
    set left [expr { $left - $leg }]
  }
  lindex $points end
}

proc ct_path_length { points } {
  set length 0
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}

proc ct_place_at { inst x y } {
  lassign [ct_snap $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

proc ct_branch_layout { hub } {
  set block [ord::get_db_block]
  lassign $hub hx hy
  set hx [ct_dbu $hx]
  set hy [ct_dbu $hy]
  lassign $::ct_rows s0 s1 n0 n1
  set span [ct_dbu $::env(CT_BRANCH_SPAN)]
  set moved 0
  set added 0
  set counts [dict create]
  foreach h $::ct_branches {
    set h_inst [$block findInst $h]
    set b [lindex [dict get $::ct_children $h] 0]
    set t [lindex [dict get $::ct_children $b] 0]
    if { ![string match ctree_b_* $b] || ![string match ctree_t_* $t] } {
      error "clock tree: branch $h does not run through a repeater to a T buffer ($b, $t)"
    }
    set b_inst [$block findInst $b]
    set t_inst [$block findInst $t]
    lassign [ct_point [ct_input $t_inst]] tx ty
    set region [ct_region $ty]
    if { $region eq "south" } {
      continue
    }
    # The T buffer at its branch's entry.
    set xs {}
    set ys {}
    foreach iterm [[[$t_inst findITerm X] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [ct_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ex [expr { min(max($hx, [lindex $xs 0]), [lindex $xs end]) }]
    set ey [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    ct_place_at $t_inst $ex $ey
    lassign [ct_point [ct_input $t_inst]] tx ty
    incr moved
    # The path and its repeaters.
    if { $region eq "north" } {
      set my [expr { $n1 + [ct_dbu 25] }]
      set points [list [list $hx $hy] [list $hx $my] [list $tx $my] [list $tx $ty]]
    } else {
      set points [list [list $hx $hy] [list $hx $ty] [list $tx $ty]]
    }
    set length [ct_path_length $points]
    set segments [expr { max(2, int(ceil(double($length) / $span))) }]
    dict incr counts $segments
    set repeaters [list $b_inst]
    for { set i 2 } { $i < $segments } { incr i } {
      set inst [ct_new_buffer b $hx $hy]
      lappend repeaters $inst
      incr added
    }
    # h -> repeaters in order -> T.
    set driver $h_inst
    set index 0
    foreach inst $repeaters {
      incr index
      lassign [ct_path_point $points [expr { $length * $index / $segments }]] x y
      ct_place_at $inst $x $y
      ct_connect [ct_input $inst] [[$driver findITerm X] getNet]
      dict set ::ct_children [$driver getName] [list [$inst getName]]
      set driver $inst
    }
    ct_connect [ct_input $t_inst] [[$driver findITerm X] getNet]
    dict set ::ct_children [$driver getName] [list $t]
  }
  set summary [lmap {n c} [dict get $counts] { format "%d branches of %d segments" $c $n }]
  puts "clock tree: $moved T buffers at their branch's entry, $added repeaters added ([join $summary {, }])"
}
