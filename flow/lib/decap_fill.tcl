# Decap in the free rows before detailed routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(DECAP_CELLS)]} {
  utl::error FLW 46 "decap: DECAP_CELLS is not set"
}
set masters {}
foreach name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 47 "decap: no master $name"
  }
  lappend masters [list [$master getWidth] $master]
}
set masters [lmap entry [lsort -integer -decreasing -index 0 $masters] {lindex $entry 1}]

# Rows by their lower edge
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set rows_at {}
set index 0
foreach row $rows {
  dict lappend rows_at [[$row getBBox] yMin] $index
  incr index
}

# Sites taken by cells with their halos, and by hard placement blockages, where the filler
# cannot go either
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set used {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$y1 - $y0 == $row_height && [dict exists $rows_at $y0]} {
    set candidates [dict get $rows_at $y0]
  } else {
    set candidates [concat {*}[dict values $rows_at]]
  }
  foreach index $candidates {
    set row_box [[lindex $rows $index] getBBox]
    if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax] || $x1 <= [$row_box xMin] || $x0 >= [$row_box xMax]} {
      continue
    }
    set site [[lindex $rows $index] getSpacing]
    set first [expr {max(0, ($x0 - [$row_box xMin]) / $site)}]
    set last [expr {min([[lindex $rows $index] getSiteCount], ($x1 - [$row_box xMin] + $site - 1) / $site)}]
    dict lappend used $index [list $first $last]
  }
}

# Widest decap first in every gap, as long as one fits
# The decap cells' Metal1 supply fingers reach into the cell, so they go in before the router,
# which then works around them. What is left of a gap, one to three sites with the kit's
# decap_8 and decap_4, takes the plain filler that the flow places after routing.
set free_sites 0
set decap_sites 0
set left_sites 0
set placed {}
set index 0
foreach row $rows {
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set sites [$row getSiteCount]
  set spans [expr {[dict exists $used $index] ? [lsort -integer -index 0 [dict get $used $index]] : {}}]
  lappend spans [list $sites $sites]
  set start 0
  foreach span $spans {
    lassign $span first last
    if {$first > $start} {
      set at $start
      incr free_sites [expr {$first - $start}]
      foreach master $masters {
        set width [expr {[$master getWidth] / $site}]
        while {$at + $width <= $first} {
          set inst [odb::dbInst_create $block $master DECAP_${index}_$at]
          if {$inst eq "NULL"} {
            utl::error FLW 48 "decap: instance DECAP_${index}_$at exists already"
          }
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {[$row_box xMin] + $at * $site}] [$row_box yMin]
          $inst setPlacementStatus PLACED
          $inst setSourceType DIST
          dict incr placed [$master getName]
          incr at $width
          incr decap_sites $width
        }
      }
      incr left_sites [expr {$first - $at}]
    }
    set start [expr {max($start, $last)}]
  }
  incr index
}
global_connect

set site_area [expr {double([[[lindex $rows 0] getSite] getWidth]) * $row_height / $dbu / $dbu}]
set count [tcl::mathop::+ 0 {*}[dict values $placed]]
puts "decap: $count cells ([join [lmap {name number} $placed {list $number $name}] ", "]), covering\
  [format %.1f [expr {100.0 * $decap_sites / max(1, $free_sites)}]]% of the\
  [format %.0f [expr {$free_sites * $site_area}]] um2 of free row area"
puts "decap: $left_sites sites left for the filler after routing"
