# CLOCK TREE ROUND
# Replaces the clk tree of a routed database (ECO_START, a stem in the
# results folder) with the designed tree of flow/clock_tree.tcl, on the
# parasitics that flow/eco_extract.tcl extracted from it; the new clock nets
# are estimated from their pins. Unchanged cells stay locked; the clock
# gates move to their registers' centroid. Only the nets whose pins changed
# or moved are routed again, globally here and in detail by
# flow/eco_route.tcl.
#   CT_HUB    the hub's point in um, default the corridor's crossing with
#             the middle gap;
#   CT_TRUNK  the trunk repeaters' points, default along the write channel;
#   CT_EQUALIZE 0 leaves the tree unpadded (ct_pad);
#   CT_REBALANCE 1 builds nothing: the tree of ECO_START, already routed,
#             is padded again on its extraction;
#   CT_TRIM   1 (with CT_REBALANCE) trims it instead (ct_trim), padding on
#             predicted arrivals to the latest less CT_TRIM_MARGIN ns;
#   CT_UNPAD  N (with CT_REBALANCE) first makes up to N padding cells on the
#             latest paths faster (ct_unpad);
#   CT_UNPAD_TARGET ns (with CT_REBALANCE) removes padding cells from the
#             latest paths until the latest pin is predicted at or below it
#             (ct_unpad_remove); with CT_EQUALIZE=0 nothing is padded.
set ::eco $::env(ECO_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_corners.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]
remove_fillers

eco_open
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}

set hub {1511 1400}
if { [info exists ::env(CT_HUB)] && $::env(CT_HUB) ne "" } {
  set hub $::env(CT_HUB)
}
set trunk {{700 755} {1420 755}}
if { [info exists ::env(CT_TRUNK)] && $::env(CT_TRUNK) ne "" } {
  set trunk $::env(CT_TRUNK)
}

# Every net's wires estimated from its pins, from here on. Nets made by odb
# calls get no parasitics of their own in a session that read an
# extraction: the first routed tree (round-5's first tree round) came out
# 1.7 ns later on average than the session had timed it, with a skew of
# 2.0 ns, since buffers had been stepped down onto long wires that the
# session did not see. Reading the extraction again over the estimate
# dropped the estimate too. On that routed tree the placement estimate put
# the mean insertion at ss 0.21 ns above the extraction's (4.33 against
# 4.12 ns).
proc ct_estimate {} {
  eco_step "estimate"
  estimate_parasitics -placement
}

set rebalance [expr { [info exists ::env(CT_REBALANCE)] && $::env(CT_REBALANCE) == 1 }]
# CT_TRIM 1 (with CT_REBALANCE) trims the routed tree instead of padding it
# (ct_trim): no node is timed again in the session, so neither the padding
# by timing nor the setup relief runs.
set trim [expr { $rebalance && [info exists ::env(CT_TRIM)] && $::env(CT_TRIM) == 1 }]
if { $trim } {
  set ::env(CT_EQUALIZE) 0
  if { ![info exists ::env(CT_TRIM_MARGIN)] || $::env(CT_TRIM_MARGIN) eq "" } {
    set ::env(CT_TRIM_MARGIN) 0.15
  }
}
if { $rebalance } {
  # A tree already built and routed, balanced again on its extraction.
  set ::ct_estimate_wires 0
  set removed_tree 0
  ct_from_db clk_root_buffer
  ct_report extracted
  ct_report_detail $::env(REPORTS_DIR)/eco_${::eco}_tree_extracted.rpt
  # 0.22 ns at ss matches about 0.14 ns at tt on the first balanced tree's
  # extraction, under the 150 ps clock-pin limit there.
  foreach {name value} {CT_SPLIT_SLEW 0.22 CT_GATE_SLEW 0.45} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      set ::env($name) $value
    }
  }
  puts "clock tree: [ct_split_slow $::env(CT_SPLIT_SLEW)] C buffers split for slew"
  puts "clock tree: [ct_buffer_gates $::env(CT_GATE_SLEW)] clock gates given a buffer for slew,\
    $::ct_pads_bypassed padding cells below them removed"
  if { [info exists ::env(CT_UNPAD)] && $::env(CT_UNPAD) > 0 } {
    eco_step "unpad"
    ct_unpad $::env(CT_UNPAD)
  }
  if { [info exists ::env(CT_UNPAD_TARGET)] && $::env(CT_UNPAD_TARGET) ne "" } {
    eco_step "unpad by removal"
    ct_unpad_remove $::env(CT_UNPAD_TARGET) 40
  }
  if { $trim } {
    eco_step "trim"
    set trimmed [ct_trim $::env(CT_TRIM_MARGIN)]
    puts "clock tree: $trimmed padding cells added on the prediction"
  }
} else {
  eco_step "clock tree"
  set removed_tree [ct_rebuild clk_root_buffer $hub $trunk]
  eco_step "legalization"
  eco_legalize $block $cells_before
  global_connect
  ct_estimate
  ct_report built
  ct_report_detail $::env(REPORTS_DIR)/eco_${::eco}_tree_built.rpt
}

set equalized [expr { $trim ? $trimmed : 0 }]
if { ![info exists ::env(CT_EQUALIZE)] || $::env(CT_EQUALIZE) != 0 } {
  eco_step "equalize"
  set equalized [ct_pad $::env(CT_QUANTILE) 0.05]
  ct_report equalized
  ct_place_mux -0.1
}
# Setup in func: the test pins held low and the clock mux's clk input cut,
# as the func mode's SDC does.
eco_step "setup relief"
set mux_cells [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_2" *clock_mux*]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_disable_timing -from A1 -to X $mux_cells
eco_report func_tree
set relieved [expr { $trim ? 0 : [ct_relieve_setup 0.15 4 200] }]
eco_report func_relieved
unset_case_analysis [get_ports {test_mode scan_en}]
unset_disable_timing -from A1 -to X $mux_cells
eco_legalize $block $cells_before
global_connect
ct_wires
ct_report final
ct_report_detail $::env(REPORTS_DIR)/eco_${::eco}_tree_final.rpt
eco_report tree
foreach {kind group} {max setup min hold} {
  sta::redirect_file_begin $::env(REPORTS_DIR)/eco_${::eco}_${group}_paths.rpt
  report_checks -path_delay $kind -group_path_count 20 -fields {slew cap fanout}
  sta::redirect_file_end
}

# CHANGES
set cells_after [eco_cells $block]
eco_changes $cells_before $cells_after
set reroute [eco_reroute_set $block $pins_before $changed_cells]
set clock_rerouted 0
foreach net $reroute {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_rerouted
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_write_changes [list "cells added $added" "resized $resized" "moved $moved" "removed $removed" \
    "old tree cells removed $removed_tree" "hold cells made buf_2 on setup paths $relieved" "padding cells $equalized" \
    "nets rerouted [llength $reroute], clock nets among them $clock_rerouted"] \
  $cells_before $cells_after $changed_cells $reroute

# GLOBAL ROUTE AND HAND-OVER
eco_hand_over $reroute $changed_cells
eco_step "done"
orfs_write_db $::env(RESULTS_DIR)/5_1_${::eco}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_${::eco}_grt.sdc
