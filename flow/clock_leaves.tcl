# LONG CLOCK LEAVES
# The tree builder can hang a lone register on an upper branch far from its
# buffer: in a trial tree on place-5 one u_history_read flop sat 430 um from
# it, with a clock-pin slew of 0.39 ns at ss and 0.26 ns at tt, where every
# other pin stayed under 0.19 and 0.13. Each clock sink farther than
# ::clock_leaf_reach from its driver gets a clock buffer of its own beside it.
# Tree buffers, clock gates and the SRAMs' clock pins are left as built.
set ::clock_leaf_reach 150
proc clock_leaf_buffers {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::clock_leaf_reach]
  set far {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        lappend far [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
      }
    }
  }
  set count 0
  foreach item $far {
    lassign $item net inst pin x y
    insert_buffer -net [get_nets $net] -load_pins [get_pins "$inst/$pin"] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [ord::microns_to_dbu 3]}]]] \
      -buffer_name clk_leaf_buffer_$count -net_name clk_leaf_$count
    puts [format "clock leaf buffer %d: %s/%s on %s" $count $inst $pin $net]
    incr count
  }
  puts "clock leaf buffers inserted: $count"
}
clock_leaf_buffers
