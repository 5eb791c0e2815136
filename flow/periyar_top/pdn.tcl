source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core_box [$block getCoreArea]

# The platform leaves M8 and M9 without resistance. Sign-off takes M7's
# 0.4 ohm a square for both, which is 1.0e-2 at their 0.04 um width, so the
# estimate uses that and not the lower figures of the extraction rules.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# supplies
# The slices sit on the switched rail, everything else on the always-on one.
add_global_connection -net VDD -inst_pattern {^(?!u_slice_).*$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_slice_[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# bumps
# A 50 um array centred on the spine and the middle channel, power and ground
# alternating like a chessboard, so each rail's bumps stand about 71 um apart.
# Power bumps over the spine column are VDD, the others VDD_SW.
set bump_pitch 50.0
set slice_boxes {}
foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  lappend slice_boxes [[$block findInst $name] getBBox]
}
set spine_left [microns [[lindex $slice_boxes 0] xMax]]
set spine_right [microns [[lindex $slice_boxes 2] xMin]]
set centre_x [expr {($spine_left + $spine_right) / 2}]
set centre_y [expr {([microns [[lindex $slice_boxes 0] yMax]] + [microns [[lindex $slice_boxes 1] yMin]]) / 2}]
set columns {}
for {set x [expr {$centre_x - 4 * $bump_pitch}]} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
  if {$x > 8} {
    lappend columns $x
  }
}
set rows {}
for {set y [expr {$centre_y - 4 * $bump_pitch}]} {$y < [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
  if {$y > 8} {
    lappend rows $y
  }
}
set bumps {VDD {} VDD_SW {} VSS {}}
foreach x $columns {
  set column [expr {round(($x - $centre_x) / $bump_pitch)}]
  foreach y $rows {
    set row [expr {round(($y - $centre_y) / $bump_pitch)}]
    if {($column + $row) % 2 == 0} {
      dict lappend bumps VSS [list $x $y]
    } elseif {$column == 0} {
      dict lappend bumps VDD [list $x $y]
    } else {
      dict lappend bumps VDD_SW [list $x $y]
    }
  }
}

# grid
# M8 pairs are centred on the middle channel and, at a pitch of about 10 um,
# on both edge channels too, so the rows there reach both rails. A bump row
# lies on every fifth pair. M8 is held to its 2 um maximum width, so only M9
# is sized. M9 pairs run under the bump columns and midway between them over
# the whole die height, so the north and south slices share their switched
# straps. The spine's pairs carry up to twice that width over the spine's
# whole width, because they alone feed the always-on rail. The spine's M8
# carries VDD, and each slice has a grid of its own whose M8 on VDD_SW takes
# over above it.
#
# The spine's M8 straps are 1.2 um wide and 1 um apart, so that a pair fits
# in each channel with room from the slices. The deck wants 1 um beside a
# strap over 1 um wide, and pdngen cut 2 um straps there, leaving the
# channels' rows on M5 straps that reach no M8. To make up for the narrower
# straps the spine has a second, 0.7 um pair midway between any two, except
# where the switched rail's link crosses it. pdngen keeps 2 um between pairs.

# pdngen measures a stripe's offset to the centre line of its first strap
proc first_offset {centre low width spacing pitch} {
  set offset [expr {$centre - $spacing / 2 - $width / 2 - $low}]
  return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

set south_channel [expr {([microns [$core_box yMin]] + [microns [[lindex $slice_boxes 0] yMin]]) / 2}]
set channel_span [expr {$centre_y - $south_channel}]
set m8_pitch [expr {$channel_span / round($channel_span / 10.0)}]

proc build_grid {width} {
  global block columns centre_x centre_y bump_pitch slice_boxes core_box spine_left spine_right m8_pitch
  set spacing 2.0
  set m8_width [expr {min($width, 2.0)}]
  set core_left [microns [$core_box xMin]]
  set core_bottom [microns [$core_box yMin]]
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

  define_pdn_grid -name spine -voltage_domains CORE -pins M9
  add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  set spine_width 1.2
  set spine_spacing 1.0
  add_pdn_stripe -grid spine -layer M8 -width $spine_width -spacing $spine_spacing -pitch $m8_pitch -nets {VDD VSS} \
    -offset [first_offset $centre_y $core_bottom $spine_width $spine_spacing $m8_pitch]
  set half_width 0.7
  set half_offset [first_offset [expr {$centre_y + $m8_pitch / 2}] $core_bottom $half_width $spine_spacing $m8_pitch]
  set below [expr {int(($centre_y - $core_bottom - $half_offset) / $m8_pitch) + 1}]
  add_pdn_stripe -grid spine -layer M8 -width $half_width -spacing $spine_spacing -pitch $m8_pitch -nets {VDD VSS} \
    -offset $half_offset -number_of_straps $below
  add_pdn_stripe -grid spine -layer M8 -width $half_width -spacing $spine_spacing -pitch $m8_pitch -nets {VDD VSS} \
    -offset [expr {$half_offset + ($below + 1) * $m8_pitch}] -number_of_straps [expr {$below - 1}]
  # M9 straps stay within the deck's 2 um maximum (M9.W.5): a width of metal
  # per net is drawn as that many pairs of straps of up to 2 um, spread
  # evenly over the pitch that one wide pair had, each pair centred as that
  # pair was divided. Each set of pairs is one stripe statement: pdngen
  # dropped whole nets' straps where further statements on M9 added straps
  # between those of an earlier one. Pairs keep 1.2 um apart (the deck wants
  # 1 um beside wide M9, M9.S.8).
  #
  # The side pairs stand under the bump columns and midway between them, from
  # the second column on each side, mirrored about the spine. The midway
  # column next to the spine is left out on both sides. Kept on the east
  # alone, it put a VDD_SW strap over the spine's edge, pdngen dropped the
  # spine's last VSS strap beside it, and the spine's M8 ended 6 um short of
  # the rows on that side.
  set side_pairs [expr {2 * int(($spine_left - $core_left) / $bump_pitch)}]
  set side_pitch [expr {$bump_pitch / 2}]
  set m9_max 2.0
  set m9_spacing 1.2
  set count [expr {int(ceil($width / $m9_max - 1e-9))}]
  set strap [expr {floor($width / $count / 0.004 + 1e-6) * 0.004}]
  set small_pitch [expr {$side_pitch / $count}]
  if {$small_pitch < 2 * $strap + 2 * $m9_spacing} {
    error "$count M9 pairs of $strap um do not fit the $side_pitch um pitch"
  }
  set shift [expr {$spacing / 2 + $width / 2 - $m9_spacing / 2 - $strap / 2 - ($count - 1) * $small_pitch / 2}]
  add_pdn_stripe -grid spine -layer M9 -width $strap -spacing $m9_spacing -pitch $small_pitch -nets {VDD_SW VSS} \
    -number_of_straps [expr {$side_pairs * $count}] \
    -offset [expr {[first_offset $centre_x $core_left $width $spacing $side_pitch] + $shift}]
  add_pdn_stripe -grid spine -layer M9 -width $strap -spacing $m9_spacing -pitch $small_pitch -nets {VDD_SW VSS} \
    -number_of_straps [expr {$side_pairs * $count}] \
    -offset [expr {$centre_x + 2 * $side_pitch - $spacing / 2 - $width / 2 - $core_left + $shift}]

  # The spine's pairs carry twice the side width, in as many pairs of straps
  # as the spine holds at the widest, spread over its whole width. Both nets
  # then have a strap near each edge, so that the M8 straps reach the ends of
  # the rows, and under every bump of the spine column.
  set spine_room [expr {$spine_right - $spine_left}]
  set spine_count [expr {int(($spine_room + $m9_spacing) / (2 * ($m9_max + $m9_spacing)))}]
  set spine_strap [expr {floor(min($m9_max, 2.0 * $width / $spine_count) / 0.004 + 1e-6) * 0.004}]
  set spine_pitch [expr {floor(($spine_room - 2 * $spine_strap - $m9_spacing) / ($spine_count - 1) / 0.004) * 0.004}]
  set spine_bundle [expr {($spine_count - 1) * $spine_pitch + 2 * $spine_strap + $m9_spacing}]
  puts [format "M9: %d pairs of %.3f um straps in each %.1f um of the sides, %d pairs of %.3f um in the spine (%.1f um)" \
    $count $strap $side_pitch $spine_count $spine_strap $spine_bundle]
  add_pdn_stripe -grid spine -layer M9 -width $spine_strap -spacing $m9_spacing -pitch $spine_pitch -nets {VDD VSS} \
    -number_of_straps $spine_count \
    -offset [expr {$centre_x - $spine_bundle / 2 + $spine_strap / 2 - $core_left}]
  add_pdn_connect -grid spine -layers {M1 M2}
  add_pdn_connect -grid spine -layers {M2 M5}
  # The via stack from M5 to M8 leaves M6 and M7 pads as tall as the array
  # of cuts. Under the 1.2 and 0.7 um M8 straps those M6 pads stood 1.174 and
  # 0.694 um tall, over M6's 640 nm vertical maximum (M6.W.2), so the array
  # is held to 6 rows at the 0.08 um pitch.
  add_pdn_connect -grid spine -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
  add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

  # M7 picks up the slice's M6 straps. Its vias are spread to the V6 spacing
  # that the deck wants, which the default array misses. At a pitch of
  # 5.4 um, half the first one, the estimated drop at the slice centres fell
  # from 3.24% to 2.58% on VDD_SW and from 3.13% to 2.68% on VSS. A west
  # slice's grid reaches out over its edge channel, which no M9 strap
  # crosses, so that the M8 there belongs to a grid that M9 feeds.
  #
  # The east copies get no halo, because pdngen applied theirs on the spine's
  # side: it kept the spine's M5 or M8 straps 5.67 um away from them, and the
  # rows' last 6 um reached M8 only through their M1 and M2 rails. Their edge
  # channel is kept free of the spine's grid by obstructions on M5 and M8
  # while pdngen runs, since no VDD strap on M9 would reach it there.
  set obstructions {}
  foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} box $slice_boxes {
    if {[microns [$box xMax]] < $centre_x} {
      set halo [list [microns [expr {[$box xMin] - [$core_box xMin]}]] 0 0 0]
    } else {
      set halo {0 0 0 0}
      foreach layer {M5 M8} {
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [$box xMax] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
      }
    }
    define_pdn_grid -name $name -macro -instances $name -grid_over_boundary -voltage_domains CORE \
      -halo $halo
    add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0 -nets {VDD_SW VSS}
    add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing $spacing -pitch $m8_pitch -nets {VDD_SW VSS} \
      -offset [first_offset $centre_y [microns [$box yMin]] $m8_width $spacing $m8_pitch]
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $name -layers {M7 M8}
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
  }

  define_pdn_grid -name peer_sram -macro -cells fakeram_256x128 -halo {2 2 2 2} -voltage_domains CORE
  add_pdn_connect -grid peer_sram -layers {M4 M5}

  pdngen
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  link_switched_rail $m8_pitch $m8_width $spacing
  bridge_ground
}

# The spine's VSS straps on M8 stop short of the slices' VSS straps, which
# pdngen draws in another grid. Each pair that shares a track is joined
# across the gap where their widths overlap, so that the VSS bumps over the
# slices beside the spine also feed the spine's cells. Between the spine's
# own VSS bumps, 100 um apart, the drop otherwise rose to 2.1% along M9.
proc bridge_ground {} {
  global block slice_boxes spine_left spine_right dbu bridge_wire
  set m8 [[ord::get_db_tech] findLayer M8]
  set spine {}
  set sides {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] >= round(($spine_left - 3) * $dbu) && [$box xMax] <= round(($spine_right + 3) * $dbu)} {
        lappend spine $shape
      } else {
        lappend sides $shape
      }
    }
  }
  set bridge_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach inner $spine {
    lassign $inner left bottom right top
    foreach outer $sides {
      lassign $outer side_left side_bottom side_right side_top
      set low [expr {max($bottom, $side_bottom)}]
      set high [expr {min($top, $side_top)}]
      if {$high <= $low} {
        continue
      }
      if {$side_right <= $left && $left - $side_right < round(5 * $dbu)} {
        odb::dbSBox_create $bridge_wire $m8 $side_right $low $left $high STRIPE
      } elseif {$side_left >= $right && $side_left - $right < round(5 * $dbu)} {
        odb::dbSBox_create $bridge_wire $m8 $right $low $side_left $high STRIPE
      }
    }
  }
}

