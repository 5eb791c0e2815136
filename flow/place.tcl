source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/mirror.tcl
load_checkpoint 4_scan.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# constraints as read
check_setup -verbose -unconstrained_endpoints > $out_dir/reports/check_setup.txt

# The functional SDC holds scan_en at 0, which hides its fanout of every scan
# flop from repair. It is freed for placement and repair, and held again for
# the reports.
unset_case_analysis [get_ports scan_en]

# global placement
# Slack is weighed in once, at 30% overflow. Each weighing rebuffers every
# net of the design in a virtual repair, which takes about 15 minutes on a slice.
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# level's own port placement
if {[file exists $::env(FLOW_DIR)/$design/ports.tcl]} {
  source $::env(FLOW_DIR)/$design/ports.tcl
}

# detailed placement
# Port and repair buffers at the top start next to their pins, over a slice
# or a channel where there are no rows. They are first pulled sideways into
# the span of the rows, which leaves legalization a short move.
set block [ord::get_db_block]
set row_low [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] xMin}]] 0]
set row_high [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] xMax}]] end]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set clamped [expr {min(max($x, $row_low), $row_high - $width)}]
  if {$clamped != $x} {
    $inst setLocation $clamped $y
  }
}
detailed_placement -max_displacement {180 180}
mirror_cells
check_placement -verbose

# placed timing at SS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/place_paths.txt
report_worst_slack -max > $out_dir/reports/place_timing.txt
report_tns >> $out_dir/reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $out_dir/reports/place_timing.txt
report_design_area >> $out_dir/reports/place_timing.txt
puts [exec cat $out_dir/reports/place_timing.txt]

global_connect
write_db $out_dir/5_place.odb
