# cell mirroring in a session of its own
# optimize_mirroring takes different cells from the same placement from one
# session to the next: two builds of the top at one commit, equal up to its
# legalized placement, mirrored 10,518 and 10,519 cells (run record of the
# top's rebuild). On a database read afresh it repeats, so it runs in a
# child session, and the orientations that it chose are set here by name.
proc mirror_cells {} {
  global out_dir
  set block [ord::get_db_block]
  write_db $out_dir/mirror_in.odb
  set ::env(MIRROR_DB) $out_dir/mirror_in.odb
  set ::env(MIRROR_LIST) $out_dir/mirror_cells.txt
  exec openroad -no_init -exit -threads 1 $::env(FLOW_DIR)/mirror_session.tcl \
    >> $out_dir/logs/mirror.log 2>@1
  set file [open $out_dir/mirror_cells.txt]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirroring names $name, which is not in the design"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  close $file
  file delete $out_dir/mirror_in.odb
  puts "cells mirrored: $count"
}
