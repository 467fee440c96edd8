# Routed shorts between a signal net and a supply strap, mended on the ECO's database
# The detailed router can end on a short that it repeats in every iteration. Where the signal
# net reaches macro pins beside a strap, those pins get a buffer of their own outside the macro,
# so that the net ends on a cell pin in the rows and its long run no longer has to drop onto
# the macro's pin edge. Every other cell stays where it is, and only the two nets and the decap
# and filler are touched.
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
read_sdc $::env(SDC)
set block [ord::get_db_block]
set supplies {VDD VSS}

# Shorts from the router's report
set shorted {}
set type ""
set handle [open $::env(DRC_REPORT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^violation type: (\S+)} $line -> type]} {
    continue
  }
  if {$type eq "Short" && [regexp {srcs: (.*)$} $line -> sources]} {
    set nets [lmap source $sources {string map {net: ""} $source}]
    set signals {}
    foreach name $nets {
      if {$name ni $supplies} {
        lappend signals $name
      }
    }
    if {[llength $signals] != 1 || [llength $nets] != 2} {
      utl::error FLW 60 "short repair: short between $nets is not a signal against a supply"
    }
    if {[lindex $signals 0] ni $shorted} {
      lappend shorted [lindex $signals 0]
    }
  }
}
close $handle
puts "short repair: [llength $shorted] nets shorted to a supply: $shorted"
if {![llength $shorted]} {
  write_db $::env(OUT_ODB)
  exit
}

remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set index 0
set new_cells {}
foreach name $shorted {
  set net [$block findNet $name]
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {![llength $macro_pins]} {
    utl::error FLW 61 "short repair: $name reaches no macro pin"
  }

  # The buffer stands in the row just outside the macro's pin edge, above the pins' middle
  set x_sum 0
  set y_sum 0
  foreach iterm $macro_pins {
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x_sum / [llength $macro_pins]}]
  set y [expr {$y_sum / [llength $macro_pins]}]
  set macro_box [[[lindex $macro_pins 0] getInst] getBBox]
  set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
  set y [expr {abs($y - [$macro_box yMax]) < abs($y - [$macro_box yMin]) ? [$macro_box yMax] + $keepout : [$macro_box yMin] - $keepout - [$buffer_master getHeight]}]

  set buffer [odb::dbInst_create $block $buffer_master short_repair_buffer_$index]
  set output [odb::dbNet_create $block short_repair_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $macro_pins {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  odb::dbWire_destroy [$net getWire]
  puts "short repair: $name gives [llength $macro_pins] macro pins to short_repair_buffer_$index at\
    ([format %.2f [ord::dbu_to_microns $x]], [format %.2f [ord::dbu_to_microns $y]]) um"
  incr index
}

# The clock pins' nets are routed afresh, as in the ECO, since the incremental detailed route
# otherwise reworks the trunk around the new cells and leaves it open.
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
check_placement
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts "short repair: [$cell getName] legalized at ([format %.2f [ord::dbu_to_microns $x]], [format %.2f [ord::dbu_to_microns $y]]) um"
}
global_connect

# Decap back in the free gaps, before the route. The placer then reads the rows again, or the
# filler after routing would not see the decap.
if {[info exists ::env(DECAP_CELLS)]} {
  source $::env(PROJECT_ROOT)/flow/lib/decap_fill.tcl
  detailed_placement
  check_placement
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_route_drc_short_repair.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/5_route_drc_short_repair.rpt -droute_end_iter 64 -verbose 1
}
set remaining [llength [regexp -all -inline {violation type} [read [set handle [open $::env(REPORTS)/5_route_drc_short_repair.rpt]]]]]
close $handle
puts "short repair: $remaining routing violations left"
if {$remaining > 0} {
  utl::error FLW 62 "short repair: $remaining routing violations left"
}

filler_placement $::env(FILL_CELLS)
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}
check_placement
global_connect
write_db $::env(OUT_ODB)
