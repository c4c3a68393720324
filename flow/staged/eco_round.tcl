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
# at its largest size. Two more changes follow below: DEFERRED DRIVERS and
# SETUP MARGIN. The split of weak a222oi_1 (ECO_SPLIT_WEAK), which release
# 1.1's rounds set, is not set here: in run staged-6 the split cells' heavier
# inputs pushed six nets over the limit, and in run staged-7 the upsized
# drivers of those inputs pushed a Booth select to 0.79 ns and setup to
# -0.089 ns (runs/staged_4.rst). flow/eco_round.tcl and flow/eco_repeaters.tcl themselves
# stay as release 1.1's rounds read them.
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
    set first [expr { ![info exists ::staged_first_over] }]
    if { $first } {
      set ::staged_first_over [eco_limit_nets $block]
    }
    set before [staged_route_repeaters]
    set counts [::eco_repeaters_release $block $dbu $dont_use_patterns $dry_run]
    # DEFERRED DRIVERS
    # The pass leaves a net alone while an input of its driver is over a
    # limit too, and later passes judge it on the session's estimate: in
    # run staged-4 u_carrier_lane/u_derotate/u_lower/_1163_, an o221ai_1
    # into one o311ai_4, waited for its input and was then read under the
    # limit, and sign-off found 0.642 ns on it. After the first pass every
    # combinational driver of a net that the start's extraction put over
    # the limit takes its family's largest size, unless it has it already.
    set upsized 0
    if { $first && !$dry_run } {
      dict for {name pins} $::staged_first_over {
        set net [$block findNet $name]
        if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
          continue
        }
        set inst [[$net getFirstOutput] getInst]
        if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
             || [staged_driver_kind $inst] eq "buffer" } {
          continue
        }
        set larger [eco_largest_size $inst $dont_use_patterns]
        if { $larger ne "" && [replace_cell [$inst getName] $larger] } {
          incr upsized
        }
      }
    }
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
    dict set counts deferred_drivers_upsized $upsized
    dict set counts strong_driver_buf_8 $strong
    dict set counts buffer_driver_taken_back $taken_back
    return $counts
  }
}

# SETUP MARGIN
# The setup repair in func that follows the repeater pass (ECO_SETUP_FUNC)
# judges the nets that the pass cut on the session's estimate, with a margin
# of 0.1 ns. In run staged-4 it ended at +0.107 ns, and sign-off found
# -0.053 ns on the same path (u_carrier_lane/u_correlator/entry[255] to
# phase_lock[1], through four repeaters on one cut net). Here that repair
# asks for STAGED_SETUP_MARGIN ns (0.3).
set ::staged_setup_margin 0.3
if { [info exists ::env(STAGED_SETUP_MARGIN)] && $::env(STAGED_SETUP_MARGIN) ne "" } {
  set ::staged_setup_margin $::env(STAGED_SETUP_MARGIN)
}
proc staged_wrap_repair_timing {} {
  rename ::repair_timing ::repair_timing_release
  proc ::repair_timing { args } {
    set index [lsearch -exact $args -setup_margin]
    if { [lsearch -exact $args -setup] >= 0 && $index >= 0 } {
      lset args [expr { $index + 1 }] $::staged_setup_margin
      puts "staged: repair_timing -setup with a margin of $::staged_setup_margin ns"
    }
    uplevel 1 [list ::repair_timing_release {*}$args]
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
staged_wrap_repair_timing
source [file join $::staged_flow_dir eco_round.tcl]
