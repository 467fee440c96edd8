# Functional ECO edits on a routed database, from the patch that flow/eco/cone.py writes.
# Sourced by flow/eco/functional.tcl with the database loaded.

namespace eval eco {
  variable twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
  variable nets {}
  variable added {}
  variable new_registers {}
  variable lost_loads {}
  variable removed {}
  variable stems {}
  variable ties {}
  variable extra_loads {}
  variable max_fanout 8
}

proc eco::block {} {
  return [ord::get_db_block]
}

# The database keeps bus brackets in names escaped
proc eco::db_name {name} {
  return [string map {\\\[ \\\[ \\\] \\\] [ \\[ ] \\]} $name]
}

proc eco::is_antenna {inst} {
  return [string match *antenna* [[$inst getMaster] getName]]
}

proc eco::is_path_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco::is_antenna [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers go by their synthesized names. Where synthesis named the cell after another
# flop type (an enable dropped, say), the name up to its '$' finds it.
proc eco::find_inst {name} {
  variable stems
  set name [eco::db_name $name]
  set inst [[eco::block] findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict size $stems] == 0} {
    foreach candidate [[eco::block] getInsts] {
      set stem [lindex [split [$candidate getName] \$] 0]
      dict lappend stems $stem $candidate
    }
  }
  set stem [lindex [split $name \$] 0]
  if {[dict exists $stems $stem] && [llength [dict get $stems $stem]] == 1} {
    return [lindex [dict get $stems $stem] 0]
  }
  return NULL
}

proc eco::new_net {name} {
  variable nets
  set name [eco::db_name $name]
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create [eco::block] $name]
    if {$net eq "NULL"} {
      utl::error ECO 1 "net $name exists already"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

proc eco::new_inst {master_name name} {
  variable added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 2 "no master $master_name"
  }
  set name [eco::db_name $name]
  set inst [odb::dbInst_create [eco::block] $master $name]
  if {$inst eq "NULL"} {
    utl::error ECO 3 "instance $name exists already"
  }
  lappend added $inst
  return $inst
}

# The database's net for a reference of the patch
proc eco::net {ref} {
  variable ties
  lassign [split $ref :] kind name
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    net {
      return [eco::new_net $name]
    }
    const {
      if {![dict exists $ties $name]} {
        set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {$name ? "L_HI" : "L_LO"}]
        set inst [eco::new_inst $master eco_tie_$name]
        set net [eco::new_net eco_tie_net_$name]
        [$inst findITerm $pin] connect $net
        dict set ties $name $net
      }
      return [dict get $ties $name]
    }
    in {
      set bterm [[eco::block] findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error ECO 4 "no port $name"
      }
      set net [$bterm getNet]
      set loads [eco::loads $net]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set pin [string range $name [expr {$slash + 1}] end]
      set inst [eco::find_inst $inst_name]
      if {$inst eq "NULL"} {
        utl::error ECO 5 "no instance $inst_name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error ECO 6 "no pin $pin on $inst_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco::new_net eco_net_[string map {/ _ . _ \[ _ \] _ \$ _} $name]]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error ECO 7 "reference $ref not understood"
}

proc eco::add_cell {name master connections} {
  set inst [eco::new_inst $master $name]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [eco::net $ref]
  }
}

proc eco::reconnect {iterm net} {
  variable lost_loads
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend lost_loads [$old getName]
  }
  $iterm connect $net
}

proc eco::redrive {name pin ref} {
  set inst [eco::find_inst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 8 "no register $name in the database"
  }
  eco::reconnect [$inst findITerm $pin] [eco::net $ref]
  puts "eco: [$inst getName] $pin from the new cone"
}

# A new register takes its clock, reset and scan enable from registers that share them in the new
# netlist. Of those nets, it takes the one nearest the first such register that still has room
# under the library's fanout limit, so a clock leaf or a reset branch is not overloaded.
proc eco::fanout {net} {
  variable extra_loads
  set count [llength [eco::loads $net]]
  if {[dict exists $extra_loads [$net getName]]} {
    incr count [dict get $extra_loads [$net getName]]
  }
  return $count
}

