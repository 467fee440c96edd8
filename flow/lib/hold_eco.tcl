# Last hold endpoints of a routed database, mended by delay cells at their load pins and an
# incremental route. ENDPOINTS is the union of hold_scan.tcl's rows over the modes. Each
# endpoint gets the smallest cell of the ladder whose hold gain covers its deficit to TARGET,
# within its setup slack less SETUP_MARGIN; an endpoint already behind a cell of this stage
# gets the next cell up. The gains and setup costs are those measured on the partition's
# coefficient-memory inputs (fast and slow corner, signoff's scaled extraction); the rounds of
# the make target time the result again and take any endpoint that is left.
set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set prefix $::env(PREFIX)

# name, hold gain at the fast corner, setup cost at the slow corner (ns)
set ladder {
  {sg13g2_buf_1          0.020 0.08}
  {sg13g2_dlygate4sd1_1  0.040 0.22}
  {sg13g2_dlygate4sd2_1  0.080 0.32}
  {sg13g2_dlygate4sd3_1  0.200 0.63}
}
proc rung {name} {
  set index 0
  foreach entry $::ladder {
    if {[lindex $entry 0] eq $name} {
      return $index
    }
    incr index
  }
  return -1
}

# Worst slacks a pin over the modes and corners. A pin without a setup row has no room.
set hold {}
set setup {}
foreach line [split [read [open $::env(ENDPOINTS)]] \n] {
  lassign [split $line \t] kind pin slack
  if {$kind ni {hold setup}} {
    continue
  }
  if {![dict exists [set $kind] $pin] || $slack < [dict get [set $kind] $pin]} {
    dict set $kind $pin $slack
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set index 0
while {[$block findInst ${prefix}_$index] ne "NULL"} {
  incr index
}
set edits 0
set left {}
dict for {pin slack} $hold {
  set deficit [expr {$::env(TARGET) - $slack}]
  set setup_slack [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : "none"}]
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq "" || $setup_slack eq "none"} {
    lappend left $pin
    puts [format "hold eco: %s left, hold %.3f ns: %s" $pin $slack \
      [expr {$sta_pin eq "" ? "a port, not mended here" : "no setup slack known"}]]
    continue
  }
  dict set setup $pin $setup_slack
  set room [expr {$setup_slack - $::env(SETUP_MARGIN)}]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"]
  set driver_cell [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
  # A cell of this stage already drives the pin: the next rung up, on its own gain and cost
  set first 0
  if {$driver_cell ne "" && [string match ${prefix}_* [get_full_name $driver_cell]]} {
    set current [rung [get_property $driver_cell ref_name]]
    set first [expr {$current + 1}]
    lassign [lindex $::ladder $current] current_name current_gain current_cost
    set deficit [expr {$deficit + $current_gain}]
    set room [expr {$room + $current_cost}]
  }
  set chosen ""
  foreach entry [lrange $::ladder $first end] {
    lassign $entry name gain cost
    if {$cost > $room} {
      break
    }
    set chosen $name
    if {$gain >= $deficit} {
      break
    }
  }
  if {$chosen eq ""} {
    lappend left $pin
    puts [format "hold eco: %s left, hold %.3f ns, setup %.3f ns leaves no room" $pin $slack [dict get $setup $pin]]
    continue
  }
  if {$first > 0} {
    puts [format "hold eco: %s, hold %.3f ns: %s becomes %s" $pin $slack [get_full_name $driver_cell] $chosen]
    replace_cell $driver_cell $chosen
  } else {
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $chosen -load_pins $sta_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    puts [format "hold eco: %s, hold %.3f ns, setup %.3f ns: %s_%d (%s)" $pin $slack [dict get $setup $pin] \
      $prefix $index $chosen]
    incr index
  }
  incr edits
}
puts "hold eco: $edits edits, [llength $left] endpoints left"
if {$edits == 0} {
  exit 0
}

# Routed cells stay where they are while the new ones find legal places
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement
global_connect
if {[info exists ::env(DECAP_CELLS)]} {
  source $::env(PROJECT_ROOT)/flow/lib/decap_fill.tcl
  detailed_placement
  check_placement
}

# Wires of the nets whose pins changed or moved, and the clock nets that the ECO routes afresh
set spoiled 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set clock [expr {$name in $::env(CLOCK_NETS) || ($::env(NDR_NETS) && [$net getNonDefaultRule] ne "NULL")}]
  if {$clock || ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr spoiled
  }
}
puts "hold eco: $spoiled nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_hold_eco.rpt
detailed_route -output_drc $::env(REPORTS)/5_route_drc_hold_eco.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/5_route_drc_hold_eco.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS)/hold_eco_antennas.log
set drc $::env(REPORTS)/5_route_drc_hold_eco.rpt
if {[file exists $drc] && [file size $drc] > 0} {
  utl::error FLW 60 "hold eco: routing violations left, see 5_route_drc_hold_eco.rpt"
}

filler_placement $::env(FILL_CELLS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
write_db $::env(OUT_ODB)
puts "hold eco: written $::env(OUT_ODB)"
