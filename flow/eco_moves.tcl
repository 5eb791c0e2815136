# Repairs of the ECO stage that the resizer does not make.

# Slew on a net that repair_design left over the limit: the resizer did not
# buffer a net whose driver it cannot resize when the wire keeps the slew
# over the limit. A scan flop's QN (no larger scan flop is allowed) drove a
# 27 um scan wire to the next leaf at 341.6 ps on the slice (run slice-eco-4,
# 4 pins over 320 ps). The loads of such a net farther than FAR_LOAD_UM from
# its driver are moved onto one buffer placed beside the driver. Returns
# the number of buffers added.
# A level can ask for the nets within a margin (percent) of the limit as
# well: at the top, nets that the ECO left under the limit on its estimates
# came out of its route up to 9.3 ps over it, where new wires ran beside
# them (place3236 from 312.4 to 329.3 ps, run top-route-10).
proc drive_strength {master} {
  if {[regexp {^(BUF|INV)x(\d+)} $master -> - size]} {
    return $size
  }
  return 0
}

proc buffer_far_loads {buffer_cell far_um {margin 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  if {$margin > 0} {
    with_output_to_variable worst { report_check_types -max_slew }
    if {![regexp {\n\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $worst -> limit]} {
      error "no slew limit in the report:\n$worst"
    }
    set threshold [expr {$limit * (100 - $margin) / 100.0}]
    foreach net [get_nets *] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
          continue
        }
        if {[get_property $pin slew_max] > $threshold} {
          dict set nets [get_full_name $net] $net
          break
        }
      }
    }
  } else {
    with_output_to_variable text { report_check_types -max_slew -violators }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  set added 0
  foreach {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] || [$db_net isDoNotTouch]} {
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      if {abs($x - $dx) + abs($y - $dy) > $far_um * $dbu} {
        lappend far $pin
      }
    }
    if {![llength $far]} {
      continue
    }
    # A buffer that takes every load only moves the whole wire onto itself.
    # That helps a weak driver such as a scan flop's QN, but not a buffer
    # at least as strong: BUFx6f and BUFx16f drivers of 90 to 180 um
    # single-load wires went to up to 416 ps of slew behind a BUFx4f (run
    # top-route-11).
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $far] == [llength $loads]
        && [drive_strength [[[$driver getInst] getMaster] getName]] >= [drive_strength $buffer_cell]} {
      continue
    }
    incr added
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far \
      -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
      -buffer_name eco_far_$added -net_name eco_far_net_$added
    puts "far loads of $name: [llength $far] onto eco_far_$added"
  }
  return $added
}

# Setup on a path whose gate drives a long wire: the resizer's rebuffering
# failed there (RSZ-0075) and a buffer in the wire's middle made it worse. On
# the slice, the input-budget path from out_ready reached its last levels
# through a NOR2x2 at the east edge that drove a 58 um wire to its OR2 load
# (-3.0 ps routed); moved three quarters of the way to the OR2, the path
# read +13.6 ps on placement estimates against -1.3 ps as placed.
#
# failing_endpoints lists the endpoints under the margin with the parasitics
# loaded (the routed ones). relocate_long_drivers then tries, for each, each
# gate on its worst path whose output wire to the path's next pin is longer
# than far_um, at three quarters of the way to that pin. A move stays if, on
# placement estimates of the whole level, the endpoint gains and neither the
# worst slack nor the total negative slack of the level gets worse;
# otherwise the gate goes back. Returns the gates moved.
proc failing_endpoints {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $path_end endpoint]
  }
  return $ends
}

proc relocate_long_drivers {ends far_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved {}
  if {![llength $ends]} {
    return $moved
  }
  estimate_parasitics -placement
  foreach end $ends {
    set path_end [lindex [find_timing_paths -path_delay max -to $end] 0]
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set from [sta::sta_to_db_pin [lindex $pins $index]]
      set to [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
      if {$from eq "NULL" || $to eq "NULL" || ![$from isOutputSignal] || [$from getInst] eq [$to getInst]} {
        continue
      }
      set inst [$from getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$from getAvgXY] - fx fy
      lassign [$to getAvgXY] - tx ty
      if {abs($tx - $fx) + abs($ty - $fy) <= $far_um * $dbu} {
        continue
      }
      set end_slack [get_property $end slack_max]
      set worst [worst_slack -max]
      set tns [total_negative_slack -max]
      lassign [$inst getLocation] x y
      set nx [expr {$x + round(0.75 * ($tx - $fx))}]
      set ny [expr {$y + round(0.75 * ($ty - $fy))}]
      set nx [expr {min(max($nx, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set ny [expr {min(max($ny, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $nx $ny
      estimate_parasitics -placement
      set new_end [get_property $end slack_max]
      set new_worst [worst_slack -max]
      set new_tns [total_negative_slack -max]
      if {$new_end > $end_slack && $new_worst >= $worst && $new_tns >= $tns} {
        lappend moved $inst
        puts [format "moved %s toward %s: endpoint %.1f to %.1f ps, worst %.1f to %.1f ps (placement estimates)" \
          [$inst getName] [[$to getInst] getName] $end_slack $new_end $worst $new_worst]
      } else {
        $inst setLocation $x $y
        estimate_parasitics -placement
        puts [format "left %s: endpoint %.1f to %.1f ps, worst %.1f to %.1f, tns %.1f to %.1f (placement estimates)" \
          [$inst getName] $end_slack $new_end $worst $new_worst $tns $new_tns]
      }
    }
  }
  return $moved
}
