# Order of a one-domain reset at the two ends of the ring node's handshake, one level and corner a session
sta::set_thread_count 2
set level $::env(LEVEL)
set corner $::env(CORNER)
set bound $::env(BOUND)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Clocks
create_clock -name clk -period 7.1428 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]

# Resets
# Both pins count from a virtual clock of their own, so that every arrival below is the delay
# from the pin's fall, whichever clock captures it.
set reset_ports [get_ports {rst_n ring_rst_n}]
create_clock -name reset -period 50.0
set_input_delay 0.0 -clock reset $reset_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_ports

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set sta_preset_clear_arcs_enabled 1
read_spef $::env(SPEF)

proc fail {message} {
  puts "FAIL reset-order $::level $::corner: $message"
  exit 1
}

# One flip-flop by its RTL name, with or without the suffix that synthesis gives a register
proc register {name} {
  set found {}
  foreach cell [get_cells -quiet [list $name "$name\$*"]] {
    if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] ne ""} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] flip-flops named $name"
  }
  return [lindex $found 0]
}

proc pin_of {cell name} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
  if {[llength $pin] != 1} {
    fail "no pin $name on [get_full_name $cell]"
  }
  return $pin
}

# Arrival of a fall at a D pin, and the capture clock's arrival and check, from a full report
proc fall_arrival {delay from through to file} {
  set options [list -path_delay $delay -fall_from $from -fall_to $to -format full -digits 4]
  if {$through ne ""} {
    lappend options -through $through
  }
  sta::redirect_string_begin
  report_checks {*}$options
  set text [sta::redirect_string_end]
  set stream [open $file a]
  puts $stream $text
  close $stream

  set endpoint [get_full_name $to]
  set flop [get_full_name [$to instance]]
  if {![regexp -line {^Endpoint: (\S+)} $text -> reported] || $reported ne $flop} {
    fail "no $delay path from [get_full_name $from] to $endpoint, see $file"
  }

  # The reset clock and the capture clock have no common period, so times count from the launch edge
  if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock reset \((rise|fall) edge\)$} $text -> edge]} {
    fail "no launch edge in the $delay path to $endpoint, see $file"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text -> arrival]} {
    fail "no data arrival time in the $delay path to $endpoint, see $file"
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time$" $text -> window]} {
    fail "no library $check time in the $delay path to $endpoint, see $file"
  }
  set clocks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)$} $text]
  if {[llength $clocks] != 2} {
    fail "[expr {[llength $clocks] / 2}] propagated capture clocks in the $delay path to $endpoint, see $file"
  }
  set pins [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(} $text]
  return [dict create arrival [expr {$arrival - $edge}] clock [lindex $clocks 1] window [expr {$check eq "setup" ? -$window : $window}] \
    pins [lmap {line pin} $pins {set pin}]]
}

# Loaded drivers that the SPEF left without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated [regexp -all -inline -line {^ (\S+)$} $annotation]

# Orders
# The ring reset clears req_toggle through the ring's reset synchronizer while the clear of the core end
# samples the pin itself, and the core reset does the same with ack_toggle and the ring end.
set orders {
  ring ring_rst_n u_ring_node.u_ring_up_sync.meta u_ring_node.u_handshake.req_toggle u_ring_node.u_handshake.u_req_sync.meta
  core rst_n u_ring_node.u_core_up_sync.meta u_ring_node.u_handshake.ack_toggle u_ring_node.u_handshake.u_ack_sync.meta
}
set failed 0
foreach {mode test_mode} {func 0 test 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  foreach {order port level_name toggle_name sync_name} $orders {
    set file $::env(OUT)/${level}_${corner}_${order}_$mode.rpt
    file delete $file
    set from [get_ports $port]
    set level_d [pin_of [register $level_name] D]
    set toggle_outputs [get_pins -of_objects [register $toggle_name] -filter "direction == output"]
    set sync_d [pin_of [register $sync_name] D]

    set late [fall_arrival max $from "" $level_d $file]
    set early [fall_arrival min $from $toggle_outputs $sync_d $file]
    foreach pin [concat [dict get $late pins] [dict get $early pins]] {
      foreach {line driver} $unannotated {
        if {$driver eq $pin} {
          fail "$pin on the $order order's paths has no parasitics"
        }
      }
    }

    # The later capture clock at the toggle's flop and the earlier one at the level's flop work
    # against the order, so each path's own capture clock is the right one.
    set margin [expr {([dict get $early arrival] - [dict get $early clock]) - ([dict get $late arrival] - [dict get $late clock])}]
    set window [expr {max(0.0, [dict get $late window] + [dict get $early window])}]
    set required [expr {$window + $bound}]
    set figures [format "level %.3f ns at %s (clock %.3f), toggle %.3f ns at %s (clock %.3f), margin %.3f ns" \
      [dict get $late arrival] $level_name [dict get $late clock] [dict get $early arrival] $sync_name [dict get $early clock] $margin]
    set need [format "at least %.3f (setup and hold %.3f, bound %s)" $required $window $bound]
    if {$mode eq "test"} {
      puts "info reset-order $level $order $corner test_mode 1: $figures, not judged"
    } elseif {$margin >= $required} {
      puts "PASS reset-order $level $order $corner: $figures, $need"
    } else {
      puts "FAIL reset-order $level $order $corner: $figures, $need"
      set failed 1
    }
  }
}
puts "reset-order end"
exit $failed
