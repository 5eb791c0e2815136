# isolation cells at the slice outputs
# Synthesis merged the four slices' clamps behind the output multiplexers, so
# always-on cells took slice outputs ahead of any clamp and would float with
# the switched rail off. Every slice output pin therefore gets an AND gate of
# its own with the clamps' pass term (see below), fixed for global placement
# in the first free site of the spine row beside the pin (the port stage
# unfixes it, flow/periyar_top/ports.tcl). The net between pin
# and gate is kept from repair buffers. The merged clamps stay behind these
# gates and change nothing.
set block [ord::get_db_block]
set iso_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set iso_width [$iso_master getWidth]

# The RTL's clamps close while the sequencer's enable or the core reset is
# asserted, unless test_mode is high (scan opens the clamps). periyar_top
# keeps that term as the net slice_clamp_enable, and every isolation gate
# takes its inverse, so that in test the slices' outputs, their scan chains
# among them, pass the gates as they pass the RTL's clamps.
set enable_net [$block findNet slice_clamp_enable]
if {$enable_net eq "NULL"} {
  error "no net slice_clamp_enable to take the clamps' enable from"
}

# The gates' pass term is a net of its own, named slice_clamp_pass, behind one
# inverter. Synthesis drives slice_clamp_enable through buffers, and the
# resizer's buffer removal gives the merged net the name of the buffer's
# input, which took the kept name off it in a trial placement. A net driven
# by an inverter keeps its name, since repair buffers only go after it.
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_L] iso_pass_inverter]
set pass_net [odb::dbNet_create $block slice_clamp_pass]
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $pass_net
puts "isolation pass term: net [$pass_net getName] from [$enable_net getName] through [$inverter getName]"

# rows and their occupied spans
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_spans [$row getName] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] {} [$row getOrient]]
}
set rows_at {}
dict for {name span} $row_spans {
  dict lappend rows_at [lindex $span 0] $name
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach name [dict get $rows_at [$box yMin]] {
    set span [dict get $row_spans $name]
    dict set row_spans $name [lreplace $span 4 4 [concat [lindex $span 4] [list [list [$box xMin] [$box xMax]]]]]
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set isolated 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ni $::env(BLACKBOXES)} {
    continue
  }
  set slice_box [$slice getBBox]
  set west [expr {[$slice_box xMax] < [[$block getCoreArea] xMax] / 2}]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    # row beside the pin, first free site from the slice's side
    set best ""
    dict for {name span} $row_spans {
      lassign $span low high
      if {$best eq "" || abs(($low + $high) / 2 - $pin_y) < $best_distance} {
        set best $name
        set best_distance [expr {abs(($low + $high) / 2 - $pin_y)}]
      }
    }
    lassign [dict get $row_spans $best] low high row_low row_high taken orient
    set x [expr {$west ? $row_low : $row_high - $iso_width}]
    while 1 {
      set clash 0
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $iso_width > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        break
      }
      set x [expr {$west ? $x + $site_width : $x - $site_width}]
      if {$x < $row_low || $x + $iso_width > $row_high} {
        error "no free site for the isolation cell of [$slice getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend taken [list $x [expr {$x + $iso_width}]]
    dict set row_spans $best [list $low $high $row_low $row_high $taken $orient]

    # gate between the pin and its loads
    # names without the slice's instance name, which pdngen's -instances
    # would match as a pattern
    set pin_name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    set label iso_slice[string index [$slice getName] end]_$pin_name
    set gate [odb::dbInst_create $block $iso_master $label]
    set isolated_net [odb::dbNet_create $block ${label}_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $isolated_net
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $isolated_net
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $pass_net
    [$gate findITerm Y] connect $isolated_net
    $gate setOrient $orient
    $gate setLocation $x $low
    $gate setPlacementStatus FIRM
    $net setDoNotTouch 1
    incr isolated
  }
}
puts "isolation cells at the slice outputs: $isolated"
