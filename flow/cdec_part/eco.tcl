# ECO on the routed partition: drive and hold repair from the extracted parasitics, then
# incremental routing
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# Parasitics extracted in a session of their own, since extract_parasitics drops the
# router's patches from the wires that the ECO keeps
read_spef -corner slow $results/eco_before.spef
read_spef -corner fast $results/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Each net's pins and their places, to find the wires that the edits spoil
set block [ord::get_db_block]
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

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
global_route -start_incremental

# Nets near their limits
# signoff times the slow corner with the extracted capacitance 12% up, which takes a few
# long nets of weak flops and gates over their limits. Every net over 0.2 pF or 2.2 ns
# with nominal wires gets a buffer beside its driver for all of its loads. At 6.25 ns such a
# gate costs a path over 1 ns before it reaches a limit, so a grade gives lower bounds
# (DRIVE_LIMITS, pF and ns).
lassign [expr {[info exists ::env(DRIVE_LIMITS)] ? $::env(DRIVE_LIMITS) : {0.2 2.2}}] drive_cap drive_slew
set_max_capacitance $drive_cap [current_design]
set_max_transition $drive_slew [current_design]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/eco_limits.rpt
set weak {}
set handle [open $::env(REPORTS)/eco_limits.rpt]
foreach line [split [read $handle] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0 || [llength $driver] != 1} {
    continue
  }
  dict set weak [get_full_name $net] [list $net $driver]
}
close $handle
set count 0
foreach {name entry} $weak {
  lassign $entry net driver
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
    -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_drive_$count -net_name eco_drive_net_$count
  incr count
}
set_max_capacitance 1.0 [current_design]
set_max_transition 10.0 [current_design]
puts "eco: $count nets over $drive_cap pF or $drive_slew ns get a buffer at the driver"

# Hold from the extracted parasitics
# The flow repaired hold against its own estimate of the wires. Each mode is repaired again
# here with a margin for the final extraction, which sees the ECO's own few wires too.
source $::env(PROJECT_ROOT)/flow/lib/resize.tcl
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach mode {func mbist shift} {
  unset_case_analysis [get_ports {mbist_en test_mode scan_en}]
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(PART_SDC)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.1 -verbose
}
unset_case_analysis [get_ports {mbist_en test_mode scan_en}]
set ::SIGNOFF_MODE func
read_sdc $::env(PART_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Routed cells stay where they are while the new ones and the antenna diodes find legal
# places, so that only their nets need new wires. Moved neighbours cost the clock trunks
# their rule in the incremental global route and left wires short of their pins.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement
global_connect

# Decap
# remove_fillers took the decap out with the filler, so a grade that places decap before routing
# (DECAP_CELLS) puts it back in the free gaps before the ECO's route. The placer then reads the
# rows again, or the filler after routing would not see the decap.
if {[info exists ::env(DECAP_CELLS)]} {
  source $::env(PROJECT_ROOT)/flow/lib/decap_fill.tcl
  detailed_placement
  check_placement
}

# Wires of the nets whose pins changed or moved
set spoiled 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr spoiled
  }
}

# The clock pins' nets are routed afresh. Left in place, the incremental detailed route
# reworked the clk trunk around the new cells and left its first buffer unconnected.
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr spoiled
  }
}
puts "eco: $spoiled nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1

# Antennas on the new wires, as in the flow's routing stage
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
write_db $results/6_1_fill.odb
