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

# NIC ports spread along the north edge
# Left to the pin placer, all 279 took the 26 um over the spine, and their
# port buffers and the receive inputs' hold chains (about six BUFx2 a bit)
# filled the spine's north end beside peer-list SRAM 0, where global routing
# overflowed. They are moved 0.54 um apart, centred on the spine, in the pin
# sizes that the placer gave each layer.
set nic_control {}
foreach port [lsort -dictionary [lmap port [get_ports nic_*] {get_full_name $port}]] {
  if {![string match nic_*_data* $port]} {
    lappend nic_control $port
  }
}
set nic_ports {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit == 64} {
    lappend nic_ports {*}$nic_control
  }
  lappend nic_ports "nic_rx_data\[$bit\]" "nic_tx_data\[$bit\]"
}

set pin_sizes {}
foreach port $nic_ports {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  dict set pin_sizes [[$box getTechLayer] getName] [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
}

set nic_pitch 0.54
set spine_left [[[$block findInst u_slice_1] getBBox] xMax]
set spine_right [[[$block findInst u_slice_3] getBBox] xMin]
set x [expr {($spine_left + $spine_right) / 2.0 / $dbu - ([llength $nic_ports] - 1) * $nic_pitch / 2}]
set y [expr {double([$die yMax]) / $dbu}]
set index 0
foreach port $nic_ports {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
  set x [expr {$x + $nic_pitch}]
  incr index
}
