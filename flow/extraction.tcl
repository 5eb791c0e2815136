# Extraction of a routed level, shared by the final and ECO stages.

# The scan stage named its chain output buffers with plain brackets
# (scan_out_driver[N]). Written to SPEF they came back as escaped names that
# match no instance, which left their nets without parasitics, so they are
# renamed before any extraction.
proc rename_scan_drivers {block} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {scan_out_driver\[*\]} $name]} {
      $inst rename [string map {[ _ ] {}} $name]
    }
  }
}

# The platform's rules hold one process corner, so one SPEF serves the slow,
# typical and fast timing sessions.
proc extract_routed {spef} {
  global platform_dir
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  # the header's write date is fixed, so that the file repeats
  exec sed -i {1,20s/^\*DATE .*/*DATE "Thu Jan 1 00:00:00 1970"/} $spef
}
