# ECO on the routed top: setup and hold from the routed parasitics, then incremental routing
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Parasitics extracted in a session of their own, since extract_parasitics drops the
# router's patches from the wires that the ECO keeps
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Each net's pins and their places, to find the wires that the edits spoil
set block [ord::get_db_block]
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
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Clock nets over the fanout limit or with slow edges
# The tree builder gave the ring_clk register root 32 loads, over the kit's limit of 8, and
# left a few leaves whose sinks spread over 1.3 mm with 0.2 ns edges at the typical corner,
# against the specification's 0.15 ns (about 0.2 ns at the slow corner, so 0.16 ns here).
# The loads of such a net are split by place, each group behind a buffer of the driver's own
# size, so every sink gains the same stage: in even groups of up to eight for the fanout, and
# in groups within 300 um for slow edges. A trunk net is split only for its fanout, and its
# new nets take the trunk rule.
# Each group of a clock net's loads moves to a new net behind a new buffer of the driver's
# size. insert_buffer does not take a register's clock pin as a load, so the cells and nets
# are made in the database.
proc split_loads {net_name driver_master groups prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $driver_master]
  set index 0
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach load $group {
      incr x_sum [lindex $load 0]
      incr y_sum [lindex $load 1]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    $branch setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $branch setNonDefaultRule [$net getNonDefaultRule]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set pin [lindex $load 2]
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}

# Loads in even groups of at most 8, in order of place
proc fanout_groups {loads} {
  set loads [lsort -integer -index 0 $loads]
  set size [expr {int(ceil([llength $loads] / ceil([llength $loads] / 8.0)))}]
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# Loads in groups of at most 8, each within 300 um, in order of place
proc load_groups {loads} {
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 $loads] {
    if {[llength $group] == 8 || ([llength $group] > 0 && [lindex $load 0] - [lindex $group 0 0] > 300000)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  return [concat $groups [list $group]]
}

if {"clock" in $::env(ECO_STEPS)} {
  set split 0
  set slow_edges 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $name]
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
      }
    }
    set master [[$inst getMaster] getName]
    if {$worst > 0.16 || [llength $loads] > 8} {
      puts [format "eco: clock net %s, %d loads, %.3f ns at the slow corner" [$net getName] [llength $loads] $worst]
    }
    if {[llength $loads] > 8} {
      split_loads [$net getName] $master [fanout_groups $loads] clock_split_$split
      incr split
    } elseif {$worst > 0.16 && [$net getNonDefaultRule] eq "NULL" && [llength $loads] > 1} {
      set groups [load_groups $loads]
      if {[llength $groups] == 1} {
        set half [expr {[llength $loads] / 2}]
        set sorted [lindex $groups 0]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      }
      split_loads [$net getName] $master $groups clock_split_$split
      incr split
      incr slow_edges
    }
  }
  puts "eco: $split clock nets split, $slow_edges of them for slow edges"
}

# Clock trims from the extracted wires
# The H-tree matches the partitions' clock pins by construction and the tree stage has set the
# band against the partitions' flops, so here only small steps are taken. A pin more than
# 0.03 ns before the latest gets its tap buffer in the smaller size that brings it nearest, and
# a band tree whose registers' mean arrival is more than 0.1 ns before the partitions' flops
# (pin plus the insertion delay of the timing view) gets one buffer after its band buffer.
proc insertion {lib_file pin_name} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp -start $at {values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-9}]
}

# Latest arrival over the loaded corners, which is the slow one
proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return $latest
}

