# Spare cell clusters: contents, tile plan, naming and ties, and the core clock and reset

namespace eval spares {
  # Cluster contents, largest first, as master and name
  variable cells {
    sg13g2_sdfrbpq_1 flop0
    sg13g2_sdfrbpq_1 flop1
    sg13g2_mux2_1 mux0
    sg13g2_dlygate4sd3_1 delay0
    sg13g2_dlygate4sd3_1 delay1
    sg13g2_xor2_1 xor0
    sg13g2_and2_1 and0
    sg13g2_or2_1 or0
    sg13g2_buf_2 buf0
    sg13g2_nand2_1 nand0
    sg13g2_nand2_1 nand1
    sg13g2_nor2_1 nor0
    sg13g2_nor2_1 nor1
    sg13g2_inv_2 inv0
    sg13g2_inv_2 inv1
  }
  variable tie_loads 7
}

proc spares::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spares::new_inst {block master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 40 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 41 "instance $name exists already"
  }
  return $inst
}

# Cluster places: the core in tiles of one pitch (dbu), a cluster at the centre of the logic of
# each tile whose logic covers at least min_share of it. Returns the centres and the logic area.
proc spares::tile_centres {block pitch_x pitch_y min_share} {
  set core [$block getCoreArea]
  set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
  set tile_rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
  set logic_area 0.0
  set tiles {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isPad]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set logic_area [expr {$logic_area + $area}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - [$core xMin]) / $pitch_x}]
    set row [expr {($y - [$core yMin]) / $pitch_y}]
    dict lappend tiles "$column $row" [list $x $y $area]
  }
  set centres {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $tiles "$column $row"]} {
        continue
      }
      set sum 0.0
      set sx 0.0
      set sy 0.0
      foreach cell [dict get $tiles "$column $row"] {
        lassign $cell x y area
        set sum [expr {$sum + $area}]
        set sx [expr {$sx + $x * $area}]
        set sy [expr {$sy + $y * $area}]
      }
      if {$sum >= $min_share * $pitch_x * $pitch_y} {
        lappend centres [list [expr {int($sx / $sum)}] [expr {int($sy / $sum)}]]
      }
    }
  }
  return [list $centres $logic_area]
}

# One cluster's cells, named spare_NN_ and their role, not yet placed
proc spares::add_cluster {block prefix} {
  variable cells
  set members {}
  foreach {master name} $cells {
    lappend members [spares::new_inst $block $master ${prefix}_$name]
  }
  return $members
}

# Inputs tied low, at most tie_loads pins to a tie cell. Returns the tie cells.
proc spares::tie_inputs {block prefix members} {
  variable tie_loads
  set pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
        lappend pins $iterm
      }
    }
  }
  set ties {}
  set tie_index 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
    set tie [spares::new_inst $block sg13g2_tielo ${prefix}_tie$tie_index]
    set net [odb::dbNet_create $block ${prefix}_low$tie_index]
    if {$net eq "NULL"} {
      utl::error FLW 42 "net ${prefix}_low$tie_index exists already"
    }
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    incr tie_index
  }
  return $ties
}

# Nets of the core clock reached through buffers and inverters only, so that no spare flop
# hangs behind a clock gate. Returns a dict of name and net.
proc spares::clock_nets {block} {
  set clock_nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $clock_nets
}

# Flops on the core clock with a live reset only, since those without one have RESET_B on a
# tie cell
proc spares::core_flops {block clock_nets} {
  set core_flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      set reset [[$inst findITerm RESET_B] getNet]
      if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]] || $reset eq "NULL"} {
        continue
      }
      set driver [spares::driver $reset]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend core_flops $inst
    }
  }
  return $core_flops
}

# A reset net traced back through buffers to the cell that drives its root, or to the root net
# where no cell drives it
proc spares::reset_root {net} {
  while {1} {
    set driver [spares::driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The core reset is the root that most core flops take, so that a spare flop never takes the
# raw reset input or another block's reset. Returns the root, its flop count and the names of
# its nets.
proc spares::core_reset {core_flops} {
  set roots {}
  set root_flops {}
  foreach inst $core_flops {
    set net [[$inst findITerm RESET_B] getNet]
    dict set roots [$net getName] [spares::reset_root $net]
    dict incr root_flops [dict get $roots [$net getName]]
  }
  set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $root_flops] 0]
  set nets {}
  dict for {name root} $roots {
    if {$root eq $core_reset} {
      lappend nets $name
    }
  }
  return [list $core_reset [dict get $root_flops $core_reset] $nets]
}
