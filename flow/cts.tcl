source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/mirror.tcl

read_db $out_dir/5_place.odb
source $platform_dir/setRC.tcl
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The builder would give the ten SRAMs a macro tree of their own, which the
# registers' tree does not balance. Their clock pins are taken off the net
# here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(BLACKBOXES)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# slice clock gates off the tree
# A slice's registers sit a whole slice tree (about 300 ps) behind its clock
# pin, so the gate in front of each slice is clocked ahead of the top's tree,
# not from a leaf. The gates are taken off here and joined again after the
# tree is built.
set early_gates [block_gates $::env(BLACKBOXES)]

# An ICGx1 gave 330 ps of slew at a slice clock pin, so each of these gates
# is raised to x4, which has the same function.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $early_gates {
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master
}
puts "slice clock gates taken off the tree: [llength $early_gates]"

# clock tree
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
repair_clock_nets

# level's own tree repair
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/clock_sinks.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/clock_sinks.tcl
}

# SRAM clock pins onto the register tree
# Hung straight on the nearest leaf net, a heap SRAM's two clock pins (50 fF,
# the load of about eighty flops) pushed that leaf's flops to 95 ps of slew
# at the typical corner. Each SRAM clock pin therefore gets a leaf buffer of
# its own, a sibling of the nearest leaf buffer on the same parent net, so it
# sits at the registers' depth of the tree.
set leaf_buffers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
  }
}
puts "leaf buffers: [dict size $leaf_buffers]"

set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
foreach iterm $sram_clock_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found x y
  # The buffer stands 4.5 um out from the SRAM's pin edge. Set at the pin,
  # legalization put each SRAM's two buffers at the end of the row that the
  # 2 um keep-out cuts, 1.5 um short of the first M5 strap, and sign-off's
  # IR found its worst drop there (0.320% on VDD at clkbuf_sram_9, run
  # slice-route-3), since a row's end is fed from one side only. Two M5
  # pitches in, the straps on both sides feed it.
  set macro_box [[$iterm getInst] getBBox]
  if {$x - [$macro_box xMin] > [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMax] + round(4.5 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMin] - round(4.5 * $dbu) - [$sram_buffer_master getWidth]}]
  }
  set nearest ""
  set best_distance inf
  dict for {name buffer} $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set sram_buffers $pin_name $buffer
  puts [format "%s beside %s, %.1f um away" $pin_name [$nearest getName] [expr {double($best_distance) / $dbu}]]
}

# SRAM clock at the register mean
# With one BUFx8 for both clock pins, a heap SRAM was clocked 28 to 47 ps
# after the registers' mean, and every path that the SRAM launches pays that.
# Each SRAM clock buffer is tried in every clock buffer size and keeps the
# one whose arrival at SS lies nearest the mean of the registers on its
# clock. A size is tried on all the SRAM pins at once, because each trial
# times the whole design.
estimate_parasitics -placement
set targets {}
dict for {pin_name buffer} $sram_buffers {
  set clock_name [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
  dict set targets $pin_name [mean_arrival $clock_name]
}
set best {}
foreach master_name $clock_buffers {
  set master [[ord::get_db] findMaster $master_name]
  dict for {pin_name buffer} $sram_buffers {
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  dict for {pin_name buffer} $sram_buffers {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set offset [expr {abs($arrival - [dict get $targets $pin_name])}]
    if {![dict exists $best $pin_name] || $offset < [lindex [dict get $best $pin_name] 0]} {
      dict set best $pin_name [list $offset $arrival $master]
    }
  }
}
dict for {pin_name choice} $best {
  lassign $choice offset arrival master
  [dict get $sram_buffers $pin_name] swapMaster $master
  puts [format "%s: %s, %.1f ps against the register mean of %.1f ps" \
    $pin_name [$master getName] $arrival [dict get $targets $pin_name]]
}

# slice clock gates and the tree on one trunk
# Behind its gate, a slice's registers see a tree of their own of about
# 300 ps, so the gates are clocked ahead of the top's tree, from the buffer
# that the clock port drives, not from a leaf. On the port's own net, whose
# driver is the SDC's BUFx2, the gates' wires raised the port delay to 370
# ps at FF.
# The gates and the top's tree part at the gates' centre, at the end of a
# trunk of repeaters from the port buffer that both share. Parted at the
# port buffer, each side had 150 um of wire of its own to the die centre:
# variation that neither side shares, and when the ECO put a buffer at the
# head of the top's delay chain there, the rerouted net slowed the gates'
# clock by 35 ps at FF and hold from the top into slice 0 failed on 45 pins
# (-12.2 ps, run top-route-8).
proc clock_trunk {driver x y label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [$driver getLocation] from_x from_y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set count [expr {max(1, int(ceil(double($distance) / (75 * $dbu))))}]
  set net [[$driver findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index + 1) / $count}]
    set buffer [odb::dbInst_create $block $master clkbuf_${label}_$index]
    set output [odb::dbNet_create $block clknet_${label}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($from_x + $fraction * ($x - $from_x))}] \
      [expr {round($from_y + $fraction * ($y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "%s: %d repeaters over %.1f um" $label $count [expr {double($distance) / $dbu}]]
  return $net
}

if {[llength $early_gates]} {
  set port_buffer ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set port_buffer [$iterm getInst]
      break
    }
  }
  if {$port_buffer eq ""} {
    error "no buffer on the clock port"
  }
  # The gates get a buffer of their own at their centre, since the port
  # buffer's net, routed across the spine, gave them 561 ps of slew.
  set sum_x 0
  set sum_y 0
  foreach gate $early_gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $early_gates]}]
  set centre_y [expr {$sum_y / [llength $early_gates]}]
  set trunk_net [clock_trunk $port_buffer $centre_x $centre_y clk_trunk]
  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_slice_gates]
  set gate_net [odb::dbNet_create $block clknet_slice_gates]
  $gate_net setSigType CLOCK
  [$gate_buffer findITerm A] connect $trunk_net
  [$gate_buffer findITerm Y] connect $gate_net
  $gate_buffer setLocation $centre_x $centre_y
  $gate_buffer setPlacementStatus PLACED
  foreach gate $early_gates {
    [$gate findITerm CLK] connect $gate_net
  }
  puts "slice clock gates on [$gate_net getName], after [$port_buffer getName] and the trunk"
}

