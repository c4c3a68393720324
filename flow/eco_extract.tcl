# EXTRACTION FOR A POST-ROUTE ECO
# Extracts the database ECO_START (a stem in the results folder) at each
# sign-off corner into ECO_NAME_start_CORNER.spef, which the ECO reads for
# every net that it leaves alone. The database is not written here, since
# extraction reorders the wires in memory: on route-1 1,022 nets came out with
# a turn into an extended point, which the detailed router then read as a
# diagonal segment (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_corners.tcl]
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

dict for {layer ohms} $eco_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
dict for {corner rules} $eco_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_start_$corner.spef
}
