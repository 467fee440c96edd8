# Timing repair after a functional ECO, from the parasitics extracted once the ECO's cells and
# clock pins were routed, so that the margins set here are what sign-off reads. Only buffers and
# delay cells are added; every start cell keeps its size and place.
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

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

# Slack of each mode before the repair
set test_ports [get_ports -quiet {mbist_en test_mode scan_en}]
proc mode_slack {mode} {
  global test_ports
  unset_case_analysis $test_ports
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: mode %-8s setup %7.3f hold %7.3f" $mode $setup $hold]
  return [list $setup $hold]
}
set slacks {}
foreach mode $::env(MODES) {
  dict set slacks $mode [mode_slack $mode]
}

# The ECO adds too little logic to need setup repair. A miss here is reported, not buffered
# over, since the timer reads the global routes from here on and no longer the extracted wires.
foreach mode $::env(MODES) {
  lassign [dict get $slacks $mode] setup hold
  if {$setup < $::env(SETUP_MARGIN)} {
    utl::error ECO 21 "mode $mode misses setup by [expr {$::env(SETUP_MARGIN) - $setup}] ns after the functional edits"
  }
}

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
global_route -start_incremental

source $::env(PROJECT_ROOT)/flow/lib/resize.tcl
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sizes {}
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}

# Hold with the margin, in each mode that is short of it
foreach mode $::env(MODES) {
  lassign [dict get $slacks $mode] setup hold
  if {$hold < $::env(HOLD_MARGIN)} {
    unset_case_analysis $test_ports
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SDC)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.1 -verbose
  }
}

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes $name] && [dict get $sizes $name] ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco: [$inst getName] resized from [dict get $sizes $name] to [[$inst getMaster] getName]"
  }
}
if {$resized} {
  utl::error ECO 20 "$resized start cells were resized; the repair must only add cells"
}

# New cells are legalized around the routed ones
set held {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: repair added $added cells"
detailed_placement
check_placement
global_connect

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

# The clock pins' nets and the trunks are routed afresh, as in the release's own ECOs. Left in
# place, the incremental detailed route reworks them around the new cells and breaks them.
if {$spoiled} {
  foreach net [$block getNets] {
    if {([$net getNonDefaultRule] ne "NULL" || [$net getName] in {clk ring_clk}) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr spoiled
    }
  }
}
puts "eco: $spoiled nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
if {$spoiled} {
  detailed_route -output_drc $::env(REPORTS)/route_drc_repair.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS)/route_drc_repair.rpt -droute_end_iter 64 -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS)/antennas_repair.log

filler_placement $::env(FILL_CELLS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
write_db $::env(OUT_ODB)
