source $::env(FLOW_DIR)/corners.tcl

read_db $out_dir/6_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# layers
# The M6 band's obstructions stay in the database, so signals use M6 only
# outside it. The clock keeps to M4 and M5, under the slice's M6 straps.
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-M5
source $::env(FLOW_DIR)/groute_settings.tcl

# M5 beside the SRAMs' plain edges
# An M5 track 30 nm outside run store SRAM B's west edge (the side without
# pins) took two nets down to M4 there, and each via's M4 end stood 7 nm
# from the SRAM's M4 obstruction: the 2 M4 spacing and end-of-line markers
# that the router kept to its last iteration (run slice-route-3). A strip
# of one M5 pitch along the plain edge of every SRAM keeps vias off it. The
# pin edge keeps its own placement (macro_edges.tcl).
set m5 [$tech findLayer M5]
set strip [$m5 getPitch]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(BLACKBOXES)} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  if {[$box xMax] - $mean_x < $mean_x - [$box xMin]} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  }
  incr strips
}
puts "M5 strips beside the SRAMs' plain edges: $strips, [expr {double($strip) / $dbu}] um wide"

# clock trunk rule
# Trunk nets of the tree get twice the spacing on M4 and M5. Their width
# stays at the minimum, because ASAP7 allows only 24, 120 and 216 nm and
# wider on these layers (WIDTHTABLE), and wires of twice the width left
# thousands of RECTONLY and wide-metal spacing markers in the detailed route.
# A trunk net here drives a clock buffer whose own net drives another clock
# buffer, so the nets that feed the leaf buffers keep the default rule. With
# those included (88 nets on the slice), the router had to drop the rule net
# by net to clear overflow, 50 iterations each.
set widths {}
set spacings {}
foreach name {M4 M5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

proc clock_buffers_driven {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

# The top keeps the default rule on its clock nets. There the router met
# overflow at the south end of the spine and dropped the rule net by net
# (GRT-0273), each drop followed by another full set of rounds.
set trunk_nets 0
set clock_rule [expr {[info exists ::env(CLOCK_RULE)] ? $::env(CLOCK_RULE) : "trunk"}]
foreach net [expr {$clock_rule eq "trunk" ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && [$net getName] ni {clk axi_clk}} {
    continue
  }
  set trunk 0
  foreach buffer [clock_buffers_driven $net] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [clock_buffers_driven $output]]} {
      set trunk 1
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk nets with the double rule: $trunk_nets"

# global route
# Both levels' settings require a route without overflow; the report lists
# any congestion that stopped it.
global_route {*}$congestion_args -verbose \
  -congestion_report_file $out_dir/reports/groute_congestion.rpt

# repair with global-route parasitics
# Hold after the tree was met at every corner, yet the top's routed clock
# nets moved it to -63 ps at SS at global route (axi_clk's command registers
# into clk's job control), and both levels carried slew misses from wires
# longer than placement had estimated, with no repair after this point.
# Design rules, setup and hold are therefore repaired again on the global
# route's parasitics, with the tree stage's margins and scan_en free as
# there; the cells that were added or moved are routed again incrementally.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set before $out_dir/reports/groute_before_repair.txt
set file [open $before w]
puts $file "before the repair at global route:"
close $file
report_worst_slack -max >> $before
report_tns -max >> $before
report_worst_slack -min >> $before
report_tns -min >> $before
puts [exec cat $before]
unset_case_analysis [get_ports scan_en]
set cells_before [llength [$block getInsts]]
# The changed nets are routed again incrementally. Routing the whole level
# again after the repair was tried on the top and undid its hold repair
# (record of run top-route-4), so it is not offered.
# A level whose tree stage repaired on global-route wires (CTS_GLOBAL_ROUTE)
# is not repaired here: the top's incremental route stopped on congestion
# even for 118 hold cells (GRT-0232, runs top-route-4 and top-route-5).
if {![info exists ::env(CTS_GLOBAL_ROUTE)]} {
  source $::env(FLOW_DIR)/hold_margins.tcl
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_hold $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$congestion_args \
    -congestion_report_file $out_dir/reports/groute_congestion_repair.rpt
}
puts "cells added by the repair at global route: [expr {[llength [$block getInsts]] - $cells_before}]"

# timing with global-route parasitics
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $out_dir/reports/groute_timing.txt
file copy -force $before $report
set file [open $report a]
puts $file "after it:"
close $file
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 >> $report
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/groute_paths.txt

# wire length by layer
# Summed from the routing guides, which hold the global router's result.
set lengths {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set name [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr lengths $name $length
  }
}
set wire_file $out_dir/reports/groute_wire.txt
set wire_report [open $wire_file w]
set total 0
foreach name [lsort [dict keys $lengths]] {
  set microns [expr {double([dict get $lengths $name]) / $dbu}]
  set total [expr {$total + $microns}]
  puts $wire_report [format "%-4s %12.0f um" $name $microns]
}
puts $wire_report [format "all  %12.0f um" $total]
close $wire_report
puts [exec cat $wire_file]
puts [exec cat $report]

write_guides $out_dir/7_groute.guide
write_db $out_dir/7_groute.odb
