read_db $::env(ODB)

# Without -bloat_occupied_layers the bloated shapes still cover 98% of the
# block on met1, met3, met4 and met5 and 77% on met2, so the top gains no
# useful routing over the block. That abstract is also 23.6 MB, nearly all
# of it well shapes, against 38 kB here.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
