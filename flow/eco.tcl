# Timing repair on the routed database, with parasitics extracted from its
# own wires, then a new global and detailed route of the whole level.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

read_db $out_dir/8_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-M5

set block [ord::get_db_block]

# parasitics of the routed wires, one extraction for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# clock balance across the levels
# The tree stage balances the top's registers to the slices' with placement
# estimates, and the routed top clock came out about 70 ps later. The delay
# chains are trimmed here by whole buffers, with the routed arrivals, so
# that the top's boundary registers meet the slices' registers at SS. axi_clk
# follows clk by the same count.
if {[info exists ::env(SLICE_CLOCK_SS)]} {
  set gates [block_gates $::env(BLACKBOXES)]
  set slice_late [expr {[gate_arrival $gates arrival_max_rise] + [slice_arrival $::env(SLICE_CLOCK_SS) late]}]
  set slice_early [expr {[gate_arrival $gates arrival_min_rise] + [slice_arrival $::env(SLICE_CLOCK_FF) early]}]
  set boundary [boundary_clock_pins $::env(BLACKBOXES)]
  set top_late [mean_arrival clk arrival_max_rise $boundary]
  set top_early [mean_arrival clk arrival_min_rise $boundary]
  puts [format "clk registers: top %.1f ps, slices %.1f ps at SS; top %.1f ps, slices %.1f ps at FF" \
    $top_late $slice_late $top_early $slice_early]
  lassign [trim_chain clk_delay [expr {$top_late - $slice_late}]] removed
  if {[info exists ::env(BALANCE_CLOCKS)]} {
    lassign $::env(BALANCE_CLOCKS) follower leader
    set lead [expr {[mean_arrival $follower] - ([mean_arrival $leader] - $removed)}]
    trim_chain ${follower}_delay $lead
  }
}

# repair
# Repair leaves the clock nets alone, so that the tree stays as balanced.
remove_fillers
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
repair_design
repair_timing -setup -setup_margin 3 -skip_pin_swap
# Hold inside a slice reads a few picoseconds worse in flat timing than in
# the slice alone, hence the wider hold margin.
repair_timing -hold -hold_margin 8

detailed_placement
check_placement -verbose

# route again
# The level is routed again from a new global route with the routing stage's
# settings. An incremental global route of the changed nets, followed by a
# detailed route from its guides, began at twice the main route's markers on
# both levels and ended far above them (run record of the slice ECO).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "signal wires removed: $destroyed"

source $::env(FLOW_DIR)/groute_settings.tcl
global_route {*}$congestion_args -verbose \
  -congestion_report_file $out_dir/reports/eco_congestion.rpt

source $::env(FLOW_DIR)/fill.tcl
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1
write_db $out_dir/9_eco.odb