# The west and east slices' switched straps meet only through an M8 strap in
# the first gap of the M8 pattern north of the middle channel. It is drawn
# here, with its V8 cuts at twice the pitch that the deck needs, because
# pdngen reports an unrepairable M5 channel when a VDD_SW stripe joins the
# spine's grid.
proc link_switched_rail {m8_pitch m8_width spacing} {
  global block dbu slice_boxes link_wire
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set cut [$tech findVia VIA89]
  set switched [$block findNet VDD_SW]
  set link_y [expr {([[lindex $slice_boxes 0] yMax] + [[lindex $slice_boxes 1] yMin]) / 2 + round($m8_pitch / 2 * $dbu)}]
  set half [expr {round(($m8_pitch / 2 - $spacing / 2 - $m8_width - 1.0) * $dbu)}]
  set columns {}
  foreach swire [$switched getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  set columns [lsort -integer -index 0 -unique $columns]
  set link_wire [odb::dbSWire_create $switched ROUTED]
  odb::dbSBox_create $link_wire $m8 [lindex $columns 0 0] [expr {$link_y - $half}] \
    [lindex $columns end 1] [expr {$link_y + $half}] STRIPE
  set pitch [expr {round(0.228 * $dbu)}]
  foreach column $columns {
    for {set x [expr {[lindex $column 0] + $pitch / 2}]} {$x < [lindex $column 1]} {incr x $pitch} {
      for {set y [expr {$link_y - $half + $pitch / 2}]} {$y < $link_y + $half} {incr y $pitch} {
        odb::dbSBox_create $link_wire $cut $x $y STRIPE
      }
    }
  }
}

# power estimate
# The statement of work puts the workload at 2 to 3 W/mm2. The upper figure
# is spread over the top's cells, and the SRAMs carry their analysis power on
# top. The slices draw 3.2 W/mm2, because the slice's own sign-off measured
# 81.3 mW for the workload (3.16 W/mm2). The cells are placed roughly for
# this run only.
set power_density 3.0
set slice_density 3.2
set voltage 0.7
read_constraints
global_placement -skip_io -density 0.6
detailed_placement
set_power_activity -global -activity 0
set spine_area [expr {($spine_right - $spine_left) * [microns [$core_box dy]] * 1e-6}]
set top_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    lappend top_cells $inst
  }
}
set cell_power [expr {$power_density * $spine_area / [llength $top_cells]}]
foreach inst $top_cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}
foreach box $slice_boxes name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  set_pdnsim_inst_power -inst $name -power [expr {$slice_density * [microns [$box getDX]] * [microns [$box getDY]] * 1e-6}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 5e-3
  }
}
foreach net {VDD VDD_SW VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0 : $voltage}]
}

