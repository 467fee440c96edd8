# Partitions in one row along the column array, line buffers over their spines
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_uy [ord::dbu_to_microns [$core yMax]]
set part_x0 10.08

# Partitions step by a whole number of 0.48 um sites, leaving channels of 29.84 um.
# place_macro rounds a location up to the site grid, so a 30 um step would make one
# channel 30.32 um wide, over the 30 um limit.
set part_pitch 1719.84
set part_y 20.0

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-32s %s at %.2f %.2f .. %.2f %.2f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc find_block {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    foreach candidate [[ord::get_db_block] getInsts] {
      if {[[$candidate getMaster] getName] eq $master_name && [string match $name* [$candidate getName]]} {
        return $candidate
      }
    }
    utl::error FLW 20 "no $master_name at $name"
  }
  return $inst
}

for {set p 0} {$p < 4} {incr p} {
  set part [find_block u_part$p cdec_part]
  set part_width [ord::dbu_to_microns [[$part getMaster] getWidth]]
  set x [expr {$part_x0 + $p * $part_pitch}]
  place_block $part $x $part_y R0

  # Line buffer p centred on partition p's spine, pins facing south
  set buffer [find_block u_linebuf$p RM_IHPSG13_1P_256x64_c2_bm_bist]
  set width [ord::dbu_to_microns [[$buffer getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$buffer getMaster] getHeight]]
  set spine [expr {$x + $part_width / 2.0}]
  place_block $buffer [expr {round(($spine - $width / 2.0) / 0.48) * 0.48}] [expr {$core_uy - $height}] R0
}

# Channels and south strip kept clear
# Logic or clock buffers legalized there reach the band only through a channel, and the
# router takes their nets along the south strip. In the first global route of this
# floorplan, 35 nets and a clock branch ran there for up to 1.7 mm. The south strip keeps
# a gap under each partition's south spine for the column port buffers and their wires.
# Placement is blocked there. Global routing blocks the horizontal layers over the same
# areas (route.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdec_part"} {
    lappend parts [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set parts [lmap entry [lsort -integer -index 0 $parts] {lindex $entry 1}]
set strip_top [[lindex $parts 0] yMin]
set band_bottom [[lindex $parts 0] yMax]
set port_gap [ord::microns_to_dbu 100.0]
set keepouts {}
set west [$core xMin]
foreach box $parts {
  set spine [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend keepouts [list $west [$core yMin] [expr {$spine - $port_gap}] $strip_top]
  set west [expr {$spine + $port_gap}]
}
lappend keepouts [list $west [$core yMin] [$core xMax] $strip_top]
foreach box [lrange $parts 0 end-1] next [lrange $parts 1 end] {
  lappend keepouts [list [$box xMax] $strip_top [$next xMin] $band_bottom]
}
foreach area $keepouts {
  odb::dbBlockage_create $block {*}$area
}
puts "channels and south strip: [llength $keepouts] placement blockages"
