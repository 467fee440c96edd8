# Spare cell clusters and decap on a routed database. Only free sites are taken: no start cell
# moves, and only the spares' nets, the clock and reset nets that they join, and the trunks are
# routed again.
set_thread_count $::env(THREADS)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/eco/apply.tcl
source $::env(PROJECT_ROOT)/flow/lib/spare_cluster.tcl

set pitch_x [expr {int($::env(PITCH_X) * $dbu)}]
set pitch_y [expr {int($::env(PITCH_Y) * $dbu)}]
set min_share $::env(MIN_LOGIC_SHARE)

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

proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]}]
}

set fill_before 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_before
  }
}
remove_fillers
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# Cluster places
lassign [spares::tile_centres $block $pitch_x $pitch_y $min_share] centers logic_area
puts "spares: [llength $centers] clusters at a pitch of $::env(PITCH_X) by $::env(PITCH_Y) um"

# Free sites of each row: not under a cell, a macro's halo or a hard placement blockage
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSpacing]
  set sites [$row getSiteCount]
  set used {}
  foreach box_blocked $blocked {
    lassign $box_blocked x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    set first [expr {max(0, ($x0 - [$box xMin]) / $site)}]
    set last [expr {min($sites, ($x1 - [$box xMin] + $site - 1) / $site)}]
    lappend used [list $first $last]
  }
  set free {}
  set start 0
  foreach span [lsort -integer -index 0 $used] {
    lassign $span first last
    if {$first > $start} {
      lappend free [list $start $first]
    }
    set start [expr {max($start, $last)}]
  }
  if {$start < $sites} {
    lappend free [list $start $sites]
  }
  lappend rows [list [$box xMin] [$box yMin] $site [$row getOrient] $free]
}

# Each cell at the free place nearest its cluster's centre
proc take_place {width_dbu cx cy} {
  global rows
  set best {}
  set best_distance 0
  set index 0
  foreach row $rows {
    lassign $row x0 y0 site orient free
    set dy [expr {abs($y0 - $cy)}]
    if {$best ne {} && $dy >= $best_distance} {
      incr index
      continue
    }
    set width [expr {($width_dbu + $site - 1) / $site}]
    set slot 0
    foreach span $free {
      lassign $span first last
      if {$last - $first >= $width} {
        set want [expr {int(round(double($cx - $x0) / $site - $width / 2.0))}]
        set at [expr {min(max($want, $first), $last - $width)}]
        set distance [expr {abs($x0 + ($at + $width / 2.0) * $site - $cx) + $dy}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $index $slot $at $width]
          set best_distance $distance
        }
      }
      incr slot
    }
    incr index
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best index slot at width
  lassign [lindex $rows $index] x0 y0 site orient free
  lassign [lindex $free $slot] first last
  set pieces {}
  if {$at > $first} {
    lappend pieces [list $first $at]
  }
  if {$at + $width < $last} {
    lappend pieces [list [expr {$at + $width}] $last]
  }
  set free [lreplace $free $slot $slot {*}$pieces]
  lset rows $index [list $x0 $y0 $site $orient $free]
  return [list [expr {$x0 + $at * $site}] $y0 $orient $best_distance]
}

# Core clock and its flops
set clock_nets [spares::clock_nets $block]
set core_flops [spares::core_flops $block $clock_nets]

# A clock leaf or reset branch with room for the cluster's flops within the release ECO's reach,
# or else a clone of the nearest such net's buffer on the same parent net
proc branches {nets} {
  set branches {}
  foreach net $nets {
    set driver [eco::driver $net]
    if {$driver ne "NULL"} {
      lappend branches [list $net $driver]
    }
  }
  return $branches
}

set leaves {}
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
set leaves [branches $leaves]

# Reset branches of the core reset
lassign [spares::core_reset $core_flops] core_reset reset_flops reset_nets
puts "spares: core reset from $core_reset, $reset_flops flops"
set resets [lmap name $reset_nets {$block findNet $name}]
set resets [branches $resets]

# The buffer at or up to $levels buffers above $buffer whose input net has room for one more load
proc room_above {buffer levels} {
  for {set level 0} {$level <= $levels} {incr level} {
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return ""
    }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} {
      return ""
    }
    if {[eco::fanout $input] < $::eco::max_fanout} {
      return $buffer
    }
    set driver [eco::driver $input]
    if {$driver eq "NULL"} {
      return ""
    }
    set buffer [$driver getInst]
  }
  return ""
}

