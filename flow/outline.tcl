# SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set sram_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    set sram_master $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]

# MEASURED OUTLINE
# Utilization counts cells and macros against the core less the keep-out,
# which takes a tenth of the core.
set keepout_share 0.1
set core_area [expr {($cell_area + $macro_area) / ($::env(UTILIZATION) * (1.0 - $keepout_share))}]

# A macro row is the west strip, four macros, the gaps and room for the
# read-address pins on the east face of the last macro.
set row_width [expr {60 + 4 * $sram_width + 30 + 90 + 30 + 30}]
set width [expr {sqrt($core_area * 4.0 / 3.0)}]
if { $width < $row_width } {
  set width $row_width
}
set height [expr {$core_area / $width}]
if { $width / $height > 1.4 } {
  set height [expr {$width / 1.4}]
}

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "measured core %.1f x %.1f um (least width %.1f)" $width $height $row_width]

# CORE AND DIE
if { $::env(CORE_WIDTH) ne "" } {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set utilization [expr {($cell_area + $macro_area) / ($width * $height * (1.0 - $keepout_share))}]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $width $height [lindex $::env(DIE_AREA) 2] [lindex $::env(DIE_AREA) 3] [expr {100 * $utilization}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/outline.rpt]
