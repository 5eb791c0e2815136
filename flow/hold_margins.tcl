# hold margins of the repair
# CROSS_HOLD_UNCERTAINTY (launch clock, capture clock, ps) replaces the hold
# uncertainty between two clocks while the repair runs, for paths whose two
# trees part in the wires that the estimate sees least well.
set hold_margin 5
if {[info exists ::env(CROSS_HOLD_UNCERTAINTY)]} {
  lassign $::env(CROSS_HOLD_UNCERTAINTY) launch capture uncertainty
  set_clock_uncertainty -hold $uncertainty -from [get_clocks $launch] -to [get_clocks $capture]
}

proc unset_hold_margins {} {
  if {[info exists ::env(CROSS_HOLD_UNCERTAINTY)]} {
    lassign $::env(CROSS_HOLD_UNCERTAINTY) launch capture
    unset_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
