read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set file [open $::env(MIRROR_LIST) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $file [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
close $file
