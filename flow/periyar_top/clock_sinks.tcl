# far clock sinks
# The tree builder gave axi_clk no leaf buffers, and in a trial AXI registers
# hung 90 um from their buffer with 87 ps of slew at SS. Register clock pins
# more than 30 um from their driver get buffers of their own, one for each
# cluster of them, which the balancing below then includes. A lone far pin
# gets one too: left on its net, the AXI write-valid register's clock pin
# had 147 ps of slew at TT (run top-route-8).
# Each such buffer is a sibling of the net's driver, on the driver's input
# net, so that its registers stay at the depth of the tree they were on.
# Hung below the driver instead, they came a buffer late: the tile ports'
# valid registers 79 ps after the port registers' mean at SS, and the AXI
# reset synchronizer 97 ps after the scan clock's mean, where its removal
# check in shift failed by 15.4 ps (run top-route-8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set reach [expr {round(30 * $dbu)}]
set span [expr {round(20 * $dbu)}]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $iterm
      }
    }
  }
  # far sinks in clusters of at most 20 um across, each with a buffer at
  # its centroid
  while {[llength $far]} {
    lassign [[[lindex $far 0] getInst] getLocation] seed_x seed_y
    set cluster {}
    set rest {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_far_$added]
    set branch [odb::dbNet_create $block clknet_far_$added]
    $branch setSigType CLOCK
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "leaf buffers for far clock sinks: $added"
