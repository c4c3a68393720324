# The supply grid is left out so that cells and blockages show.
read_db $::env(ODB)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
puts "wrote $::env(IMAGE) from $::env(ODB)"
