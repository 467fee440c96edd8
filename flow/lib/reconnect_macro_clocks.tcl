# Each macro port's clock pins get a buffer of their own beside the leaf buffer nearest to
# them, fed from that leaf buffer's input, so the macro is clocked with its capture flops.
# MACRO_CLOCK_LEAD feeds it that many tree stages further up instead. The macro then clocks
# one buffer delay ahead of its capture flops, which the read path needs at 6.25 ns and which
# the hold on the macro's inputs gains from.
set block [ord::get_db_block]
set fanout_limit 8
set lead [expr {[info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 0}]
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups $net_name [list $inst_name $pin_name]
}

set index 0
foreach {net_name pins} $groups {
  lassign [lindex $pins 0] inst_name pin_name
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm $pin_name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Leaf buffers of this net's tree, nearest first
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        continue
      }
      set output [[$cell findITerm X] getNet]
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lassign [$cell getLocation] x y
        lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $cell $net]
      }
      lappend queue $output
    }
  }
  set leaves [lsort -integer -index 0 $leaves]

  set placed 0
  foreach leaf $leaves {
    lassign $leaf distance leaf_buffer parent
    for {set step 0} {$step < $lead} {incr step} {
      set driver [$parent getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    if {$step < $lead} {
      continue
    }
    if {[llength [$parent getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$index]
    set output [odb::dbNet_create $block macro_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $output
    foreach pin $pins {
      [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $output
    }
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    set placed 1
    incr index
    break
  }
  if {!$placed} {
    utl::error FLW 30 "no leaf of $net_name has room for the clock pins of $inst_name, $lead stages up"
  }
}
puts "macro clocks: $index buffers for [llength $::macro_clock_pins] macro clock pins, $lead tree stages above their flops"
if {$lead > 0 && $index == 0} {
  utl::error FLW 31 "MACRO_CLOCK_LEAD is $lead but no macro clock pin shares a tree with flops"
}
