source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_corners.tcl]
set stage $::env(ECO_STAGE)
load_design $::env(ECO_ODB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PORT BUFFER NAMES
# A scan port's buffer and net carry the port's bracketed name, which a SPEF
# written and read back does not find (STA-1650). They are renamed here as
# flow/eco_names.tcl does, and the database is written before extraction.
set renamed 0
foreach inst [$block getInsts] {
  if { [regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffer)$} [$inst getName] -> port bit suffix] } {
    $inst rename ${port}_${bit}${suffix}
    incr renamed
  }
}
foreach net [$block getNets] {
  if { [regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffered)$} [$net getName] -> port bit suffix] } {
    $net rename ${port}_${bit}${suffix}
    incr renamed
  }
}
puts "eco: port buffer names changed: $renamed"
if { $renamed > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
}

# EXTRACTION
# Extraction runs in a session of its own and its database is never written.
# It reorders the wires in memory: on route-1 1,022 nets came out with a turn
# into an extended point, which the detailed router reads back as a diagonal
# segment. That stopped the earlier ECO, which extracted in the routing
# session, with DRT-1010 (unsupported non-orthogonal wire) on 162 nets.
dict for {layer ohms} $eco_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
dict for {corner rules} $eco_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/eco_${stage}_$corner.spef
}
dict for {corner rules} $eco_rules {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_${stage}_$corner.spef
}

# REPORT
source [file join [file dirname [info script]] eco_report.tcl]
eco_report $stage