# bump feed points
# A bump is fed where its 16 um pad covers a crossing of its net's M9 and M8
# straps that holds V8 cuts, the solver's only nodes on M9. Sign-off gets the
# same points as power sources.
proc bump_sources {net} {
  global block bumps dbu
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set straps {M8 {} M9 {}}
  set cuts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] eq $m9} {
          lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[$box getTechLayer] in [list $m8 $m9]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set half [expr {round(8.0 * $dbu)}]
  set points {}
  foreach bump [dict get $bumps $net] {
    set bump_x [expr {round([lindex $bump 0] * $dbu)}]
    set bump_y [expr {round([lindex $bump 1] * $dbu)}]
    foreach column [dict get $straps M9] {
      lassign $column left bottom right top
      set x [expr {($left + $right) / 2}]
      if {abs($x - $bump_x) > $half} {
        continue
      }
      foreach row [dict get $straps M8] {
        lassign $row row_left row_bottom row_right row_top
        set y [expr {($row_bottom + $row_top) / 2}]
        if {abs($y - $bump_y) > $half || $row_left > $x || $row_right < $x || $bottom > $y || $top < $y} {
          continue
        }
        foreach cut $cuts {
          if {[lindex $cut 0] >= $left && [lindex $cut 0] <= $right && [lindex $cut 1] >= $row_bottom && [lindex $cut 1] <= $row_top} {
            lappend points [list $x $y [expr {$right - $left}]]
            break
          }
        }
      }
    }
  }
  if {$points eq ""} {
    error "no $net strap crosses under a $net bump"
  }
  return [lsort -unique [lsort -integer -index 1 [lsort -integer -index 0 $points]]]
}

