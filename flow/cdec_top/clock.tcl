source $::env(PROJECT_ROOT)/flow/lib/reconnect_macro_clocks.tcl
global_connect
estimate_parasitics -placement

# Clock trunks
# Every net on the way from a clock pin to a partition's clock pin takes twice the default
# width and spacing. The nets are found by walking the built tree through its buffers.
create_ndr -name clock_trunk -spacing *2 -width *2
set block [ord::get_db_block]
foreach port {clk ring_clk} {
  set root [[$block findBTerm $port] getNet]
  set parent [dict create [$root getName] ""]
  set trunk {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "cdec_part"} {
        for {set name [$net getName]} {$name ne ""} {set name [dict get $parent $name]} {
          dict set trunk $name 1
        }
        continue
      }
      set inputs 0
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          incr inputs
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      if {$inputs != 1 || [llength $outputs] != 1} {
        continue
      }
      set next [lindex $outputs 0]
      if {![dict exists $parent [$next getName]]} {
        dict set parent [$next getName] [$net getName]
        lappend queue $next
      }
    }
  }
  foreach name [dict keys $trunk] {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "clock trunk $port: [dict size $trunk] nets to the partitions"
}

# Near and far partitions
# With the trunk rule the far partitions' clock pins arrive about 0.23 ns before the near
# ones, since the tree builder balanced them on default wires. Buffers put in series before
# each early pin, on the trunk rule too, bring it within 0.08 ns of the latest.
proc pin_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return $latest
}

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cdec_part"} {
    lappend partitions [$inst getName]
  }
}
set tolerance 0.08e-9
set added {}
foreach clock_pin {clk ring_clk} {
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach part $partitions {
      dict set arrivals $part [pin_arrival $part/$clock_pin]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [dict filter $arrivals script {part arrival} {expr {$latest - $arrival > $tolerance}}]
    if {[dict size $early] == 0} {
      break
    }
    foreach part [dict keys $early] {
      set box [[[ord::get_db_block] findInst $part] getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMax]]]
      set pin [get_pins $part/$clock_pin]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location $location -buffer_name trunk_delay_${part}_${clock_pin}_$round -net_name trunk_delay_net_${part}_${clock_pin}_$round
      assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects $pin]]
      dict incr added $part/$clock_pin
    }
  }
}
puts "partition clock buffers: $added"
estimate_parasitics -placement

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_clock_skew -digits 3

# Setup, then hold with the delay cells, which the line buffers' inputs need at the slow corner
source $::env(PROJECT_ROOT)/flow/lib/resize.tcl
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
source $::env(PROJECT_ROOT)/flow/lib/macro_hold.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Partition clock pins as built
foreach clock_pin {clk ring_clk} {
  foreach part $partitions {
    puts [format "partition clock %s/%s: %.3f ns" $part $clock_pin [expr {[pin_arrival $part/$clock_pin] * 1e9}]]
  }
}
