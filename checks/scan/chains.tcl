# Netlist of a placed level and the scan chains found in it, for the scan shift simulation
read_db $::env(ODB)
set block [ord::get_db_block]

# Verilator refuses an instance named like a net (the flow's shared tie cells are), so
# such instances are renamed in this copy of the netlist only.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}
write_verilog $::env(NETLIST)

# Partition chain lengths, when the level holds partitions
set part_lengths {}
if {[info exists ::env(PART_CHAINS)]} {
  set handle [open $::env(PART_CHAINS)]
  foreach length [split [string trim [read $handle]] "\n"] {
    lappend part_lengths $length
  }
  close $handle
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Walk back from scan_out[c] to scan_in[c] and count the scan flops on the way. A
# partition instance adds its own chain k, which it enters at scan_in[k].
proc trace_chain {block c part_lengths visited_name} {
  upvar $visited_name visited
  set port [$block findBTerm "scan_out\[$c\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on scan_out\[$c\]"
  }
  set net [$port getNet]
  set length 0
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne "scan_in\[$c\]"} {
          error "reaches input [$bterm getName]"
        }
        return $length
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin ne "Q"} {
        error "taken from [$inst getName]/$pin"
      }
      if {[info exists visited([$inst getName])]} {
        error "passes [$inst getName] twice"
      }
      set visited([$inst getName]) $c
      incr length
      set net [net_of $inst SCD]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [net_of $inst A]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [net_of $inst D]
    } elseif {$master eq "cdec_part" && [regexp {^scan_out\[(\d+)\]$} $pin -> k]} {
      if {[llength $part_lengths] != 8} {
        error "passes [$inst getName] but no partition chains were given"
      }
      incr length [lindex $part_lengths $k]
      set net [net_of $inst "scan_in\[$k\]"]
    } else {
      error "driven by [$inst getName]/$pin ($master)"
    }
  }
  error "no end after $step steps"
}

# Chains in port order
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# A free spare flop (spare_*, Q unconnected) holds only a tie and stays off the chains until a
# change takes it
proc is_free_spare {inst} {
  set q [$inst findITerm Q]
  return [expr {[string match spare_* [$inst getName]] && ($q eq "NULL" || [$q getNet] eq "NULL")}]
}

set scan_cells 0
set free_spares 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {[is_free_spare $inst]} {
      incr free_spares
    } else {
      incr scan_cells
    }
  }
}

set failures 0
set lengths {}
array set visited {}
for {set c 0} {$c < $chain_count} {incr c} {
  if {[catch {trace_chain $block $c $part_lengths visited} result]} {
    puts "chain $c: broken, $result"
    lappend lengths -1
    incr failures
  } else {
    lappend lengths $result
  }
}

set on_chains [array size visited]
puts "chains: $chain_count, scan cells: $scan_cells, on a chain: $on_chains, free spare flops off the chains: $free_spares"
if {$chain_count == 0 || $on_chains != $scan_cells} {
  set off {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_free_spare $inst] && ![info exists visited([$inst getName])]} {
      lappend off [$inst getName]
    }
  }
  puts "chains: FAIL, [llength $off] scan flops on no chain, first [lindex $off 0]"
  incr failures
}

set handle [open $::env(CHAINS) w]
puts $handle [join $lengths "\n"]
close $handle

if {$failures > 0} {
  exit 1
}