# balancing
# Buffers go in ahead of a branch of the tree, one at a time, until the mean
# register arrival at SS comes within 15 ps of its target.
proc delay_branch {net keep clock_name target label {pins {}} {property arrival_max_rise}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  estimate_parasitics -placement
  set count 0
  while {[mean_arrival $clock_name $property $pins] + 15 < $target && $count < 24} {
    set sinks [lmap iterm [$net getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && $iterm ni $keep ? $iterm : [continue]}
    }]
    # the chain stands at its driver, so that a buffer of its own, not the
    # driver, takes the wire to the tree
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      set pin [[lindex [$net getBTerms] 0] getBBox]
      set x [$pin xMin]
      set y [$pin yMin]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_${label}_$count]
    set branch [odb::dbNet_create $block clknet_${label}_$count]
    $branch setSigType CLOCK
    foreach iterm $sinks {
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $branch
    set keep {}
    incr count
    estimate_parasitics -placement
  }
  puts [format "%s: %d buffers, mean register arrival %.1f ps against %.1f ps (%s)" \
    $clock_name $count [mean_arrival $clock_name $property $pins] $target $property]
}

# The top's clk tree is delayed until its boundary registers, at the ends of
# the paths that cross a slice pin, meet the slices' registers on the mean.
# A slice register's arrival is the gate output's plus the mean register
# arrival in the routed slice at SS, from the slice's own final report.
if {[llength $early_gates]} {
  set slice_tree [slice_arrival $::env(SLICE_CLOCK_SS) late]
  estimate_parasitics -placement
  set boundary [boundary_clock_pins $::env(BLACKBOXES)]
  puts "boundary registers: [llength $boundary]"
  set slice_registers [expr {[gate_arrival $early_gates arrival_max_rise] + $slice_tree}]
  set port_net [[[$block findInst clkbuf_slice_gates] findITerm A] getNet]
  delay_branch $port_net [list [[$block findInst clkbuf_slice_gates] findITerm A]] clk $slice_registers \
    clk_delay $boundary
}

# axi_clk is clk divided by two outside the engine, and registers pass data
# between the two in one clk period, so its tree follows clk's. It is
# balanced at the corner that BALANCE_CORNER names.
if {[info exists ::env(BALANCE_CLOCKS)]} {
  lassign $::env(BALANCE_CLOCKS) follower leader
  set balance [balance_property]
  estimate_parasitics -placement
  delay_branch [[$block findBTerm $follower] getNet] {} $follower [mean_arrival $leader $balance] ${follower}_delay \
    {} $balance
}

# clock arrivals on global-route wires
# The placement estimate of the top's clock wires came out far short: in the
# routed scratch top of run top-route-4, clk reached its registers 57 ps
# later than the tree stage's estimate on the mean and axi_clk 26 ps later
# (most of it on the long trunk nets from the port to the spine), so hold
# from axi_clk into clk went from +8 to -36 ps and the repair at global route
# had 391 cells to add, which its incremental route could not fit (GRT-0232).
# Where a level asks for it, the level is therefore routed globally here, the
# delay chains are set again on those wires, and the repair below works on
# their parasitics, read back as SPEF so that the cells it adds are estimated
# from placement (a repair with the incremental global route took over 15
# minutes without a step). This route serves for parasitics only: the
# routing stage routes the level again from the start, so an overflow here
# stops nothing.
# global-route parasitics as SPEF
# The placement estimate comes first, so that nets the repair changes are
# estimated from placement and the rest keep their routed parasitics.
proc routed_parasitics {} {
  global out_dir
  estimate_parasitics -global_routing -spef_file $out_dir/cts_groute.spef
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/cts_groute_$corner.spef
  }
}