proc branch {branches x y count name} {
  set ranked {}
  foreach entry $branches {
    lassign $entry net driver
    lassign [[$driver getInst] getLocation] bx by
    lappend ranked [list [expr {abs($bx - $x) + abs($by - $y)}] $net $driver]
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry $ranked {
    lassign $entry distance net driver
    if {$distance > $::eco::leaf_reach} {
      break
    }
    if {[eco::fanout $net] + $count <= $::eco::max_fanout} {
      return $net
    }
  }
  # Where every parent net is full too, the clone is taken from a buffer further up the same tree
  set buffer ""
  foreach levels {0 3} {
    foreach entry $ranked {
      lassign $entry distance net driver
      set buffer [room_above [$driver getInst] $levels]
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer ne ""} {
      break
    }
  }
  if {$buffer ne ""} {
    set input [[$buffer findITerm A] getNet]
    set clone [eco::new_inst [[$buffer getMaster] getName] $name]
    set out [eco::new_net ${name}_net]
    $out setSigType [$net getSigType]
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $out
    dict incr ::eco::extra_loads [$input getName]
    puts "spares: $name clones [$buffer getName] on [$input getName]"
    return $out
  }
  utl::error ECO 22 "no net or parent with room for $name"
}

# The clusters
set spares {}
set ties {}
set spare_area 0.0
set farthest 0
set report [open $::env(REPORTS)/spares.txt w]
puts $report "# cell master x_um y_um orient cluster_x_um cluster_y_um"
set index 0
foreach center $centers {
  lassign $center cx cy
  set prefix [format spare_%02d $index]
  set members {}
  foreach inst [spares::add_cluster $block $prefix] {
    set place [take_place [[$inst getMaster] getWidth] $cx $cy]
    if {$place eq {}} {
      utl::error ECO 20 "no free site for [$inst getName]"
    }
    lassign $place x y orient distance
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set farthest [expr {max($farthest, $distance)}]
    lappend members $inst
  }

  # Inputs tied low
  foreach tie [spares::tie_inputs $block $prefix $members] {
    set place [take_place [[$tie getMaster] getWidth] $cx $cy]
    if {$place eq {}} {
      utl::error ECO 21 "no free site for [$tie getName]"
    }
    lassign $place x y orient distance
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend members $tie
  }

  # Flops on a core clock leaf and a core reset branch with room, from the flops nearest
  set flops [lsearch -all -inline -glob [lmap inst $members { $inst getName }] *_flop*]
  set reset [branch $resets $cx $cy [llength $flops] ${prefix}_reset]
  set leaf [branch $leaves $cx $cy [llength $flops] ${prefix}_clock]
  dict incr ::eco::extra_loads [$reset getName] [llength $flops]
  dict incr ::eco::extra_loads [$leaf getName] [llength $flops]
  foreach suffix {clock reset} {
    set clone [$block findInst ${prefix}_$suffix]
    if {$clone eq "NULL"} {
      continue
    }
    set place [take_place [[$clone getMaster] getWidth] $cx $cy]
    if {$place eq {}} {
      utl::error ECO 23 "no free site for [$clone getName]"
    }
    lassign $place x y orient distance
    $clone setOrient $orient
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend members $clone
  }
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm RESET_B] connect $reset
  }

  foreach inst $members {
    lassign [$inst getLocation] x y
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    set spare_area [expr {$spare_area + $area}]
    puts $report [format "%s %s %.2f %.2f %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    lappend spares $inst
  }
  puts "spares: $prefix at [format "%.1f %.1f" [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] um,\
    clock [$leaf getName], reset [$reset getName]"
  incr index
}
close $report
set logic_area [expr {$logic_area / $dbu / $dbu}]
puts "spares: [llength $spares] cells, [format %.1f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $logic_area}]]% of\
  the [format %.1f $logic_area] um2 of standard cells before them"
puts "spares: farthest cell [format %.1f [expr {double($farthest) / $dbu}]] um from its cluster's centre"
check_placement

# Decap wherever it fits, then plain filler, both before the detailed route so that the router
# works around their Metal1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Wires of the nets whose pins changed, and the clock pins' nets and trunks as in the release's ECO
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
foreach net [$block getNets] {
  if {([$net getNonDefaultRule] ne "NULL" || [$net getName] in {clk ring_clk}) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr spoiled
  }
}
puts "spares: $spoiled nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_spares.rpt
detailed_route -output_drc $::env(REPORTS)/route_drc_spares.rpt -droute_end_iter 64 -verbose 1

# Antennas on the rerouted nets get diodes in the free sites, with the decap and fill taken out
# and put back around them, so that no start cell moves
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      odb::dbInst_destroy $inst
    }
  }
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  detailed_route -output_drc $::env(REPORTS)/route_drc_spares.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS)/antennas_spares.log

# Census
set decap 0
set decap_area 0.0
set fill 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decap
    set decap_area [expr {$decap_area + $area}]
    dict incr decap_cells [$master getName]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
    set fill_area [expr {$fill_area + $area}]
  }
}
puts "spares: fill before $fill_before cells; now $decap decap cells ([format %.1f $decap_area] um2, $decap_cells)\
  and $fill fill cells ([format %.1f $fill_area] um2)"
puts "spares: decap takes [format %.1f [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]% of the free row area"
puts "spares: [expr {[llength [$block getInsts]] - $decap - $fill}] cells, $start_cells before"
write_db $::env(OUT_ODB)
