# Mean arrival at the register clock pins of one clock, over all its
# registers or over the clock pins given.
proc mean_arrival {clock_name {property arrival_max_rise} {pins {}}} {
  if {![llength $pins]} {
    set pins [sta::all_registers -clock_pins]
  }
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  if {!$count} {
    error "no $clock_name register among [llength $pins] clock pins"
  }
  return [expr {$total / $count}]
}

# Clock pins of the top's boundary registers: those at the ends of the paths
# that cross a hardened block's pins, fed by its outputs or feeding its
# inputs. The block's own registers are seen only through its view.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc boundary_clock_pins {blocks} {
  set forward {}
  set backward {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend forward $net
      } elseif {[$iterm isInputSignal]} {
        lappend backward $net
      }
    }
  }

  set registers {}
  set seen {}
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[is_register $inst]} {
          dict set registers $inst 1
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set forward $next
  }
  set seen {}
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[is_register $inst]} {
        dict set registers $inst 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set backward $next
  }

  set pins [lmap inst [dict keys $registers] {get_pins [$inst getName]/CLK}]
  if {![llength $pins]} {
    error "no boundary registers found at the pins of $blocks"
  }
  return $pins
}

# mean register arrival of a routed slice from its clock pin, from its final
# report: the arrival at the clock port's loads, which includes the driving
# cell of the slice's SDC, is taken off (it had put the slice registers 50
# to 54 ps late at SS against flat timing, trial top-h)
proc slice_arrival {report kind} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp "registers \\d+ $kind arrival min \\S+ max \\S+ mean (\\S+) ps" $text -> mean]} {
    error "no $kind register arrival in $report"
  }
  if {![regexp "clock port \\S+ loads \\d+ late arrival (\\S+) early arrival (\\S+) ps" $text -> late early]} {
    error "no clock port arrival in $report"
  }
  return [expr {$mean - ($kind eq "late" ? $late : $early)}]
}

proc gate_arrival {gates property} {
  set total 0.0
  foreach gate $gates {
    set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == output"]
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $gates]}]
}

# clock gates that drive a hardened block's clock pin
proc block_gates {blocks} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $blocks} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# delay chain buffers in order, from the names that delay_branch gives
proc chain_buffers {label} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_${label}_(\\d+)\$" [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Takes the last buffer out of a chain and returns the net that now drives
# its sinks.
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

# Adds a buffer after the last one of a chain and returns both nets.
proc extend_chain {last label index} {
  set block [ord::get_db_block]
  set output [[$last findITerm Y] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $last ? [continue] : $iterm}}]
  set buffer [odb::dbInst_create $block [$last getMaster] clkbuf_${label}_$index]
  set net [odb::dbNet_create $block clknet_${label}_$index]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  return [list $output $net]
}

# Mean delay of one buffer of a chain, from the arrivals that the property
# names (arrival_max_rise at SS, arrival_min_rise at FF).
proc chain_step {label {property arrival_max_rise}} {
  set chain [chain_buffers $label]
  if {![llength $chain]} {
    error "no delay chain $label"
  }
  set total 0.0
  foreach buffer $chain {
    set total [expr {$total + [get_property [get_pins [$buffer getName]/Y] $property] \
      - [get_property [get_pins [$buffer getName]/A] $property]}]
  }
  return [expr {$total / [llength $chain]}]
}

# The arrival that a clock balanced to another is judged by: the slow
# corner's unless BALANCE_CORNER names the fast one.
proc balance_property {} {
  if {[info exists ::env(BALANCE_CORNER)] && $::env(BALANCE_CORNER) eq "FF"} {
    return arrival_min_rise
  }
  return arrival_max_rise
}

# Moves a chain's length by the number of its buffers that the offset is
# worth, and returns the nets to route again.
proc trim_chain {label offset {property arrival_max_rise}} {
  set chain [chain_buffers $label]
  set step [chain_step $label $property]
  set count [expr {round($offset / $step)}]
  set count [expr {min($count, [llength $chain] - 1)}]
  puts [format "%s: %d buffers of %.1f ps, offset %.1f ps, %+d buffers" $label [llength $chain] $step $offset [expr {-$count}]]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    lappend nets [bypass_buffer [lindex [chain_buffers $label] end]]
  }
  for {set index 0} {$index < -$count} {incr index} {
    set chain [chain_buffers $label]
    lappend nets {*}[extend_chain [lindex $chain end] $label [llength $chain]]
  }
  return [list [expr {$count * $step}] [lsort -unique $nets]]
}