set parasitics placement
if {[info exists ::env(CTS_GLOBAL_ROUTE)]} {
  set parasitics spef
  detailed_placement
  source $::env(FLOW_DIR)/groute_settings.tcl
  global_route {*}$congestion_args -allow_congestion
  estimate_parasitics -global_routing
  if {[llength $early_gates]} {
    set slice_registers [expr {[gate_arrival $early_gates arrival_max_rise] + $slice_tree}]
    set top_registers [mean_arrival clk arrival_max_rise $boundary]
    puts [format "on global-route wires: clk boundary registers %.1f ps, slice registers %.1f ps at SS" \
      $top_registers $slice_registers]
    global_route -start_incremental
    trim_chain clk_delay [expr {$top_registers - $slice_registers}]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  if {[info exists ::env(BALANCE_CLOCKS)]} {
    set lead [expr {[mean_arrival $follower $balance] - [mean_arrival $leader $balance]}]
    global_route -start_incremental
    trim_chain ${follower}_delay $lead $balance
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    foreach property {arrival_max_rise arrival_min_rise} corner {SS FF} {
      puts [format "on global-route wires: %s registers %.1f ps, %s registers %.1f ps at %s" \
        $follower [mean_arrival $follower $property] $leader [mean_arrival $leader $property] $corner]
    }
  }

  routed_parasitics
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5

if {$parasitics eq "placement"} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew > $out_dir/reports/cts_skew_before_repair.txt

# timing repair
# scan_en is freed so that the shift paths get their hold buffers, as in
# placement.
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/hold_margins.tcl
set cells_before_setup [llength [$block getInsts]]
repair_timing -setup -setup_margin 5
set cells_before_hold [llength [$block getInsts]]
repair_hold $hold_margin
set setup_cells [expr {$cells_before_hold - $cells_before_setup}]
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

# detailed placement
detailed_placement
mirror_cells
check_placement -verbose

# second pass on routed wires
# The first pass's hold cells change the route, and the routing stage's
# global route then put 111 endpoints of the top at up to -13.5 ps, whose 118
# hold cells its incremental route could not fit (GRT-0232, run top-route-5).
# Design rules, setup and hold are therefore repaired once more here on a
# route that holds them, and the routing stage leaves such a level without
# repair.
if {$parasitics eq "spef"} {
  global_route {*}$congestion_args -allow_congestion
  routed_parasitics
  set cells_before_second [llength [$block getInsts]]
  repair_design
  repair_timing -setup -setup_margin 5
  repair_hold $hold_margin
  set second_cells [expr {[llength [$block getInsts]] - $cells_before_second}]
  puts "cells added by the second repair: $second_cells"
  detailed_placement
  mirror_cells
  check_placement -verbose
}

# reports
# On routed parasitics the nets keep them, and those that placement moved
# are a little stale.
set_case_analysis 0 [get_ports scan_en]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}
set report $out_dir/reports/cts_timing.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 >> $report
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $out_dir/reports/cts_paths.txt

# clock arrival at the register clock pins
# The late arrival is the slow corner's and the early arrival the fast
# corner's, each with its derate.
set flops {}
set srams {}
foreach pin [sta::all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  if {[get_property $pin lib_pin_name] ne "CLK"} {
    lappend srams [list $late $early $slew]
  } else {
    lappend flops [list $late $early $slew]
  }
}
set clock_report [open $out_dir/reports/cts_clock.txt w]
foreach {label sinks} [list registers $flops SRAMs $srams] {
  set late [lmap sink $sinks {lindex $sink 0}]
  set early [lmap sink $sinks {lindex $sink 1}]
  set slews [lmap sink $sinks {lindex $sink 2}]
  puts $clock_report [format "%-9s %5d pins, late arrival (SS) min %.1f max %.1f mean %.1f skew %.1f ps" \
    $label [llength $sinks] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  puts $clock_report [format "%-9s %5d pins, early arrival (FF) min %.1f max %.1f mean %.1f skew %.1f ps" \
    $label [llength $sinks] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  puts $clock_report [format "%-9s %5d pins, worst clock pin slew (SS) %.1f ps" \
    $label [llength $sinks] [tcl::mathfunc::max {*}$slews]]
}
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_cells
  }
}
puts $clock_report "clock buffers $clock_cells"
puts $clock_report "cells added by setup repair $setup_cells"
puts $clock_report "cells added by hold repair $hold_cells"
if {$parasitics eq "spef"} {
  puts $clock_report "cells added by the second repair $second_cells"
}
close $clock_report
puts [exec cat $out_dir/reports/cts_clock.txt]
puts [exec cat $report]

global_connect
write_db $out_dir/6_cts.odb
