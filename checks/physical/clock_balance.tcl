# Clock arrival at the four partitions' clock pins, slow corner, from the final parasitics
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}

proc pin_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "FAIL clock-balance: no pin $pin_name"
    exit 1
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    puts "FAIL clock-balance: no clock arrives at $pin_name"
    exit 1
  }
  return [expr {$latest * 1e9}]
}

sta::worst_slack_cmd max
set failed 0
foreach clock {clk ring_clk} {
  set arrivals [lmap part {u_part0 u_part1 u_part2 u_part3} {pin_arrival $part/$clock}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set verdict [expr {$spread <= $::env(BOUND) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s clock-balance %s: partitions 0 to 3 at %s ns, spread %.3f ns (at most %s)" $verdict $clock \
    [join [lmap value $arrivals {format %.3f $value}] " "] $spread $::env(BOUND)]
}
exit $failed
