# Timing of one mode at both corners from the metal ECO's extracted parasitics, with the pins that
# miss the hold margin and those with little setup room listed for flow/eco/metal_repair.tcl. Each
# mode has a session of its own, since read_sdc adds to the constraints in force and func's cuts
# between the clocks would hide the hold of the shift chains.
set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set handle [open $::env(OUT) w]
foreach corner {slow fast} {
  puts $handle [format "slack %s %s setup %.4f hold %.4f" $::env(MODE) $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Pins short of the hold margin, and pins whose setup slack is too small for a delay cell in front
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
  puts $handle [format "miss %s %s %.4f" $::env(MODE) [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_ROOM) -group_path_count 100000 -endpoint_path_count 1] {
  puts $handle [format "tight %s %s %.4f" $::env(MODE) [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $handle
