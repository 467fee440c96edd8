# Hold endpoints of a routed database in one mode at one corner, timed as sign-off times them:
# one corner a session (with several loaded, a reference pin's latency mixes the corners), the
# database's own extraction with the capacitance scaled for the corner (SPEF).
# Writes OUT: a first line with the worst slacks, a 'hold' row for each hold endpoint under
# MARGIN, and at the slow corner a 'setup' row with the setup slack of each of those endpoints
# and of the endpoints in the hold rows of SETUP_FOR (the fast corner's scan).
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 61 "hold scan: no pin or port $name"
  }
  return $pin
}

# sta::worst_slack_cmd gives seconds
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set out [open $::env(OUT) w]
puts $out [format "# mode %s corner %s worst hold %.4f setup %.4f" $::env(MODE) $::env(CORNER) $worst_hold $worst_setup]
# The paths of one search are read before the next search, which frees them
set pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(MARGIN)] {
  set name [get_full_name [get_property $path endpoint]]
  puts $out [format "hold\t%s\t%.4f" $name [get_property $path slack]]
  dict set pins $name 1
}
set count [dict size $pins]
if {$::env(CORNER) eq "slow"} {
  if {[info exists ::env(SETUP_FOR)] && [file exists $::env(SETUP_FOR)]} {
    foreach line [split [read [open $::env(SETUP_FOR)]] \n] {
      if {[lindex [split $line \t] 0] eq "hold"} {
        dict set pins [lindex [split $line \t] 1] 1
      }
    }
  }
  foreach name [dict keys $pins] {
    set paths [find_timing_paths -path_delay max -to [endpoint $name]]
    # No setup path: the endpoint has no setup check, and a delay costs nothing
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
    puts $out [format "setup\t%s\t%.4f" $name $slack]
  }
}
close $out
puts [format "hold scan: mode %s, %s corner, worst hold %.3f ns, worst setup %.3f ns, %d endpoints under %s ns" \
  $::env(MODE) $::env(CORNER) $worst_hold $worst_setup $count $::env(MARGIN)]