# strap width from the drop at the bumps
# The solver hangs a slice's whole current on one node at its centre, which
# it reaches through the slice's own M6 pins, so the drop there takes in the
# spread over the slice that the slice's own share covers. The slices are
# therefore judged at their pins, in a second run with M6 of no resistance,
# and the centre node, which sign-off reads, is shown beside them. The
# widths are tried from the thinnest until the cells and the slice pins of
# every rail stay within the 2.1% share.
proc worst_drop {net sources tag} {
  global block voltage out_dir dbu
  set file [open $out_dir/reports/bumps_$net.csv w]
  foreach point $sources {
    lassign $point x y size
    puts $file [format "%.3f, %.3f, %.3f, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($size) / $dbu}] [expr {$net eq "VSS" ? 0 : $voltage}]]
  }
  close $file
  set voltages $out_dir/reports/ir_$net$tag.csv
  analyze_power_grid -net $net -vsrc $out_dir/reports/bumps_$net.csv -voltage_file $voltages
  set worst {cells 0.0 slices 0.0}
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set node_voltage [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $node_voltage : $voltage - $node_voltage}]
    set kind [expr {[string match {u_slice_[0-3]} [lindex $fields 0]] ? "slices" : "cells"}]
    dict set worst $kind [expr {max([dict get $worst $kind], 100 * $drop / $voltage)}]
  }
  close $file
  return $worst
}

