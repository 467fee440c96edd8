# Spare cell clusters at global placement, legalized by the flow's detailed placement
source $::env(PROJECT_ROOT)/flow/lib/spare_cluster.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster places: the tile plan, then one cluster at the centre of each named group of registers
lassign $::env(SPARE_PITCH) pitch_x pitch_y min_share
lassign [spares::tile_centres $block [expr {int($pitch_x * $dbu)}] [expr {int($pitch_y * $dbu)}] $min_share] \
  centres logic_area
set tile_clusters [llength $centres]
set groups {}
if {[info exists ::env(SPARE_CLUSTER_AT)]} {
  set groups $::env(SPARE_CLUSTER_AT)
}
foreach pattern $groups {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 43 "no register matches $pattern"
  }
  lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  puts "spares: $count registers $pattern, centre at [format "(%.1f, %.1f)" \
    [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]] um"
}

# Core clock and reset
# The spare flops join the core clock as the functional flops have it before the tree, so that
# the tree builder gives each cluster a leaf among its neighbours.
set clock_nets [spares::clock_nets $block]
set core_flops [spares::core_flops $block $clock_nets]
set clock_net {}
set clock_sinks 0
dict for {name net} $clock_nets {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $clock_sinks} {
    set clock_net $net
    set clock_sinks $sinks
  }
}
if {$clock_net eq {}} {
  utl::error FLW 44 "no flop on the core clock"
}
set core_reset [lindex [spares::core_reset $core_flops] 0]
set root [$block findInst $core_reset]
set reset_net NULL
if {$root eq "NULL"} {
  set reset_net [$block findNet $core_reset]
} else {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set reset_net [$iterm getNet]
    }
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 45 "no core reset net at $core_reset"
}
set reset_loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend reset_loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "spares: clock [$clock_net getName] ($clock_sinks flops), reset [$reset_net getName] from $core_reset\
  ([llength $reset_loads] loads)"

# The clusters, every cell centred on its cluster's place, the flops on a reset buffer of their own
set spares 0
set spare_area 0.0
set sizes {}
set reset_buffers {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] x y
  set prefix [format spare_%02d $index]
  set members [spares::add_cluster $block $prefix]
  lappend members {*}[spares::tie_inputs $block $prefix $members]
  set buffer [spares::new_inst $block sg13g2_buf_4 ${prefix}_reset]
  set branch [odb::dbNet_create $block ${prefix}_reset_net]
  [$buffer findITerm X] connect $branch
  lappend members $buffer
  lappend reset_buffers $buffer
  foreach inst $members {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_flop* [$inst getName]]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $branch
    }
  }
  lappend sizes [llength $members]
  incr spares [llength $members]
}

# Reset buffers
# The core reset reaches only the functional flops that have a reset, and they stand in a few
# places. A cluster with one of them within reset_reach hangs its buffer on the core reset, and
# the fanout repair gives it a branch among them. Every other cluster hangs on the buffer of the
# nearest cluster already reached, so that no reset wire is much longer than one tile. Left on
# the core reset, a far cluster shares a leaf hundreds of um long with the next far ones.
set reset_reach [expr {150 * $dbu}]
set sources {}
set waiting {}
set nearest {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] x y
  set distance [lindex [lsort -integer [lmap load $reset_loads {
    expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}
  }]] 0]
  lappend nearest [list $distance $index]
  if {$distance <= $reset_reach} {
    dict set sources $index [$reset_net getName]
  } else {
    lappend waiting $index
  }
}
if {[dict size $sources] == 0} {
  set index [lindex [lsort -integer -index 0 $nearest] 0 1]
  dict set sources $index [$reset_net getName]
  set waiting [lsearch -all -inline -not -exact $waiting $index]
}
foreach index [dict keys $sources] {
  [[lindex $reset_buffers $index] findITerm A] connect $reset_net
}
while {[llength $waiting]} {
  set best {}
  foreach index $waiting {
    lassign [lindex $centres $index] x y
    foreach parent [dict keys $sources] {
      lassign [lindex $centres $parent] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $index $parent]
      }
    }
  }
  lassign $best distance index parent
  [[lindex $reset_buffers $index] findITerm A] connect [[[lindex $reset_buffers $parent] findITerm X] getNet]
  dict set sources $index [format "cluster %02d" $parent]
  set waiting [lsearch -all -inline -not -exact $waiting $index]
}

for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] x y
  set note [expr {$index < $tile_clusters ? "" : " at [lindex $groups [expr {$index - $tile_clusters}]],"}]
  puts "spares: cluster [format %02d $index] at [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] um, [lindex $sizes $index] cells,$note reset from [dict get $sources $index]"
}
puts "spares: [llength $centres] clusters ($tile_clusters from the tile plan of $pitch_x by $pitch_y um at\
  [expr {round(100 * $min_share)}]%), $spares cells, [format %.1f [expr {$spare_area / $dbu / $dbu}]] um2,\
  [format %.2f [expr {100.0 * $spare_area / $logic_area}]]% of the\
  [format %.1f [expr {$logic_area / $dbu / $dbu}]] um2 of standard cells before them"
global_connect
