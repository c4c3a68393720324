# UNMATCHED SDC NAMES
# OpenSTA only warns when a name in the SDC matches nothing, and the flow's
# rewritten SDC then drops the constraint. Make that warning an error while
# an SDC is read.
if { [info commands ::read_sdc_stock] eq "" } {
  rename ::read_sdc ::read_sdc_stock
  rename ::sta::sta_warn ::sta::sta_warn_stock
  set ::sdc_reading 0

  proc ::read_sdc { args } {
    set ::sdc_reading 1
    try {
      uplevel 1 [list ::read_sdc_stock {*}$args]
    } finally {
      set ::sdc_reading 0
    }
  }

  proc ::sta::sta_warn { id message } {
    if { $::sdc_reading && [string match "* not found*" $message] } {
      utl::error STA $id $message
    }
    ::sta::sta_warn_stock $id $message
  }
}
