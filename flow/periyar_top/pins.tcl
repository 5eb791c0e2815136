set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# tile ports, tile t on the t-th quarter of the south edge
set quarter [expr {$die_width / 4}]
for {set tile 0} {$tile < 4} {incr tile} {
  set names {}
  foreach port {tile_in_valid tile_in_ready tile_in_last tile_in_empty tile_out_valid tile_out_ready tile_out_last tile_out_empty} {
    lappend names "$port\[$tile\]"
  }
  for {set bit [expr {64 * $tile}]} {$bit < 64 * $tile + 64} {incr bit} {
    lappend names "tile_in_data\[$bit\]" "tile_out_data\[$bit\]"
  }
  set low [expr {$tile * $quarter + 1}]
  set high [expr {($tile + 1) * $quarter - 1}]
  set_io_pin_constraint -pin_names $names -region bottom:$low-$high
}

# NIC ports on the north edge
set_io_pin_constraint -pin_names [get_ports nic_*] -region top:*

# control through the channel between the east slices
# The window is the middle channel, because M4 and M6 are closed over the
# slices apart from their bands at the die edge.
set slice_top 0
set slice_bottom [$die yMax]
foreach inst {u_slice_2 u_slice_3} {
  set box [[$block findInst $inst] getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set slice_bottom [$box yMin]
  } else {
    set slice_top [$box yMax]
  }
}
set control {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match tile_* $name] && ![string match nic_* $name]} {
    lappend control $name
  }
}
set_io_pin_constraint -pin_names $control \
  -region right:[expr {double($slice_top) / $dbu}]-[expr {double($slice_bottom) / $dbu}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance_in_tracks -min_distance 1 \
  -exclude left:*
