# Functional ECO on a released database: the changed registers' cones from the patch, dead
# cells swept, new registers into the scan chains, only new cells placed and only their nets
# routed again
set_thread_count $::env(THREADS)
read_db $::env(START_ODB)
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/eco/apply.tcl

# Each net's pins and their places, to find the wires that the edits spoil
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
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Edits
source $::env(PATCH)
eco::sweep
eco::stitch
eco::limit_fanout
eco::place_new
eco::connect_clocks
puts "eco: [llength $eco::added] cells added, [llength $eco::removed] removed"
set handle [open $::env(REPORTS)/eco_cells.txt w]
foreach inst $eco::added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $eco::removed {
  puts $handle "removed $name"
}
close $handle

# Every start cell stays where it is, and only the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement
global_connect

# Wires of the nets whose pins changed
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

global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_functional.rpt
detailed_route -output_drc $::env(REPORTS)/route_drc_functional.rpt -droute_end_iter 64 -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/route_drc_functional.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS)/antennas_functional.log

filler_placement $::env(FILL_CELLS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
write_db $::env(OUT_ODB)
