read_db $::env(ODB)

# VIA RESISTANCE
# The database holds the flow's cut resistances, which put via3 at 0.38 ohm
# and via4 at 0.006 ohm. The PDK's Magic technology file gives 3.41 and
# 0.38 ohm, so its nominal values are set on every cut layer, as signoff
# extracts.
set tech [ord::get_db_tech]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
