# Flat timing of the top with its partitions, one mode and one corner a session
sta::set_thread_count 4
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
set macros $::env(MACROS)
set propagated $::env(PROPAGATED)

# Partition holds
# The partition's own constraints hold some of its pins in each mode, and its sign-off is
# timed that way. Some of those pins are driven by the top's registers, which no case
# analysis at the top reaches, so the same pins of every copy are held here.
read_verilog $::env(PART_NETLIST)
link_design $::env(PART)
read_sdc $::env(PART_SDC)
set holds {}
foreach port [get_ports -filter "direction == input" *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    dict set holds [get_full_name $port] $value
  }
}

# Flat netlist
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# Parasitics
# The top's SPEF holds only its own nets, and the partition's SPEF is read into every copy
# by its instance path.
proc read_parasitics {} {
  if {$::env(TOP_SPEF) eq ""} {
    return
  }
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(INSTANCES) {
    read_spef -path $instance $::env(PART_SPEF)
  }
}
read_parasitics

# Port budgets
# At the top's sign-off the partitions and memories are macros, so the budgets count from
# the mean clock arrival at the top's own registers. Flat, the SDC's helper would average
# over the partitions' registers too, so its register list is narrowed as soon as the SDC
# has sourced it.
proc top_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::every_latency [concat $skip $::macros]] {
    dict for {pin corners} $pins {
      if {[[$pin instance] parent] eq [sta::top_instance]} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {[info procs ::clock_arrival::latencies] ne "" && [info body ::clock_arrival::latencies] ne [info body top_latencies]} {
    if {[info procs ::clock_arrival::every_latency] ne ""} {
      rename ::clock_arrival::every_latency {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} [info body top_latencies]
  }
  return $result
}

# Constraints, as the sign-off reads them
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
rename source {}
rename flat_source source
if {$propagated} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's loads and drivers reach a net's reduced model only once the SPEF is read again.
read_parasitics

# Partition holds in every copy
foreach instance $::env(INSTANCES) {
  dict for {port value} $holds {
    set pin [get_pins $instance/$port]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driven [sta::pin_sim_logic_value $driver]
      if {$driven in {0 1} && $driven != $value} {
        error "$instance/$port is held at $value inside the partition, but the top drives $driven"
      }
    }
    set_case_analysis $value $pin
    puts "flat\thold\t$instance/$port\t$value"
  }
}

# Annotation
# Drivers with no load, such as clock load cells and unread macro outputs, have no parasitics.
if {$::env(TOP_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set listed 0
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+} $name]} {
      continue
    }
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "cannot find unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend loaded $name
    }
  }
  puts "flat\tannotation\t$listed\t[llength $loaded]\t[join [lrange $loaded 0 9] { }]"
}

# Reference pins of the port budgets
set sdc_file $::env(OUT)/constraints.sdc
write_sdc -no_timestamp -digits 6 $sdc_file
set stream [open $sdc_file]
set references {}
foreach line [split [read $stream] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} {
    dict set references $name $clock
  }
}
close $stream
if {[dict size $references] && [info procs ::clock_arrival::every_latency] eq ""} {
  error "the SDC counts port budgets from a reference pin, but its helper's register list could not be narrowed"
}
dict for {name clock} $references {
  set pin [get_pins $name]
  set place top
  if {[[$pin instance] parent] ne [sta::top_instance]} {
    set place partition
  } elseif {[get_name [[$pin instance] cell]] in $macros} {
    set place macro
  }
  puts [format "flat\treference\t%s\t%s\t%s\t%.4f" $clock $name $place [get_property $pin arrival_max_rise]]
}

# Slack
set count $::env(PATHS)
report_checks -path_delay max -group_path_count $count -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count $count -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $::env(OUT)/hold.rpt
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "flat\tworst\t%s\t%.4f\t%.4f\t%d" $side $worst $total $failing]
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts [format "flat\tpath\t%s\t%.4f\t%s\t%s\t%s\t%s\t%s" $side [get_property $end slack] [$end check_role] \
      [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
puts "flat\tend"
