source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# ASAP7 has no way to swap masters with different pins in place, so each flop
# is rebuilt as its scan twin under the same name. The reset synchronizers
# use DFFASRHQN, which has no twin, and stay off the chains.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# clock domains
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domain_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}

# rough placement for the chain order
global_placement -skip_io -density 0.65
source $::env(FLOW_DIR)/$design/pins.tcl

# chains by location
# Each domain's flops are ordered along a serpentine of 5.4 um strips. The
# domains follow each other as SCAN_CHAINS lists them, and the whole order is
# cut into chains of equal length, so a chain covers a band of the core. A
# port listed under two domains takes the end of the first and the start of
# the second, joined by a lockup latch.
set strip [expr {round(5.4 * $dbu)}]
proc serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $strip}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

set unchained [dict keys [dict remove $domain_flops {*}[dict keys $::env(SCAN_CHAINS)]]]
if {$unchained ne ""} {
  error "flops on clocks without a chain: $unchained"
}

# ports and the joint order
set ports {}
set sequence {}
foreach {domain domain_ports} $::env(SCAN_CHAINS) {
  if {![dict exists $domain_flops $domain]} {
    error "no flops found in clock domain $domain"
  }
  foreach port $domain_ports {
    if {$port ni $ports} {
      lappend ports $port
    }
  }
  foreach flop [serpentine [dict get $domain_flops $domain] $strip] {
    lappend sequence [list $flop $domain]
  }
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each domain of a mixed chain is a band of its own serpentine. The bands
# are turned so that the wire through each lockup latch is the shortest.
proc join_runs {runs} {
  set best ""
  foreach first [list [lindex $runs 0] [lreverse [lindex $runs 0]]] {
    foreach second [list [lindex $runs 1] [lreverse [lindex $runs 1]]] {
      set gap [distance [lindex $first end] [lindex $second 0]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set joined [list $first $second]
      }
    }
  }
  foreach run [lrange $runs 2 end] {
    set last [lindex $joined end end]
    if {[distance $last [lindex $run end]] < [distance $last [lindex $run 0]]} {
      set run [lreverse $run]
    }
    lappend joined $run
  }
  return $joined
}

set listing [open $out_dir/scan_chains.txt w]
set report [open $out_dir/reports/scan.txt w]
puts $report "scan flops $swapped"
set count [llength $ports]
set total [llength $sequence]
set start 0
set chain 0
foreach port $ports {
  set length [expr {($total - $start) / ($count - $chain)}]
  incr chain
  set runs {}
  set domains {}
  set run {}
  foreach item [lrange $sequence $start [expr {$start + $length - 1}]] {
    lassign $item flop domain
    if {$port ni [dict get $::env(SCAN_CHAINS) $domain]} {
      error "chain $port would take $domain flops, which SCAN_CHAINS does not give it"
    }
    if {$domain ne [lindex $domains end]} {
      if {[llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend domains $domain
    }
    lappend run $flop
  }
  lappend runs $run
  incr start $length
  if {[llength $runs] > 1} {
    set runs [join_runs $runs]
  }

  set in_port [$block findBTerm "scan_in\[$port\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $previous
  }
  set members {}
  set launch_domain ""
  foreach run $runs domain $domains {
    # lockup latch
    # The latch is clocked with the last flop before it and is open while
    # that clock is low, so the next domain's flop still takes the old bit
    # when its own clock edge comes later.
    if {[llength $members]} {
      set launch [lindex $members end]
      set latch_name scan_lockup_${port}_$domain
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] $latch_name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $previous
      lassign [$launch getLocation] x1 y1
      lassign [[lindex $run 0] getLocation] x2 y2
      $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $latch setPlacementStatus PLACED
      puts $listing "$port $latch_name lockup"
      puts $report [format "lockup latch %s on chain %d (%s to %s), from %s to %s, %.1f um apart" \
        $latch_name $port $launch_domain $domain [$launch getName] [[lindex $run 0] getName] \
        [expr {double([distance $launch [lindex $run 0]]) / $dbu}]]
    }
    foreach flop $run {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $listing "$port [$flop getName]"
      lappend members $flop
    }
    set launch_domain $domain
  }

  # The RTL ties the scan output low. Its tie cell and buffer give way to a
  # buffer from the chain's last flop.
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set out_driver [[$out_net getFirstOutput] getInst]
  set tie $out_driver
  if {[string match BUF* [[$out_driver getMaster] getName]]} {
    set tie_net [[$out_driver findITerm A] getNet]
    odb::dbInst_destroy $out_driver
    set tie ""
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_driver\[$port\]"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}[[lindex $members end] getLocation]
  $driver setPlacementStatus PLACED

  puts $report [format "chain %d (%s) %d flops, from %s to %s" $port [join $domains ", "] $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $listing
close $report
global_connect
puts [exec cat $out_dir/reports/scan.txt]

write_db $out_dir/4_scan.odb
