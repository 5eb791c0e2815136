# Timing of the final database at one corner, with its extracted parasitics.
source $::env(FLOW_DIR)/corner.tcl
load_final
set ::clock_tree_built 1
read_sdc $::env(SDC)

set name $corner_name
set report $out_dir/reports/final_$name.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/final_${name}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $out_dir/reports/final_${name}_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max 0 \
  > $out_dir/reports/final_${name}_setup_violators.txt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max 0 \
  > $out_dir/reports/final_${name}_hold_violators.txt
puts [exec cat $report]

# transfers between clk and axi_clk, with the uncertainty used
if {[llength [get_clocks -quiet axi_clk]]} {
  set crossing $out_dir/reports/final_${name}_crossing.txt
  file delete $crossing
  foreach {launch capture} {clk axi_clk axi_clk clk} {
    foreach delay {max min} {
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -digits 1 >> $crossing
    }
  }
}

# register clock arrival
# The top balances its boundary registers to these figures.
set late {}
set early {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
set clock_report [open $out_dir/reports/clock_$name.txt w]
foreach {label values} [list late $late early $early] {
  puts $clock_report [format "registers %d %s arrival min %.1f max %.1f mean %.1f ps" [llength $values] $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
# The register arrivals count from the clock's source, and the SDC drives a
# level's clock port from a cell (BUFx2: 61.2 ps at SS and 31.4 ps at FF to
# the slice's first clock buffer). At the top a clock gate drives the slice's
# clock pin instead, so the top counts the slice's tree from the arrival at
# the port's loads, written here.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set loads [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
    if {![llength $loads]} {
      error "clock [get_full_name $clock]: no loads on its source [get_full_name $source]"
    }
    set late 0.0
    set early 0.0
    foreach pin $loads {
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    puts $clock_report [format "clock port %s loads %d late arrival %.1f early arrival %.1f ps" \
      [get_full_name $source] [llength $loads] [expr {$late / [llength $loads]}] [expr {$early / [llength $loads]}]]
  }
}
close $clock_report
puts [exec cat $out_dir/reports/clock_$name.txt]
