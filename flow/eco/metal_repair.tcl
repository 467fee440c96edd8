# Hold repair of the metal-only ECO from spares alone: the nearest free spare delay cell, or buffer
# where setup has too little room for one, is rewired in front of each pin that misses the margin.
# Reads the lists that flow/eco/metal_timing.tcl wrote for every mode of this round.
set_thread_count $::env(THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/eco/apply.tcl
source $::env(PROJECT_ROOT)/flow/eco/rewire.tcl
set round $::env(ROUND)

# Slack of each mode and corner, the pins short of the hold margin and those with little setup room
set misses {}
set tight {}
set setup_misses 0
foreach file $::env(TIMING) {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
      slack {
        lassign $line - mode corner - setup - hold
        puts [format "eco: round %d %-8s %-4s setup %7.3f hold %7.3f" $round $mode $corner $setup $hold]
        if {$setup < 0} {
          incr setup_misses
        }
      }
      miss {
        lassign $line - mode pin hold
        if {![dict exists $misses $pin] || $hold < [lindex [dict get $misses $pin] 0]} {
          dict set misses $pin [list $hold $mode]
        }
      }
      tight {
        lassign $line - mode pin setup
        if {![dict exists $tight $pin] || $setup < [dict get $tight $pin]} {
          dict set tight $pin $setup
        }
      }
    }
  }
  close $handle
}
if {$setup_misses} {
  utl::error ECO 50 "setup is negative in $setup_misses modes and corners"
}
if {[dict size $misses] == 0} {
  puts "eco: round $round, no pin misses the hold margin of $::env(HOLD_MARGIN) ns"
  exit
}
if {$round > $::env(ROUNDS)} {
  utl::error ECO 51 "[dict size $misses] pins still miss the hold margin after $::env(ROUNDS) rounds: [dict keys $misses]"
}

set before [eco::all_net_pins]
global_route -start_incremental

# A pin of an output port is taken at its port buffer's input
proc miss_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    return [[[eco::driver [$bterm getNet]] getInst] findITerm A]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [eco::find_inst [string range $name 0 [expr {$slash - 1}]]]
  }
  if {$inst eq "NULL"} {
    utl::error ECO 52 "no instance for pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Edits, worst first
set pool [eco::free_spares]
set report [open $::env(REPORTS)/metal_repair_$round.txt w]
puts $report "# pin mode hold_ns setup_room_ns spare distance_um"
foreach {pin entry} [lsort -real -index {1 0} -stride 2 $misses] {
  lassign $entry hold mode
  set room [expr {[dict exists $tight $pin] ? [dict get $tight $pin] : $::env(SETUP_ROOM)}]
  set iterm [miss_iterm $pin]
  lassign [eco::centre [$iterm getInst]] x y
  set kinds [expr {$room >= $::env(SETUP_ROOM) ? {delay buf} : {buf delay}}]
  set spare NULL
  foreach kind $kinds {
    lassign [eco::take_spare pool $kind $x $y] spare distance
    if {$spare ne "NULL"} {
      break
    }
  }
  if {$spare eq "NULL"} {
    utl::error ECO 53 "no free spare delay cell or buffer for $pin"
  }
  set net [$iterm getNet]
  $iterm disconnect
  eco::rewire [$spare findITerm A] $net
  set out [odb::dbNet_create $block eco_hold_[$spare getName]]
  [$spare findITerm X] connect $out
  $iterm connect $out
  puts $report [format "%s %s %.4f %.3f %s %.1f" $pin $mode $hold $room [$spare getName] [expr {$distance / double($dbu)}]]
  puts [format "eco: %s (hold %.3f ns in %s) behind %s, %.1f um away" $pin $hold $mode [$spare getName] \
    [expr {$distance / double($dbu)}]]
}
close $report
puts "eco: round $round, [dict size $misses] pins mended from spares"

set changed [eco::changed_nets $before]
eco::check_fanout $changed
eco::route_changes $changed $::env(REPORTS) repair_$round

check_placement
eco::compare_with_start $::env(START_ODB)
write_db $::env(OUT_ODB)
