# Lists each net of a database with the id of its wire in the database's
# wire table ("-" for a net without wires), one net a line in the block's
# net order, to OUT. Two copies of a layout that are equal in DEF and route
# guides but differ in bytes can be compared with it: the ids show where the
# wire table's order differs (runs/replay_1.rst).
#   ODB=a.odb OUT=a.txt openroad -no_init -no_splash -exit scripts/wire_ids.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts $out "[$net getName] -"
  } else {
    puts $out "[$net getName] [$wire getId]"
  }
}
close $out
puts "wire_ids: [llength [$block getNets]] nets written to $::env(OUT)"
