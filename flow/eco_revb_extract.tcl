source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_revb_corners.tcl]
load_design 6_final_reva.odb 6_final_reva.sdc

# EXTRACTION
# The ECO reads these for every net that it leaves alone. The database is not
# written here, since extraction reorders the wires in memory.
dict for {layer ohms} $revb_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
dict for {corner rules} $revb_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/revb_start_$corner.spef
}
