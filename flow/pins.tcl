# Pins are spread evenly over a span of one edge, each on a track of its
# layer: met3 on the west and east edges, met2 on the north edge.
proc place_side { patterns side low high } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer [expr {$side eq "north" ? "met2" : "met3"}]]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary $names]

  set grid [$block findTrackGrid $layer]
  if { $side eq "north" } {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {max(1.0, [$layer getArea] / $width)}]
  set step [expr {($high - $low) / [llength $names]}]

  set index 0
  foreach name $names {
    set offset [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $step}]]
    set offset [ord::dbu_to_microns [expr {$origin + round(double($offset - $origin) / $pitch) * $pitch}]]
    switch $side {
      west {
        set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $offset]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $offset]
        set size [list $length $width]
      }
      north {
        set location [list $offset [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}

# SPANS
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set south_top [ord::dbu_to_microns [$box yMax]]
    set south_bottom [ord::dbu_to_microns [$box yMin]]
  } else {
    set north_bottom [ord::dbu_to_microns [$box yMin]]
  }
}
set corridor_middle [expr {($south_top + $north_bottom) / 2}]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set north_middle [expr {$core_x0 + [ord::dbu_to_microns [$core dx]] / 2}]

# Clock and reset enter in the write channel just above the keep-out, the
# ADC port at corridor height, the stream in the south region, and the
# register and test ports along the middle of the north edge.
set keepout_top $core_y0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set keepout_top [ord::dbu_to_microns [[$blockage getBBox] yMax]]
  }
}
place_side {clk rst_n} west [expr {$keepout_top + 5}] [expr {min($keepout_top + 35, $south_bottom - 5)}]
place_side {adc_data* adc_valid frame_strobe} west \
  [expr {$corridor_middle - 80}] [expr {$corridor_middle + 80}]
place_side {tx_*} east [expr {$core_y0 + 150}] [expr {$south_bottom - 150}]
place_side {reg_* test_mode scan_en scan_in* scan_out*} north \
  [expr {$north_middle - 300}] [expr {$north_middle + 300}]
