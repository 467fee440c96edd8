# A routed partition with a chain of delay cells in front of each level synchronizer's first flop
set_thread_count 2
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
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

# Delay cells
set index 0
foreach name {u_ring_node.u_ring_up_sync.meta u_ring_node.u_core_up_sync.meta} {
  set cells [get_cells -quiet [list $name "$name\$*"]]
  if {[llength $cells] != 1} {
    utl::error FLW 61 "order fault: [llength $cells] cells named $name"
  }
  set pin [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  for {set i 0} {$i < $::env(DELAYS)} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
      -buffer_name order_fault_$index -net_name order_fault_net_$index
    incr index
  }
  puts "order fault: $::env(DELAYS) delay cells in front of [get_full_name $pin]"
}

# Legal places for the new cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]} {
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
puts "order fault: $spoiled nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 16

foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $::env(OUT_ODB)
