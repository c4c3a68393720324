# CORNERS
# Sign-off judges hold at the typical corner too, so the ECO sessions load it
# beside the flow's slow and fast views. The SRAM has its typical view only.
set ::env(CORNERS) "slow typical fast"
set ::env(TYPICAL_LIB_FILES) [list \
  [file dirname [lindex $::env(SLOW_LIB_FILES) 0]]/sky130_fd_sc_hd__tt_025C_1v80.lib \
  {*}$::env(ADDITIONAL_LIBS)]

# EXTRACTION RULES
# The kit's OpenRCX rules for each corner, maximum RC at the slow corner and
# minimum at the fast one, as sign-off extracts. The flow's own rule file has
# a single nominal model.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco_rules [dict create \
  slow $rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rules_dir/rules.openrcx.sky130A.min.calibre]

# Cut resistances in ohms from the kit's magic technology file. setRC.tcl
# gives via3 a tenth of its value, and extraction reads the database's.
set eco_cut_resistance [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]