proc band_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {![string match RM_* [[$inst getMaster] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

if {"balance" in $::env(ECO_STEPS)} {
  set part_lib [lsearch -inline $::env(SLOW_LIBS) *cdec_part_slow.lib]
  sta::worst_slack_cmd max
  foreach clock_pin {clk ring_clk} {
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "cdec_part"} {
        dict set arrivals [$inst getName] [slow_arrival [$inst getName]/$clock_pin]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set sum 0.0
    dict for {part arrival} $arrivals {
      set sum [expr {$sum + $arrival}]
      set tap [[[[$block findInst $part] findITerm $clock_pin] getNet] getFirstOutput]
      set master [[[$tap getInst] getMaster] getName]
      puts [format "eco: %s/%s at %.3f ns, tap %s %s" $part $clock_pin [expr {$arrival * 1e9}] [[$tap getInst] getName] $master]
      if {$latest - $arrival > 0.03e-9} {
        # The smaller size that brings the pin nearest the latest one, without passing it
        set name [[$tap getInst] getName]
        set best [list [expr {$latest - $arrival}] $master]
        foreach size {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
          replace_cell [get_cells $name] $size
          sta::worst_slack_cmd max
          set gap [expr {$latest - [slow_arrival $part/$clock_pin]}]
          if {$gap > -0.01e-9 && $gap < [lindex $best 0]} {
            set best [list $gap $size]
          }
        }
        replace_cell [get_cells $name] [lindex $best 1]
        puts [format "eco: tap %s to %s, %.3f ns before the latest pin" $name [lindex $best 1] [expr {[lindex $best 0] * 1e9}]]
      }
    }
    set target [expr {$sum / [dict size $arrivals] + [insertion $part_lib $clock_pin]}]
    foreach net [$block getNets] {
      if {![string match clock_band_${clock_pin}_*_net [$net getName]]} {
        continue
      }
      set registers [band_registers $net]
      set total 0.0
      foreach pin $registers {
        set total [expr {$total + [slow_arrival $pin]}]
      }
      set mean [expr {$total / [llength $registers]}]
      puts [format "eco: band %s, %d registers at %.3f ns against the partitions' flops at %.3f ns" \
        [$net getName] [llength $registers] [expr {$mean * 1e9}] [expr {$target * 1e9}]]
      if {$mean < $target - 0.1e-9} {
        set location [lmap value [[[$net getFirstOutput] getInst] getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
          -buffer_name [$net getName]_eco -net_name [$net getName]_eco_net
        puts "eco: one buffer after [$net getName]"
      }
    }
  }
}

# Setup from the routed parasitics
# The band's long nets load their drivers far more once extracted than at global route: a
# nor2b_1 620 um from its loads reached 2.0 ns of slew, and func missed by 1.0 ns on 47
# endpoints at the slow corner. Slew and load come first, held to 1 ns of slew for this
# repair so that no weak gate drives a long wire, then setup, with a margin for sign-off's
# slow extraction, which takes the capacitance 12% up.
source $::env(PROJECT_ROOT)/flow/lib/resize.tcl
report_worst_slack -max -digits 3
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
report_worst_slack -max -digits 3

# Hold, in func and then in shift
# read_sdc adds to the constraints in force, so func's exceptions between the clocks are taken
# out before shift is read. Shift frees the scan inputs, whose paths into the partitions' ring_clk
# chains came out 2 ps from a miss at the fast corner when only func was repaired, and 9 ps past
# it when func's cuts stayed in force during the shift repair.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
unset_case_analysis [get_ports {mbist_en test_mode scan_en}]
unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
set ::SIGNOFF_MODE shift
read_sdc $::env(TOP_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# Scan inputs into the partitions
# Their hold follows the top registers' mean arrival, through the input delay, and the
# partition's clock pin, and the final extraction moves both: one such path kept 0.15 ns
# here and 2 ps after extraction. They have tens of ns of setup in shift and a bound of a
# ring_clk period in func, so each gets delay cells at the partition's pin until it holds
# SCAN_HOLD_MARGIN in shift.
set scan_cells 0
foreach pin [get_pins -quiet u_part*/scan_in*] {
  set pin_name [get_full_name $pin]
  for {set k 0} {$k < 3} {incr k} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $::env(SCAN_HOLD_MARGIN)} {
      break
    }
    set slash [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMax] + 4000}]]] \
      -buffer_name scan_hold_$scan_cells -net_name scan_hold_net_$scan_cells
    incr scan_cells
  }
}
puts "eco: $scan_cells delay cells on scan inputs into the partitions"

unset_case_analysis [get_ports {mbist_en test_mode scan_en}]
set ::SIGNOFF_MODE func
read_sdc $::env(TOP_SDC)

# Setup again, since the hold cells take from it
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Routed cells stay where they are while the new and resized ones find legal places, so that
# only their nets need new wires.
set held {}
foreach inst [$block getInsts] {
  # A resized cell that a script had placed, such as a read capture flop on a line buffer's pin
  # edge, may move too, or it would overlap its neighbour.
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && [dict exists $placed $name]
      && [dict get $placed $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $results/eco_failed.odb
  error $message
}
global_connect

# Decap
# remove_fillers took the decap out with the filler, so a grade that places decap before routing
# (DECAP_CELLS) puts it back in the free gaps before the ECO's route. The placer then reads the
# rows again, or the filler after routing would not see the decap.
if {[info exists ::env(DECAP_CELLS)]} {
  source $::env(PROJECT_ROOT)/flow/lib/decap_fill.tcl
  detailed_placement
  check_placement
}

# Wires of the nets whose pins changed or moved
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
# The clock trunks are routed afresh. Left in place, the incremental detailed route reworked
# them around the new cells and left 16 of them partly unconnected (RCX-0114 on ring_clk).
foreach net [$block getNets] {
  if {([$net getNonDefaultRule] ne "NULL" || [$net getName] in {clk ring_clk}) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr spoiled
  }
}
puts "eco: $spoiled nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1

# Antennas on the new wires, as in the flow's routing stage
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS)/eco_antennas.log

# Supply vias as the floorplan now places them, which mends a database built before
source $::env(PROJECT_ROOT)/flow/cdec_top/supply_vias.tcl

filler_placement $::env(FILL_CELLS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
write_db $results/6_1_fill.odb