proc eco::shared_net {peers pin} {
  variable extra_loads
  lassign [[lindex $peers 0] getLocation] x0 y0
  set best NULL
  set best_distance 0
  foreach peer $peers {
    set net [[$peer findITerm $pin] getNet]
    if {$net eq "NULL" || [eco::fanout $net] >= $::eco::max_fanout} {
      continue
    }
    lassign [$peer getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error ECO 13 "no $pin net with room among the registers beside [[lindex $peers 0] getName]"
  }
  dict incr extra_loads [$best getName]
  return $best
}

proc eco::add_register {name master peer_names} {
  variable twins
  variable new_registers
  set peers {}
  foreach peer_name $peer_names {
    set peer [eco::find_inst $peer_name]
    if {$peer ne "NULL"} {
      lappend peers $peer
    }
  }
  if {[llength $peers] == 0} {
    utl::error ECO 9 "no register of [lindex $peer_names 0] and its kind in the database"
  }
  set inst [eco::new_inst [dict get $twins $master] $name]
  foreach pin {RESET_B SCE} {
    [$inst findITerm $pin] connect [eco::shared_net $peers $pin]
  }
  [$inst findITerm Q] connect [eco::new_net [lindex [split $name \$] 0]]
  set peer [lindex $peers 0]
  lappend new_registers [list $inst $peer $peers]
  puts "eco: new register $name beside [$peer getName]"
}

# Once the new registers have their places, each takes a clock leaf of its peers whose buffer lies
# within LEAF_REACH of it and has room under the fanout limit. CTS fills most leaves to the limit, so
# where none has room the nearest leaf buffer is cloned, with its input on the same parent net, and the
# clone drives the new registers near it. A leaf 1 mm away, chosen by room alone, gave the top's new
# registers up to 389 ps of clock slew against sign-off's 150 ps; the partition's farthest new register,
# 149 um from its leaf buffer, left the worst clock slew at 58 ps.
set ::eco::leaf_reach 200000
set ::eco::clones {}

proc eco::clock_leaves {inst peers} {
  lassign [$inst getLocation] x0 y0
  set leaves {}
  set seen {}
  foreach candidate $peers {
    set net [[$candidate findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [expr {abs($x - $x0) + abs($y - $y0)}] $net $driver]
  }
  foreach clone $::eco::clones {
    set net [[$clone findITerm X] getNet]
    lassign [$clone getLocation] x y
    lappend leaves [list [expr {abs($x - $x0) + abs($y - $y0)}] $net [$clone findITerm X]]
  }
  return [lsort -integer -index 0 $leaves]
}

proc eco::connect_clocks {} {
  variable new_registers
  foreach entry $new_registers {
    lassign $entry inst peer peers
    set leaves [eco::clock_leaves $inst $peers]
    set chosen NULL
    foreach leaf $leaves {
      lassign $leaf distance net driver
      if {$distance > $::eco::leaf_reach} {
        break
      }
      if {[eco::fanout $net] < $::eco::max_fanout} {
        set chosen $net
        break
      }
    }
    if {$chosen eq "NULL"} {
      foreach leaf $leaves {
        lassign $leaf distance net driver
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          continue
        }
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL" || [eco::fanout $input] >= $::eco::max_fanout} {
          continue
        }
        set clone [eco::new_inst [[$buffer getMaster] getName] eco_clock_[llength $::eco::clones]]
        set chosen [eco::new_net eco_clock_net_[llength $::eco::clones]]
        $chosen setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $chosen
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        dict incr ::eco::extra_loads [$input getName]
        lappend ::eco::clones $clone
        puts "eco: [$clone getName] clones [$buffer getName] ([[$buffer getMaster] getName]) on [$input getName]"
        break
      }
    }
    if {$chosen eq "NULL"} {
      utl::error ECO 15 "no clock leaf or parent with room for [$inst getName]"
    }
    dict incr ::eco::extra_loads [$chosen getName]
    [$inst findITerm CLK] connect $chosen
    set driver [eco::driver $chosen]
    lassign [[$driver getInst] getLocation] x y
    lassign [$inst getLocation] x0 y0
    puts "eco: [$inst getName] on clock [$chosen getName], [format %.1f [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]] um from its buffer"
  }
}

# An output port's buffer takes its input from the new cone
proc eco::redrive_port {port ref} {
  set net [[[eco::block] findBTerm $port] getNet]
  set driver [eco::driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    utl::error ECO 10 "port $port has no port buffer"
  }
  eco::reconnect [[$driver getInst] findITerm A] [eco::net $ref]
  puts "eco: port $port from the new cone"
}

# Next scan input after a register: an SCD pin, or the port buffer of a scan output, through
# any buffers and delay cells of the chain
proc eco::scan_hop {inst} {
  set queue [list [[$inst findITerm Q] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [eco::loads $net] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[eco::is_path_cell $load]} {
        set out [[$load findITerm X] getNet]
        foreach bterm [$out getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            return $iterm
          }
        }
        lappend queue $out
      }
    }
  }
  return NULL
}

