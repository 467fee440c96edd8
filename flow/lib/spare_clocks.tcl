# Spare flops on the nearest clock leaf
# The tree builder clusters a lone spare flop with whatever sinks it likes, and may hang it on a
# branch far from its cluster. Any spare flop more than SPARE_CLOCK_REACH um from the buffer that
# clocks it moves to the nearest leaf buffer with room under the fanout limit, so that a change
# that takes it adds no long clock wire.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu [expr {[info exists ::env(SPARE_CLOCK_REACH)] ? $::env(SPARE_CLOCK_REACH) : 200}]]
set fanout_limit 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock net reached from the clk pin through buffers and inverters only, never behind a gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaf buffers of the ungated core clock that drive flops, with their spare room
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated $net]} {
    dict set leaves [$inst getName] [expr {$fanout_limit - ([llength [$net getITerms]] - 1)}]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [driver_of [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  if {$driver ne ""} {
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
      continue
    }
  }
  set best ""
  set best_distance 0
  dict for {name room} $leaves {
    if {$room < 1} {
      continue
    }
    lassign [[$block findInst $name] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    utl::warn FLW 50 "spare clocks: no leaf with room within reach of [$inst getName]"
    continue
  }
  set old_driver [expr {$driver eq "" ? "none" : [$driver getName]}]
  $clock_pin disconnect
  $clock_pin connect [[[$block findInst $best] findITerm X] getNet]
  dict incr leaves $best -1
  if {[dict exists $leaves $old_driver]} {
    dict incr leaves $old_driver
  }
  puts "spare clocks: [$inst getName] from $old_driver to $best, [format %.0f [ord::dbu_to_microns $best_distance]] um"
  incr moved
}
puts "spare clocks: $moved spare flops moved to a nearer leaf"
