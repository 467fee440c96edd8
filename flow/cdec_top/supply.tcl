# TopMetal2 of the top: taps on the north edge, buses in the band, stubs onto the partitions' pins.
# Lines of different nets keep 5 um apart wherever one is over 5 um wide (TM2.bR).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set ::tm2 [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set ::grid [$tech getManufacturingGrid]
set ::tm2_boxes {}
set spacing [ord::microns_to_dbu 5.0]
set bus_width [ord::microns_to_dbu 10.0]

proc snap {value} {
  return [expr {int(round(double($value) / $::grid)) * $::grid}]
}

# TopMetal2 box on a net, remembered for its vias unless it only joins another box
proc draw {net_name x1 y1 x2 y2 {joins_only 0}} {
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $::tm2 [snap $x1] [snap $y1] [snap $x2] [snap $y2] STRIPE
  lappend ::tm2_boxes [list $net_name [snap $x1] [snap $y1] [snap $x2] [snap $y2] $wire $joins_only]
}

# TopMetal1 shapes of both nets: the core grid's straps and the partitions' pins
set tm1_boxes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend tm1_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdec_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set pins {VDD {} VSS {}}
foreach inst $partitions {
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net_name [[$iterm getMTerm] getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tm1} {
          set pin [list $net_name [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
          lappend tm1_boxes $pin
          dict lappend pins $net_name [list $inst {*}[lrange $pin 1 end]]
        }
      }
    }
  }
}
# The abstract repeats each pin once for every strap segment under it.
set tm1_boxes [lsort -unique $tm1_boxes]
if {[llength [dict get $pins VDD]] == 0 || [llength [dict get $pins VSS]] == 0} {
  utl::error FLW 22 "no TopMetal1 supply pins found on the partitions"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [$die yMax]
set row_west [[lindex $partitions 0] getBBox]
set row_east [[lindex $partitions end] getBBox]
set row_lx [$row_west xMin]
set row_ux [$row_east xMax]
lassign [lindex [dict get $pins VDD] 0] first_inst pin_lx pin_ly pin_ux pin_uy

# Stubs onto the pins, one every fourth strap of each net. A VSS stub passes the VDD
# buses through gaps, so the VDD stubs sit between them.
set stub_width [ord::microns_to_dbu 10.0]
set margin [expr {($pin_uy - $pin_ly - 2 * $bus_width - $spacing) / 2}]
set vss_bus_y [expr {$pin_ly + $margin}]
set vdd_bus_y [expr {$vss_bus_y + $bus_width + $spacing}]
set stubs {VDD {} VSS {}}
foreach inst $partitions {
  foreach net_name {VSS VDD} first {2 0} {
    set centres {}
    foreach pin [dict get $pins $net_name] {
      if {[lindex $pin 0] eq $inst} {
        lappend centres [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]
      }
    }
    set centres [lsort -integer -unique $centres]
    for {set k $first} {$k < [llength $centres]} {incr k 4} {
      dict lappend stubs $net_name [lindex $centres $k]
    }
  }
}

# South straps
# The south strip's rows, which hold the column port buffers, are fed by a pair of straps
# down each partition's south spine. The partition leaves TopMetal2 free. The VDD strap
# keeps clear of the VSS stubs, and the VSS bus is broken where it passes.
set strap_width [ord::microns_to_dbu 10.0]
set strap_offset [ord::microns_to_dbu 20.0]
set strap_clearance [expr {$stub_width / 2 + $spacing + $strap_width / 2 + [ord::microns_to_dbu 1.0]}]
set south_straps {}
foreach inst $partitions {
  set box [$inst getBBox]
  set spine [expr {([$box xMin] + [$box xMax]) / 2}]
  set vdd_x [expr {$spine - $strap_offset}]
  foreach centre [lsort -integer -decreasing [dict get $stubs VSS]] {
    if {abs($centre - $vdd_x) < $strap_clearance} {
      set vdd_x [expr {$centre - $strap_clearance}]
    }
  }
  lappend south_straps [list $vdd_x [expr {$spine + $strap_offset}]]
}

# Pin buses: VSS broken where a VDD south strap passes, VDD broken where a VSS stub passes
set x $row_lx
foreach pair $south_straps {
  set centre [lindex $pair 0]
  draw VSS $x $vss_bus_y [expr {$centre - $strap_width / 2 - $spacing}] [expr {$vss_bus_y + $bus_width}]
  set x [expr {$centre + $strap_width / 2 + $spacing}]
}
draw VSS $x $vss_bus_y $row_ux [expr {$vss_bus_y + $bus_width}]
set x $row_lx
foreach centre [lsort -integer [dict get $stubs VSS]] {
  set gap_lx [expr {$centre - $stub_width / 2 - $spacing}]
  draw VDD $x $vdd_bus_y $gap_lx [expr {$vdd_bus_y + $bus_width}]
  set x [expr {$centre + $stub_width / 2 + $spacing}]
}
draw VDD $x $vdd_bus_y $row_ux [expr {$vdd_bus_y + $bus_width}]

# Edge buses in the band, VDD lower, across every core grid strap just above the partitions.
# With 60 um caps a stub drew on one strap only, and the first rows' Metal1 rails carried the
# neighbouring straps' share sideways, at up to 1.5 times their EM limit.
set edge_vdd_y [expr {$pin_uy + [ord::microns_to_dbu 15.0]}]
set edge_vss_y [expr {$edge_vdd_y + $bus_width + $spacing}]
set x $row_lx
foreach centre [lsort -integer [dict get $stubs VSS]] {
  draw VDD $x $edge_vdd_y [expr {$centre - $stub_width / 2 - $spacing}] [expr {$edge_vdd_y + $bus_width}]
  set x [expr {$centre + $stub_width / 2 + $spacing}]
}
draw VDD $x $edge_vdd_y $row_ux [expr {$edge_vdd_y + $bus_width}]
draw VSS $row_lx $edge_vss_y $row_ux [expr {$edge_vss_y + $bus_width}]

# Strip buses
# A grade may add 10 um buses along the whole partition row in the logic strip, each given as a
# net and the height of its lower edge above the partitions in um (TOP_BAND_BUSES). They cross
# every band strap with TopVia2 and so hold the straps together at those heights. Without them
# the strip's rails carry the sideways current between neighbouring straps.
if {[info exists ::env(TOP_BAND_BUSES)]} {
  foreach {net_name height} $::env(TOP_BAND_BUSES) {
    set bus_y [expr {$pin_uy + [ord::microns_to_dbu $height]}]
    draw $net_name $row_lx $bus_y $row_ux [expr {$bus_y + $bus_width}]
  }
}

# Stubs up to the edge buses
foreach net_name {VSS VDD} bottom [list $vss_bus_y $vdd_bus_y] top [list $edge_vss_y $edge_vdd_y] {
  foreach centre [dict get $stubs $net_name] {
    draw $net_name [expr {$centre - $stub_width / 2}] $bottom [expr {$centre + $stub_width / 2}] [expr {$top + $bus_width}] 1
  }
}

# South straps down to feet in the strip, across the core grid's TopMetal1 there
set foot_length [ord::microns_to_dbu 70.0]
set foot_y [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
set foot_top [expr {$foot_y + [ord::microns_to_dbu 10.0]}]
foreach pair $south_straps {
  lassign $pair vdd_x vss_x
  draw VDD [expr {$vdd_x - $strap_width / 2}] $foot_y [expr {$vdd_x + $strap_width / 2}] [expr {$vdd_bus_y + $bus_width}] 1
  draw VDD [expr {$vdd_x + $strap_width / 2 - $foot_length}] $foot_y [expr {$vdd_x + $strap_width / 2}] $foot_top
  draw VSS [expr {$vss_x - $strap_width / 2}] $foot_y [expr {$vss_x + $strap_width / 2}] [expr {$vss_bus_y + $bus_width}] 1
  draw VSS [expr {$vss_x - $strap_width / 2}] $foot_y [expr {$vss_x - $strap_width / 2 + $foot_length}] $foot_top
}

# Band buses along the north edge, VSS outermost. The VDD taps reach the edge through
# gaps in the VSS bus.
set main_width [ord::microns_to_dbu 30.0]
set tap_width [ord::microns_to_dbu 20.0]
set core_lx [$core xMin]
set core_ux [$core xMax]
set vss_main_y [expr {$die_top - $main_width}]
set vdd_main_y [expr {$vss_main_y - $spacing - $main_width}]
set span [expr {$core_ux - $core_lx}]
set taps {VDD {} VSS {}}
for {set k 0} {$k < 6} {incr k} {
  dict lappend taps VDD [expr {$core_lx + int(($k + 0.25) * $span / 6)}]
  dict lappend taps VSS [expr {$core_lx + int(($k + 0.75) * $span / 6)}]
}
draw VDD $core_lx $vdd_main_y $core_ux [expr {$vdd_main_y + $main_width}]
set x $core_lx
foreach centre [dict get $taps VDD] {
  draw VSS $x $vss_main_y [expr {$centre - $tap_width / 2 - $spacing}] $die_top
  draw VDD [expr {$centre - $tap_width / 2}] $vdd_main_y [expr {$centre + $tap_width / 2}] $die_top 1
  set x [expr {$centre + $tap_width / 2 + $spacing}]
}
draw VSS $x $vss_main_y $core_ux $die_top

# Taps: six pins a rail on the north edge
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach centre [dict get $taps $net_name] {
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $::tm2 [snap [expr {$centre - $tap_width / 2}]] $vss_main_y \
      [snap [expr {$centre + $tap_width / 2}]] $die_top
  }
}

# TopVia2, and every TopMetal2 box that is more than a join reaches TopMetal1 through one
source $::env(PROJECT_ROOT)/flow/cdec_top/supply_vias.tcl
set lonely {}
foreach upper $::tm2_boxes {
  lassign $upper net_name ux1 uy1 ux2 uy2 wire joins_only
  if {$joins_only} {
    continue
  }
  set found 0
  foreach site [dict get $::via_sites $net_name] {
    lassign [split $site ,] x y
    if {$x >= $ux1 && $x <= $ux2 && $y >= $uy1 && $y <= $uy2} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend lonely [format "%s %.2f %.2f %.2f %.2f" $net_name {*}[lmap v [list $ux1 $uy1 $ux2 $uy2] {ord::dbu_to_microns $v}]]
  }
}
if {[llength $lonely] > 0} {
  utl::error FLW 23 "[llength $lonely] TopMetal2 boxes have no TopVia2: [join [lrange $lonely 0 3] {, }]"
}
foreach net_name {VDD VSS} {
  puts [format "%s: %d stubs, 6 taps" $net_name [llength [dict get $stubs $net_name]]]
}
