# WORST PATHS OF A STAGE
# The ten worst setup endpoints and the worst hold path of one stage's
# database, on the parasitics that the stage itself judged by. Run through
# the flow's `run` target (make staged-records), which loads the libraries
# of both flow corners:
#   STAGE_DB     the database's stem in the results folder;
#   STAGE_SDC    the SDC's stem, where it is not STAGE_DB's (the detailed
#                route writes none of its own);
#   PARASITICS   placement, global_route, or spef (with SPEF_SLOW and
#                SPEF_FAST, an extraction of this database at each corner);
#   OUT          the report file.
# Setup is read at the slow corner and hold at the fast one. Scan enable and
# test mode are left free, as in the flow's SDC, so shift paths count too.
source $::env(SCRIPTS_DIR)/load.tcl
set sdc_stem [expr { [info exists ::env(STAGE_SDC)] && $::env(STAGE_SDC) ne "" ? $::env(STAGE_SDC) : $::env(STAGE_DB) }]
load_design $::env(STAGE_DB).odb $sdc_stem.sdc
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
  default {
    puts "stage_paths: unknown PARASITICS $::env(PARASITICS)"
    exit 1
  }
}
set out [open $::env(OUT) w]
puts $out "# $::env(STAGE_DB), parasitics: $::env(PARASITICS)"
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 3 -scenes fast
set text [sta::redirect_string_end]
puts $out $text
close $out
if { ![string match "*Endpoint*" $text] } {
  puts "stage_paths: FAIL, no endpoint listing in the report"
  exit 1
}
puts "stage_paths: $::env(OUT)"
