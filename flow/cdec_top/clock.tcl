source $::env(PROJECT_ROOT)/flow/lib/reconnect_macro_clocks.tcl
if {[info exists ::env(SPARE_PITCH)]} {
  source $::env(PROJECT_ROOT)/flow/lib/spare_clocks.tcl
}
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

# Partition clock pins and the band's registers
# A partition's flops sit its view's insertion delay behind its pin, so that is added to the
# pin for the skew against the band's registers.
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

proc report_partition_clocks {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cdec_part"} {
      lappend partitions [$inst getName]
    }
  }
  sta::worst_slack_cmd max
  foreach clock_pin {clk ring_clk} {
    set arrivals {}
    foreach part $partitions {
      lappend arrivals [pin_arrival $part/$clock_pin]
    }
    set registers {}
    foreach pin [all_registers -clock $clock_pin -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master ne "cdec_part" && ![string match RM_* $master]} {
        lappend registers [pin_arrival [get_full_name $pin]]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "partition clock %s: pins %s ns, spread %.3f ns" $clock_pin \
      [join [lmap arrival $arrivals {format %.3f [expr {$arrival * 1e9}]}] " "] [expr {$spread * 1e9}]]
    if {[llength $registers]} {
      set mean [expr {[::tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts [format "partition clock %s: %d band registers %.3f to %.3f ns, mean %.3f ns" $clock_pin [llength $registers] \
        [expr {[tcl::mathfunc::min {*}$registers] * 1e9}] [expr {[tcl::mathfunc::max {*}$registers] * 1e9}] [expr {$mean * 1e9}]]
    }
  }
}
# Band against the partitions
# The tree builder does not time the trees it builds under -clk_nets (CTS-0179, no paths), so it
# cannot weigh the partitions' insertion delay. Buffers go in after each band buffer instead,
# until its registers' mean arrival at the slow corner is within 0.05 ns of the partitions'
# flops, that is their pins plus the insertion delay of the partition's timing view.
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

set part_lib [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *cdec_part_slow.lib]
set block [ord::get_db_block]
foreach clock_pin {clk ring_clk} {
  set delay [insertion $part_lib $clock_pin]
  set bands {}
  foreach net [$block getNets] {
    if {[string match clock_band_${clock_pin}_*_net [$net getName]]} {
      lappend bands [$net getName]
    }
  }
  set added {}
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set pins 0.0
    set parts [get_cells -filter "ref_name == cdec_part" *]
    foreach part $parts {
      set pins [expr {$pins + [pin_arrival [get_full_name $part]/$clock_pin]}]
    }
    set target [expr {$pins / [llength $parts] + $delay}]
    set early {}
    foreach band $bands {
      set sum 0.0
      set registers [band_registers [$block findNet $band]]
      foreach pin $registers {
        set sum [expr {$sum + [pin_arrival $pin]}]
      }
      set mean [expr {$sum / [llength $registers]}]
      if {$round == 0 || $mean < $target - 0.05e-9} {
        puts [format "band %s: %d registers, mean %.3f ns against %.3f ns" $band [llength $registers] [expr {$mean * 1e9}] [expr {$target * 1e9}]]
      }
      if {$mean < $target - 0.05e-9} {
        lappend early $band
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach band $early {
      set driver [[$block findNet $band] getFirstOutput]
      set location [lmap value [[$driver getInst] getLocation] {ord::dbu_to_microns $value}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $band -location $location \
        -buffer_name ${band}_delay_$round -net_name ${band}_delay_net_$round
      dict incr added $band
    }
  }
  puts "band delay buffers $clock_pin: $added"
}

estimate_parasitics -placement
report_partition_clocks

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

set ::mode_sdc $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/flow/lib/shift_hold.tcl

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Partition clock pins as built
report_partition_clocks
