source $::env(PROJECT_ROOT)/flow/lib/reconnect_macro_clocks.tcl
global_connect
estimate_parasitics -placement

# Clock buffers over the fanout limit
# The tree builder gave the ring_clk root buffer 16 loads, over the kit's limit of 8. Its
# loads are split, nearest together, between buffers of its own size, so that every branch
# gains the same stage.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set size [expr {int(ceil([llength $loads] / double(int(ceil([llength $loads] / 8.0)))))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x_sum 0
    set y_sum 0
    foreach load $group {
      incr x_sum [lindex $load 0]
      incr y_sum [lindex $load 1]
    }
    set location [list [ord::dbu_to_microns [expr {$x_sum / [llength $group]}]] \
      [ord::dbu_to_microns [expr {$y_sum / [llength $group]}]]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] \
      -load_pins [get_pins [lmap load $group {lindex $load 2}]] -location $location \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
}
puts "clock: $split buffers split clock nets over the fanout limit"
if {[info exists ::env(SPARE_PITCH)]} {
  source $::env(PROJECT_ROOT)/flow/lib/spare_clocks.tcl
}
estimate_parasitics -placement

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
report_clock_skew -digits 3

# Setup first with the weak buffers and delay cells barred, then hold with the delay cells,
# which the macro inputs need at the slow corner.
source $::env(PROJECT_ROOT)/flow/lib/resize.tcl
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
source $::env(PROJECT_ROOT)/flow/lib/macro_hold.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set ::mode_sdc $::env(PART_SDC)
source $::env(PROJECT_ROOT)/flow/lib/shift_hold.tcl

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Clock trunks
# The nets from the clock pins to the first buffers continue the top's trunk, so they
# take its rule of twice the default width and spacing.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach port {clk ring_clk} {
  assign_ndr -ndr clock_trunk -net [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}
