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

# the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
# is sized. M9 pairs run under every bump column and midway between them over
# the whole die height, so the north and south slices share their switched
# straps. The spine's pairs carry up to twice that width, short of their
# neighbours and of the spine's width, because they alone feed the always-on
# rail. The spine's M8 carries VDD, and each slice has a grid of its own
# whose M8 on VDD_SW takes over above it.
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
  # pair was divided. Single straps of 6 um, and 12 um in the spine, broke
  # the rule in the earlier grid. Each set of pairs is one stripe statement:
  # pdngen dropped whole nets' straps where further statements on M9 added
  # straps between those of an earlier one. The spine's pairs stand at the
  # least pitch that keeps pairs 1.2 um apart (the deck wants 1 um beside
  # wide M9, M9.S.8), within the room between the nearest side pairs.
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
    -offset [expr {$centre_x + $side_pitch - $spacing / 2 - $width / 2 - $core_left + $shift}]
  set spine_width [expr {min(2 * $width, $bump_pitch / 2 - 2 * $spacing - $width, ($spine_right - $spine_left - $spacing) / 2)}]
  set spine_room [expr {$side_pitch + $small_pitch - 2 * $strap - 3 * $m9_spacing}]
  set spine_count [expr {int(ceil($spine_width / $m9_max - 1e-9))}]
  while {$spine_count > 1 && 2 * $spine_count * $m9_max + (2 * $spine_count - 1) * $m9_spacing > $spine_room} {
    incr spine_count -1
  }
  set spine_strap [expr {floor(min($m9_max, $spine_width / $spine_count) / 0.004 + 1e-6) * 0.004}]
  set spine_pitch [expr {2 * ($spine_strap + $m9_spacing)}]
  set spine_bundle [expr {$spine_count * $spine_pitch - $m9_spacing}]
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
  # from 3.24% to 2.58% on VDD_SW and from 3.13% to 2.68% on VSS. Each slice's grid
  # reaches out over its edge channel on the west or east, which no M9 strap
  # crosses, so that the M8 there belongs to a grid that M9 feeds.
  foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} box $slice_boxes {
    if {[microns [$box xMax]] < $centre_x} {
      set halo [list [microns [expr {[$box xMin] - [$core_box xMin]}]] 0 0 0]
    } else {
      set halo [list 0 0 [microns [expr {[$core_box xMax] - [$box xMax]}]] 0]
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
  link_switched_rail $m8_pitch $m8_width $spacing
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
# is spread over each slice and over the top's cells, and the SRAMs carry
# their analysis power on top. The cells are placed roughly for this run only.
set power_density 3.0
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
  set_pdnsim_inst_power -inst $name -power [expr {$power_density * [microns [$box getDX]] * [microns [$box getDY]] * 1e-6}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 5e-3
  }
}
foreach net {VDD VDD_SW VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0 : $voltage}]
}

# strap width from the drop at the bumps
# Each bump feeds every strap point under a 16 um pad. The solver hangs a
# block's whole current on one node at its centre, which overstates the drop
# at the slices and SRAMs, so the widths are judged by the drop at the top's
# cells. They are tried from the thinnest until both of the cells' rails stay
# within the 2.1% share, and the widest is kept if none does.
proc worst_drop {net} {
  global block bumps voltage out_dir
  set sources $out_dir/reports/bumps_$net.csv
  set file [open $sources w]
  foreach bump [dict get $bumps $net] {
    puts $file "[lindex $bump 0], [lindex $bump 1], 16, [expr {$net eq "VSS" ? 0 : $voltage}]"
  }
  close $file
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/reports/ir_$net.csv
  set worst {cells 0.0 blocks 0.0}
  set file [open $out_dir/reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set node_voltage [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $node_voltage : $voltage - $node_voltage}]
    set kind [expr {[[[$block findInst [lindex $fields 0]] getMaster] isBlock] ? "blocks" : "cells"}]
    dict set worst $kind [expr {max([dict get $worst $kind], 100 * $drop / $voltage)}]
  }
  close $file
  return $worst
}

set report [open $out_dir/reports/ir_sizing.txt w]
puts $report "M9 width, worst drop at cells and at block centres"
# Beyond 6 um, four 2 um pairs no longer fit a quarter of the side pitch.
set widths {2 4 6}
foreach width $widths {
  build_grid $width
  set line [format "%4.1f um" $width]
  set cell_drops {}
  foreach net {VDD VDD_SW VSS} {
    set drops [worst_drop $net]
    append line [format "  %s %.2f%% / %.2f%%" $net [dict get $drops cells] [dict get $drops blocks]]
    lappend cell_drops [dict get $drops cells]
  }
  puts $report $line
  if {[tcl::mathfunc::max {*}$cell_drops] <= 2.1 || $width == [lindex $widths end]} {
    break
  }
  odb::dbSWire_destroy $link_wire
  pdngen -ripup
  pdngen -reset
}
close $report
puts [exec cat $out_dir/reports/ir_sizing.txt]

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
