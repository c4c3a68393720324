# KEEP-OUT ROWS
# tapcell cuts rows round macros only, so rows under the keep-out (the hard
# placement blockage) are trimmed here first. They would carry met1 rails
# and taps that no strap can reach.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
         || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set x_min [$row_box xMin]
    set x_max [$row_box xMax]
    odb::dbRow_destroy $row
    set left [expr {([$box xMin] - $x_min) / $site_width}]
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_west $site $x_min $y $orient HORIZONTAL $left $site_width
    }
    set start [expr {$x_min + int(ceil(double([$box xMax] - $x_min) / $site_width)) * $site_width}]
    set right [expr {($x_max - $start) / $site_width}]
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $site_width
    }
  }
}

# TAPS
# Rows are cut round the macros with a 2 um halo, then tapped every 14 um.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2