proc eco::splice_after {anchor inst} {
  set hop [eco::scan_hop $anchor]
  if {$hop eq "NULL"} {
    utl::error ECO 11 "no scan path after [$anchor getName]"
  }
  set net [$hop getNet]
  $hop disconnect
  [$inst findITerm SCD] connect $net
  $hop connect [[$inst findITerm Q] getNet]
}

proc eco::stitch {} {
  variable new_registers
  set last {}
  foreach entry $new_registers {
    lassign $entry inst peer
    set anchor [expr {[dict exists $last [$peer getName]] ? [dict get $last [$peer getName]] : $peer}]
    eco::splice_after $anchor $inst
    dict set last [$peer getName] $inst
    puts "eco: [$inst getName] in the scan chain after [$anchor getName]"
  }
}

# A cell whose outputs nothing reads any more goes, and so do the cells that fed only it. A
# register that only the scan chain reads goes too, and the chain closes over it.
proc eco::functional_loads {net register {visited {}}} {
  set count [llength [$net getBTerms]]
  foreach iterm [eco::loads $net] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($load eq $register && $pin eq "D") || [dict exists $visited [$load getName]]} {
      continue
    }
    dict set visited [$load getName] 1
    if {[eco::is_combinational $load]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [eco::functional_loads [$output getNet] $register $visited]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc eco::is_combinational {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_* $master] && ![string match sg13g2_sdfrbp* $master] && \
    ![string match sg13g2_*lgcp* $master] && ![string match sg13g2_dll* $master] && \
    ![string match sg13g2_dlh* $master] && ![$inst isBlock]}]
}

proc eco::remove_inst {inst} {
  variable removed
  variable lost_loads
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend inputs [$net getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  lappend lost_loads {*}$inputs
}

proc eco::sweep {} {
  variable lost_loads
  variable removed
  while {[llength $lost_loads]} {
    set net [[eco::block] findNet [lindex $lost_loads 0]]
    set lost_loads [lrange $lost_loads 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      if {[llength [eco::loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          if {[eco::is_antenna [$iterm getInst]]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      if {[eco::functional_loads $net $inst] == 0} {
        set hop [eco::scan_hop $inst]
        set scan_in [[$inst findITerm SCD] getNet]
        if {$hop ne "NULL"} {
          set old [$hop getNet]
          $hop disconnect
          $hop connect $scan_in
          lappend lost_loads [$old getName]
        }
        puts "eco: register [$inst getName] is read by nothing, removed"
        set name [$net getName]
        eco::remove_inst $inst
        lappend lost_loads $name
      }
      continue
    }
    if {[llength [eco::loads $net]] || [llength [$net getBTerms]]} {
      continue
    }
    if {[$inst isBlock] || [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || \
        [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$net getName]
    eco::remove_inst $inst
    lappend lost_loads $name
  }
}

# A net that the new cones load past the library's fanout limit gets a buffer for the new cells'
# pins, so the start cells keep their drivers
proc eco::limit_fanout {} {
  variable added
  variable buffers 0
  set new_cells {}
  foreach inst $added {
    dict set new_cells [$inst getName] 1
  }
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set loads [eco::loads $net]
    if {[llength $loads] <= $::eco::max_fanout} {
      continue
    }
    set moved {}
    foreach iterm $loads {
      if {[dict exists $new_cells [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
    set excess [expr {[llength $loads] - $::eco::max_fanout + 1}]
    if {[llength $moved] < $excess} {
      utl::error ECO 14 "net $name has [llength $loads] loads, only [llength $moved] of them new"
    }
    set moved [lrange $moved 0 [expr {$excess - 1}]]
    set buffer [eco::new_inst sg13g2_buf_4 eco_fanout_$buffers]
    set out [eco::new_net eco_fanout_net_$buffers]
    incr buffers
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    puts "eco: net $name had [llength $loads] loads, [llength $moved] of the new ones now behind [$buffer getName]"
  }
}

# New cells start at the mean place of the cells that they connect to, and legalization
# moves them into rows.
proc eco::place_new {} {
  variable added
  set places {}
  foreach inst $added {
    dict set places [$inst getName] {}
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $places [$neighbour getName]]} {
            set place [dict get $places [$neighbour getName]]
            if {$place eq {}} {
              continue
            }
            lassign $place x y
          } else {
            lassign [$neighbour getLocation] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  foreach inst $added {
    set place [dict get $places [$inst getName]]
    if {$place eq {}} {
      utl::error ECO 12 "no place for [$inst getName]"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
