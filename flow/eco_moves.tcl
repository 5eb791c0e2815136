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

# Nets with a standard-cell pin whose slew lies over the threshold, worst
# first. The macros' pins are left to repair_design.
proc slew_nets {threshold} {
  set found {}
  foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $threshold} {
      lappend found [list $worst $net]
    }
  }
  return [lmap item [lsort -real -decreasing -index 0 $found] {lindex $item 1}]
}

proc buffer_far_loads {buffer_cell far_um {margin 0} {repeater_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The names of the new cells and nets start with ::eco_buffer_prefix, so
  # that each ECO round's cells can be told by name.
  set prefix [expr {[info exists ::eco_buffer_prefix] ? $::eco_buffer_prefix : "eco_far"}]
  set threshold [expr {$::env(ECO_SLEW_LIMIT_PS) * (100 - $margin) / 100.0}]
  set nets {}
  foreach net [slew_nets $threshold] {
    dict set nets [get_full_name $net] $net
  }
  set obstacles [expr {$repeater_um > 0 ? [block_boxes] : {}}]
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
    set strong [expr {[drive_strength [[[$driver getInst] getMaster] getName]] >= [drive_strength $buffer_cell]}]
    # A level can ask for repeaters on a long wire (repeater_um > 0): the
    # far loads' wire is split into pieces of at most repeater_um, each
    # driven by a new buffer, from the driver toward the far loads' centre.
    # The first piece starts beside the driver only when a buffer there
    # helps: some loads are near (they stay on the driver) or the driver is
    # weaker than the buffer. At the top, a net the rule above had left on
    # its driver kept 611.7 ps at the output buffer of tile_out_last[3]
    # (run top-route-12).
    set points {}
    if {$repeater_um > 0} {
      set cx 0
      set cy 0
      foreach pin $far {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set cx [expr {$cx + double($x) / [llength $far]}]
        set cy [expr {$cy + double($y) / [llength $far]}]
      }
      set points [repeater_points $dx $dy [expr {round($cx)}] [expr {round($cy)}] \
        [expr {round($repeater_um * $dbu)}] $obstacles]
    }
    if {[llength $far] < [llength $loads] || !$strong} {
      set points [linsert $points 0 [list $dx $dy]]
    }
    if {![llength $points]} {
      continue
    }
    # The buffers go in from the loads' end: each takes the pins that the
    # one after it (or the far loads) hangs on.
    set targets $far
    set count [llength $points]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $points $index] px py
      incr added
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $targets 0]] -load_pins $targets \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      set new_driver [[[sta::sta_to_db_pin [lindex $targets 0]] getNet] getFirstOutput]
      if {$new_driver eq "NULL" || [[$new_driver getInst] getMaster] ne [[ord::get_db] findMaster $buffer_cell]} {
        error "no new $buffer_cell drives the far loads of $name"
      }
      set targets [get_pins [[$new_driver getInst] getName]/A]
    }
    puts "far loads of $name: [llength $far] behind $count buffers"
  }
  return $added
}

# Repeater places on the way from (x0, y0) to (x1, y1), every piece at most
# piece long. A buffer can stand in rows only, and a wire straight across a
# slice has none under it: there the repair's buffers were legalized to the
# slice's edges, and one 190 um hop across the south-east slice drove
# tile_out_last[3]'s output buffer at 430 ps (592.8 ps after the ECO, run
# top-route-13). The candidate routes are the two L-shaped ones and those
# that run along a channel between the large blocks (the spine, the
# centre and edge channels). The shortest route on which every place lies
# in rows, within half a piece of where it is due, is taken; failing that,
# the one with the fewest places left out.
# outlines of the macros and hardened blocks, and of the large ones alone
proc block_boxes {} {
  set block [ord::get_db_block]
  set blocks {}
  set large {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend blocks $rect
      if {[$box getDX] > 100 * [$block getDbUnitsPerMicron] && [$box getDY] > 100 * [$block getDbUnitsPerMicron]} {
        lappend large $rect
      }
    }
  }
  return [list $blocks $large]
}

proc repeater_points {x0 y0 x1 y1 piece obstacles} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $obstacles blocks large
  set routes [list \
    [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
  foreach x [channel_centres $large 0 2 [$core xMin] [$core xMax]] {
    lappend routes [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
  }
  foreach y [channel_centres $large 1 3 [$core yMin] [$core yMax]] {
    lappend routes [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
  }
  set best {}
  set best_missing -1
  set best_length 0
  foreach route $routes {
    set length [route_length $route]
    set pieces [expr {int(ceil(double($length) / $piece))}]
    if {$pieces < 2} {
      return {}
    }
    set points {}
    set missing 0
    set step [expr {double($piece) / 10}]
    for {set index 1} {$index < $pieces} {incr index} {
      set want [expr {double($length) * $index / $pieces}]
      set found {}
      for {set shift 0} {$shift <= 5 && ![llength $found]} {incr shift} {
        foreach sign {1 -1} {
          set at [expr {$want + $sign * $shift * $step}]
          if {$at <= 0 || $at >= $length} {
            continue
          }
          set point [route_point $route $at]
          if {![inside_any $point $blocks]} {
            set found $point
            break
          }
        }
      }
      if {[llength $found]} {
        lappend points $found
      } else {
        incr missing
      }
    }
    if {$best_missing < 0 || $missing < $best_missing || ($missing == $best_missing && $length < $best_length)} {
      set best $points
      set best_missing $missing
      set best_length $length
    }
  }
  return $best
}

# centres of the gaps between the large blocks along one axis (low and
# high are the indices of a box's edges on it)
proc channel_centres {boxes low high from to} {
  set edges [lsort -integer -index 0 [lmap box $boxes {list [lindex $box $low] [lindex $box $high]}]]
  set centres {}
  set reach $from
  foreach edge $edges {
    lassign $edge start end
    if {$start > $reach} {
      lappend centres [expr {($reach + $start) / 2}]
    }
    set reach [expr {max($reach, $end)}]
  }
  if {$to > $reach} {
    lappend centres [expr {($reach + $to) / 2}]
  }
  return $centres
}

proc route_length {route} {
  set length 0
  for {set index 1} {$index < [llength $route]} {incr index} {
    lassign [lindex $route [expr {$index - 1}]] xa ya
    lassign [lindex $route $index] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

proc route_point {route at} {
  for {set index 1} {$index < [llength $route]} {incr index} {
    lassign [lindex $route [expr {$index - 1}]] xa ya
    lassign [lindex $route $index] xb yb
    set part [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$at <= $part || $index == [llength $route] - 1} {
      set fraction [expr {$part > 0 ? min(1.0, double($at) / $part) : 0}]
      return [list [expr {round($xa + $fraction * ($xb - $xa))}] [expr {round($ya + $fraction * ($yb - $ya))}]]
    }
    set at [expr {$at - $part}]
  }
}

proc inside_any {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      return 1
    }
  }
  return 0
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
