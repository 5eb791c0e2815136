set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# keep-outs lifted
# The blockages beside the spine were for the global placer. Legalization
# needs the channel rows for the port buffers.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# isolation gates
# The gates at the slice pins were fixed for global placement, which would
# have pulled them from their pins (see the grid stage). From here on they
# are placed cells: the gates stand side by side, and a repair that sizes one
# up leaves legalization to shift it or its neighbour. Fixed, they overlapped
# after the tree stage's setup repair sized iso_slice2_out_valid up at commit
# 6c4e2f0 (DPL-0033).
set unfixed 0
foreach inst [$block getInsts] {
  if {[string match iso_slice* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr unfixed
  }
}
puts "isolation gates placed, no longer fixed: $unfixed"
if {$unfixed == 0} {
  error "no fixed isolation gate found"
}

# port buffers at their pins
# The port registers stay in the spine. Moved to their pins in a trial, they
# took their scan and clock wires into the channels, and global routing
# overflowed along the south and north edges (18,662, against 822 without
# rows in the channels). Each port's own buffer stands at its pin instead, so
# that no input pin drives the wire across a slice from the SDC's driving
# cell and no output pin is driven from the spine, and the repair below
# buffers the wire between buffer and register.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
}

# outputs held by case analysis
# buffer_ports passes over an output that the functional SDC holds constant,
# such as scan_out[15:0] behind their test_mode gates, which then drove the
# pin and the wire to it straight from the spine. Each gets a port buffer
# here, placed at its pin below like the others. The port keeps its net and
# the driver moves to a new one: moved to a new net, the port left its name
# on the driver's net, and the written netlist joined the two (16 loops and
# 16 fighting drivers on scan_out in sign-off's structure check, run
# top-route-11).
set held_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "output_held$held_outputs"]
  set inner [odb::dbNet_create $block "output_held_net$held_outputs"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr held_outputs
}
puts "port buffers for outputs held by case analysis: $held_outputs"

set rows [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_row [lindex $rows 0]
set north_row [lindex $rows end]
set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {clk axi_clk test_mode}} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    lappend skipped $name
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  if {[$pin yMin] <= [$core yMin]} {
    set y $south_row
  } elseif {[$pin yMax] >= [$core yMax]} {
    set y $north_row
  } else {
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMax] - $width}]
  }
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port buffers at their pins: $moved, without a port buffer: [llength $skipped] ([join $skipped { }])"

# output registers at the spine's end nearest their pin
# An output port's register feeds its pin through at most a few buffers and
# inverters, and the budget outside leaves that path about half a cycle.
# Global placement weighs the register's pin net no more than its scan and
# control nets, and at commit 6c4e2f0 it put the registers of
# tile_out_last[3:0] and tile_out_empty[3:0], whose pins are on the south
# edge, at y 275 to 280 um between the NIC's registers that their scan chain
# runs through: the path to the pin crossed the die and came out of the
# detailed route 115 ps short at SS. A register more than register_reach_um
# from the spine's end on its pin's side is moved there, along the spine,
# with the buffers and inverters between it and its port buffer;
# legalization below finds their sites, and the repair buffers the
# register's other nets.
set register_reach_um 60
set reach [expr {$register_reach_um * [$block getDbUnitsPerMicron]}]
set pulled 0
set farthest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin yMin] <= [$core yMin]} {
    set target $south_row
  } elseif {[$pin yMax] >= [$core yMax]} {
    set target $north_row
  } else {
    continue
  }
  # back from the port buffer through buffers and inverters; where one of
  # them also drives other loads, those get the longer wire
  set chain {}
  set register ""
  set inst $buffer
  while {$register eq ""} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set previous [$driver getInst]
    if {[$previous findITerm CLK] ne "NULL"} {
      set register $previous
    } elseif {[regexp {^(BUF|INV)x} [[$previous getMaster] getName]]} {
      lappend chain $previous
      set inst $previous
    } else {
      break
    }
  }
  if {$register eq "" || [$register getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$register getLocation] rx ry
  set distance [expr {abs($ry - $target)}]
  if {$distance <= $reach} {
    continue
  }
  foreach cell [concat [list $register] $chain] {
    $cell setLocation [lindex [$cell getLocation] 0] $target
  }
  set farthest [expr {max($farthest, $distance)}]
  incr pulled
}
puts "output registers moved to the spine's end on their pin's side: $pulled, farthest [expr {$farthest / [$block getDbUnitsPerMicron]}] um"

# test_mode
# The functional SDC holds test_mode at 0, so buffer_ports passes over it and
# the slices' clock gates hung on the bare pin (1.2 ns of slew). It gets a
# port buffer here and is freed for the repair below, then held again.
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set test_loads [lmap iterm [$test_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] test_mode_buffer]
set buffered [odb::dbNet_create $block test_mode_buffered]
foreach iterm $test_loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$test_buffer findITerm A] connect $test_net
[$test_buffer findITerm Y] connect $buffered
set pin [$test_port getBBox]
$test_buffer setLocation [expr {[$core xMax] - [[$test_buffer getMaster] getWidth]}] \
  [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_height) * $row_height}]
$test_buffer setPlacementStatus PLACED
unset_case_analysis [get_ports test_mode]

# wires from the pins to the spine
# Legalization still lengthens some of these wires, hence the margins.
# Global placement weighed slack with the port buffers in the spine, so the
# paths that now cross a channel are repaired for setup once here.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp

# Repair put its buffers on the wires' routes, many over a slice, and
# legalization moves them up to the rows. A second repair sees the wires as
# they are after that move.
detailed_placement -max_displacement {180 180}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
