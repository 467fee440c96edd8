source $::env(PROJECT_ROOT)/flow/lib/macro_clocks.tcl

# Clock trunks as H-trees
# Each clock reaches the four partitions through an H-tree of placed buffers in the strip above
# them: from the middle of the four clock pins out to the middle of each pair, then to each
# pin, with a repeater every 430 um. Every branch has the same wire and the same buffers, and
# the last buffer drives the partition's pin alone, so the pins match by construction. Beside
# it a band buffer takes the band's sinks nearest that pin, and the tree builder makes a tree
# under each band buffer only. Pieces of 430 um keep the trunk's edges within 0.2 ns at the slow
# corner on the placement estimate of clock wires.
set block [ord::get_db_block]
# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::repeater_spacing [ord::microns_to_dbu 430]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdec_part"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4} {
  utl::error FLW 31 "clock trunks: [llength $partitions] partitions, the H-tree needs 4"
}

# Full-width rows of the strip, lowest first
set partition_top [[[lindex $partitions 0] getBBox] yMax]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partition_top && [$box xMax] - [$box xMin] > [ord::microns_to_dbu 6000]} {
    lappend strip_rows [list [$box yMin] $row]
  }
}
set ::strip_rows [lsort -integer -index 0 $strip_rows]

# A trunk buffer centred on x in a strip row, FIRM so that legalization leaves it in place
proc trunk_buffer {name x row_index input} {
  set block [ord::get_db_block]
  set master $::trunk_master
  lassign [lindex $::strip_rows $row_index] y row
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set origin [expr {$row_x + round(($x - [$master getWidth] / 2.0 - $row_x) / double($site)) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $origin $y
  $inst setPlacementStatus FIRM
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Buffers every repeater_spacing from x_from to x_to, the last one at x_to in last_row.
# Returns the nets into and out of the last buffer.
proc trunk_run {prefix input x_from x_to row_index last_row} {
  set pieces [expr {max(1, int(ceil(abs($x_to - $x_from) / double($::repeater_spacing))))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x_from + ($x_to - $x_from) * $piece / double($pieces)}]
    set last_input $net
    set net [trunk_buffer ${prefix}_$piece $x [expr {$piece == $pieces ? $last_row : $row_index}] $net]
  }
  return [list $last_input $net]
}

# The runs back from the middle of a pair take rows of their own, clear of the run out to it.
# The ring clock's trunk keeps a few rows from the core clock's, and its feed from the west
# edge keeps well clear of both: routed beside the core clock's west half, it had made that
# half 0.065 ns slower than the east half once extracted.
set clock_nets {}
foreach clock {clk ring_clk} tap_row {1 2} trunk_row {3 8} branch_row {5 10} feed_row {3 20} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]

  # Pins and centres
  set pin_x {}
  foreach part $partitions {
    set box [[$part findITerm $clock] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lassign $pin_x x0 x1 x2 x3
  set left [expr {($x0 + $x1) / 2.0}]
  set right [expr {($x2 + $x3) / 2.0}]
  set middle [expr {($left + $right) / 2.0}]

  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }

  # Feed from a port away from the middle, with the same repeater spacing
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set row_y [lindex $::strip_rows $feed_row 0]
  set feeds [expr {int((abs($port_x - $middle) + abs($port_y - $row_y)) / $::repeater_spacing)}]
  set net $port_net
  for {set feed $feeds} {$feed >= 1} {incr feed -1} {
    set x [expr {$middle + ($port_x - $middle) * $feed / double($feeds + 1)}]
    set net [trunk_buffer clock_feed_${clock}_$feed $x $feed_row $net]
  }

  # Root, halves and taps
  set root [trunk_buffer clock_trunk_${clock}_root $middle $trunk_row $net]
  set taps {}
  foreach half {left right} centre [list $left $right] pair [list [list $x0 $x1] [list $x2 $x3]] {
    set half_net [lindex [trunk_run clock_trunk_${clock}_$half $root $middle $centre $trunk_row $trunk_row] 1]
    foreach pin $pair side {west east} {
      lappend taps [list $pin {*}[trunk_run clock_trunk_${clock}_${half}_$side $half_net $centre $pin $branch_row $tap_row]]
    }
  }

  # Each partition's pin alone on its tap, the band's sinks on a band buffer beside the tap
  set band_nets {}
  foreach tap $taps part $partitions {
    lassign $tap pin feed tap_net
    [$part findITerm $clock] disconnect
    [$part findITerm $clock] connect $tap_net
    lappend band_nets [list $pin $feed]
  }
  set band_sinks {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "cdec_part"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap band $band_nets {list [expr {abs($x - [lindex $band 0])}] [lindex $band 0]}]] 0 1]
    dict lappend band_sinks $nearest $iterm
  }
  set band_offset [ord::microns_to_dbu 16]
  foreach band $band_nets side {left_west left_east right_west right_east} {
    lassign $band pin feed
    if {![dict exists $band_sinks $pin]} {
      continue
    }
    set band_net [trunk_buffer clock_band_${clock}_$side [expr {$pin + $band_offset}] $tap_row $feed]
    foreach iterm [dict get $band_sinks $pin] {
      $iterm disconnect
      $iterm connect $band_net
    }
    lappend clock_nets [$band_net getName]
    puts "clock trunk $clock: band [$band_net getName] at x [ord::dbu_to_microns $pin] um, [llength [dict get $band_sinks $pin]] sinks"
  }
}

# Gated nets under the band buffers get a tree only when listed.
set queue $clock_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  foreach iterm [[$block findNet $name] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $clock_nets} {
      lappend clock_nets [$gated getName]
      lappend queue [$gated getName]
    }
  }
}
puts "clock trunks: [llength $clock_nets] nets for the tree builder"

# The tree builder takes its settings from CTS_ARGS alone once that is set, so the flow's
# settings are repeated here with the tap nets. It splits the net names at spaces, so they go
# as one plain string, since a Tcl list would brace the escaped names.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
