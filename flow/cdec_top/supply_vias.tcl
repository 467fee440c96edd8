# Supply vias of the top: TopVia2 arrays that keep their pitch where they meet, and no TopVia1
# array on another
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set pitch [ord::microns_to_dbu 1.96]
set inset [ord::microns_to_dbu 0.95]
set ::grid [$tech getManufacturingGrid]

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# TopVia1
# Where a line buffer's Metal5 strap ends beside a TopMetal1 strap on a row's rail, pdngen lays
# the core grid's stack and the macro grid's array over one another, and the two sets of cuts
# break TV1.a and TV1.b. The smaller one goes, since the two share the Metal5 below.
set removed 0
foreach net_name {VDD VSS} {
  set bins {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [[[via_of $box] getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      dict lappend bins [expr {[$box xMin] / 20000}],[expr {[$box yMin] / 20000}] $box
    }
  }
  set doomed {}
  dict for {key boxes} $bins {
    lassign [split $key ,] bin_x bin_y
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set other [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
        if {[dict exists $bins $other]} {
          lappend near {*}[dict get $bins $other]
        }
      }
    }
    foreach box $boxes {
      foreach other $near {
        if {$other eq $box || [$other xMin] >= [$box xMax] || [$box xMin] >= [$other xMax]
            || [$other yMin] >= [$box yMax] || [$box yMin] >= [$other yMax]} {
          continue
        }
        set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        set other_area [expr {([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin])}]
        if {$area < $other_area || ($area == $other_area && [$box getId] < [$other getId])} {
          dict set doomed [$box getId] $box
        }
      }
    }
  }
  foreach box [dict values $doomed] {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "supply vias: $removed TopVia1 arrays over another removed"

# TopVia2
# An array is centred on each crossing of a TopMetal2 shape with a TopMetal1 shape or partition
# pin of the same net, at least 0.95 um inside both. Where two TopMetal2 shapes overlap (a bus
# and its tap, a stub and the edge bus it ends on) their arrays cover the same crossing, and
# each cut closer than the pitch to one already placed is left out (they broke TV2.a and TV2.b,
# a few nanometres apart). Arrays on a grid common to the die avoided that too, but gave a 6 um
# strap two columns instead of three, and the cuts under the stubs then carried up to 127% of
# their EM limit.
proc too_close {sites x y pitch} {
  set bin_x [expr {$x / $pitch}]
  set bin_y [expr {$y / $pitch}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![dict exists $sites $key]} {
        continue
      }
      foreach site [dict get $sites $key] {
        lassign $site other_x other_y
        if {abs($other_x - $x) < $pitch && abs($other_y - $y) < $pitch} {
          return 1
        }
      }
    }
  }
  return 0
}

set ::via_sites {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set upper {}
  set lower {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[[[via_of $box] getTopLayer] getName] eq "TopMetal2"} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $tm2} {
        lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $tm1} {
        lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cdec_part"} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tm1} {
          lappend lower [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  set lower [lsort -unique $lower]

  # A second run, as in the ECO, empties the first run's wire of vias. An empty wire is written
  # to the DEF as a bare ROUTED statement, which the GDS merge cannot read.
  foreach wire [$net getSWires] {
    if {[llength [$wire getWires]] == 0} {
      odb::dbSWire_destroy $wire
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set sites {}
  set placed {}
  foreach top $upper {
    lassign $top ux1 uy1 ux2 uy2
    foreach bottom $lower {
      lassign $bottom lx1 ly1 lx2 ly2
      set x1 [expr {max($ux1, $lx1) + $inset}]
      set y1 [expr {max($uy1, $ly1) + $inset}]
      set x2 [expr {min($ux2, $lx2) - $inset}]
      set y2 [expr {min($uy2, $ly2) - $inset}]
      if {$x2 < $x1 || $y2 < $y1} {
        continue
      }
      set columns [expr {($x2 - $x1) / $pitch + 1}]
      set rows [expr {($y2 - $y1) / $pitch + 1}]
      set start_x [expr {($x1 + $x2 - ($columns - 1) * $pitch) / 2}]
      set start_y [expr {($y1 + $y2 - ($rows - 1) * $pitch) / 2}]
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
          set x [expr {int(round(double($start_x + $i * $pitch) / $::grid)) * $::grid}]
          set y [expr {int(round(double($start_y + $j * $pitch) / $::grid)) * $::grid}]
          if {[too_close $sites $x $y $pitch]} {
            continue
          }
          odb::dbSBox_create $wire $cut $x $y STRIPE
          dict lappend sites [expr {$x / $pitch}],[expr {$y / $pitch}] [list $x $y]
          lappend placed $x,$y
        }
      }
    }
  }
  dict set ::via_sites $net_name $placed
  puts "supply vias: $net_name [llength $placed] TopVia2"
}
