# hold repair
# HOLD_CELLS names cells that only the hold repair may use. The delay cells
# of the kit (HB*xp67) give two to three times a BUFx2's delay for 1.0 to 1.4
# times its area, so a long hold chain takes fewer cells and pins.
set hold_margin 5

proc repair_hold {margin} {
  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  if {[info exists ::env(HOLD_CELLS)]} {
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
}