set report [open $out_dir/reports/ir_sizing.txt w]
puts $report "M9 width, worst drop at the top's cells, at the slice pins and at the slice centres"
# Beyond 6 um, four 2 um pairs no longer fit a quarter of the side pitch.
set widths {2.0 4.0 6.0}
set kept ""
foreach width $widths {
  build_grid $width
  set line [format "%4.1f um" $width]
  set judged {}
  set sources {}
  foreach net {VDD VDD_SW VSS} {
    dict set sources $net [bump_sources $net]
    set drops [worst_drop $net [dict get $sources $net] ""]
    set pins {slices 0.0}
    if {$net ne "VDD"} {
      set_layer_rc -layer M6 -resistance 1e-9
      set pins [worst_drop $net [dict get $sources $net] _pins]
      source $platform_dir/setRC.tcl
      set_layer_rc -layer M8 -resistance 1.0e-2
      set_layer_rc -layer M9 -resistance 1.0e-2
    }
    append line [format "  %s %.2f%% / %.2f%% / %.2f%%" $net [dict get $drops cells] [dict get $pins slices] [dict get $drops slices]]
    lappend judged [dict get $drops cells] [dict get $pins slices]
  }
  puts $report $line
  if {[tcl::mathfunc::max {*}$judged] <= 2.1} {
    set kept $width
    break
  }
  if {$width != [lindex $widths end]} {
    odb::dbSWire_destroy $link_wire
    odb::dbSWire_destroy $bridge_wire
    pdngen -ripup
    pdngen -reset
  }
}
if {$kept eq ""} {
  puts $report "no width keeps every rail within the 2.1% share"
} else {
  puts $report [format "kept %.1f um" $kept]
}
close $report
puts [exec cat $out_dir/reports/ir_sizing.txt]
if {$kept eq ""} {
  error "no M9 width keeps the drop from the bumps within the 2.1% share, see $out_dir/reports/ir_sizing.txt"
}

# sign-off's power sources
# They are committed with sign-off's configuration, and must equal those of
# the grid that this stage drew.
set file [open $out_dir/reports/power_sources.toml w]
puts $file "# Generated by flow/periyar_top/pdn.tcl from its bump map and grid: the points"
puts $file "# on M9 under each 16 um bump pad where the net's V8 cuts stand. The grid stage"
puts $file "# fails when this file differs from what it computes."
puts $file "\[power.sources\]"
foreach net {VDD VDD_SW VSS} {
  puts $file "$net = \["
  foreach point [dict get $sources $net] {
    puts $file [format "  \[\"M9\", %.3f, %.3f\]," [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
  }
  puts $file "\]"
}
close $file
set committed signoff/periyar_top.power.toml
if {![file exists $committed] || [exec cat $committed] ne [exec cat $out_dir/reports/power_sources.toml]} {
  error "$committed differs from the power sources of this grid, $out_dir/reports/power_sources.toml"
}

# The isolation gates keep their fixed sites beside the slice pins. Unplaced
# here with the rest, placement had taken 189 of them more than 20 um away,
# up to 134 um, on nets that no repair may buffer (301 ps of slew at
# iso_slice0_bist_busy, run top-route-9).
foreach inst $top_cells {
  if {![$inst isFixed]} {
    $inst setPlacementStatus UNPLACED
  }
}

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}
write_db $out_dir/3_pdn.odb
