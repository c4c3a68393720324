# THE REPAIR STAGE AFTER THE ROUTE
# flow/eco_round.tcl as it is, with one rule of its repeater pass
# (eco_repeaters in flow/eco_repeaters.tcl) changed for the staged flow.
# That pass gives a net over its limit whose driver has no larger size (a
# register, or a cell at its family's largest size) a buf_2 beside the
# driver, a size chosen for the weak a222oi_1 of the Booth selects, into
# which a larger buffer's input would load. Behind a strong driver the
# buf_2 itself is the weak stage: in run staged-2, one behind an sdfrtp_4
# (u_delay_write/write_index[11]) drove wr_row[7], a buf_8, a buf_6 and an
# SRAM pin over 230 um at 0.65 ns at ss, and one behind a buf_16 on
# u_bank3's chip select at 1.28 ns. Here each buf_2 that the pass puts in
# becomes a buf_8 where its driver is a register or a cell of size 4 or
# more, and is taken out again where its driver is a buffer or an inverter
# at its largest size. flow/eco_round.tcl and flow/eco_repeaters.tcl
# themselves stay as release 1.1's rounds read them.
set ::staged_dir [file dirname [file normalize [info script]]]
set ::staged_flow_dir [file dirname $::staged_dir]

# buffer: the driver is a buffer or an inverter (at its largest size, or the
# pass would have sized it up), behind which any buffer only adds a stage;
# strong: a register or a cell of size 4 or more; weak: any other.
proc staged_driver_kind { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] } {
    return strong
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
    return buffer
  }
  if { [regexp {_([0-9]+)$} [$master getName] -> size] && $size >= 4 } {
    return strong
  }
  return weak
}

proc staged_route_repeaters {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match route_repeater* [$inst getName]] } {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Wraps eco_repeaters once flow/eco_repeaters.tcl has defined it.
proc staged_wrap_repeaters {} {
  rename ::eco_repeaters ::eco_repeaters_release
  proc ::eco_repeaters { block dbu dont_use_patterns {dry_run 0} } {
    set before [staged_route_repeaters]
    set counts [::eco_repeaters_release $block $dbu $dont_use_patterns $dry_run]
    set strong 0
    set taken_back 0
    dict for {name flag} [staged_route_repeaters] {
      if { [dict exists $before $name] } {
        continue
      }
      set inst [$block findInst $name]
      if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_2" } {
        continue
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      switch [staged_driver_kind [$driver getInst]] {
        strong {
          replace_cell $name sky130_fd_sc_hd__buf_8
          incr strong
        }
        buffer {
          remove_buffers [get_cells $name]
          incr taken_back
        }
      }
    }
    dict set counts strong_driver_buf_8 $strong
    dict set counts buffer_driver_taken_back $taken_back
    return $counts
  }
}

# flow/eco_round.tcl sources flow/eco_repeaters.tcl by its own folder; the
# wrap follows that source.
rename source ::staged_tcl_source
proc source { args } {
  set code [catch { uplevel 1 [list ::staged_tcl_source {*}$args] } result options]
  if { $code == 0 && [file tail [lindex $args end]] eq "eco_repeaters.tcl"
       && [llength [info procs ::eco_repeaters_release]] == 0 } {
    staged_wrap_repeaters
  }
  return -options $options $result
}
source [file join $::staged_flow_dir eco_round.tcl]
