# Metal-only edits on the spare clusters of flow/eco/spares.tcl. Sourced after flow/eco/apply.tcl,
# whose patch commands it takes over, so that a new cell becomes the nearest unused spare of its kind
# and no instance is ever created, removed or moved.

namespace eval eco {
  variable kinds {
    sg13g2_sdfrbpq_1 flop
    sg13g2_mux2_1 mux
    sg13g2_dlygate4sd3_1 delay
    sg13g2_xor2_1 xor
    sg13g2_and2_1 and
    sg13g2_or2_1 or
    sg13g2_buf_2 buf
    sg13g2_nand2_1 nand
    sg13g2_nor2_1 nor
    sg13g2_inv_2 inv
  }
  variable outputs {flop Q mux X delay X xor X and X or X buf X nand Y nor Y inv Y}

  # Cells that no cluster holds, as stages of cluster kinds: kind, inputs, output. An input or
  # output names a pin of the cell or an inner net (t0).
  variable stages {
    a21o  {{and {A A1 B A2} t0} {or {A t0 B B1} X}}
    a21oi {{and {A A1 B A2} t0} {nor {A t0 B B1} Y}}
    o21ai {{or {A A1 B A2} t0} {nand {A t0 B B1} Y}}
    and3  {{and {A A B B} t0} {and {A t0 B C} X}}
    or3   {{or {A A B B} t0} {or {A t0 B C} X}}
    nand3 {{and {A A B B} t0} {nand {A t0 B C} Y}}
    nor3  {{or {A A B B} t0} {nor {A t0 B C} Y}}
    xnor2 {{xor {A A B B} t0} {inv {A t0} Y}}
  }
  variable parts {}
}

# Spare cells that the edits may take: every input on a spare tie net (clock and reset aside) and
# every output open
proc eco::spare_kind {inst} {
  variable kinds
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || ![dict exists $kinds $master]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [eco::loads $net]] > 0} {
        return {}
      }
    } elseif {[$iterm isInputSignal] && $pin ni {CLK RESET_B}} {
      if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
        return {}
      }
    }
  }
  return [dict get $kinds $master]
}

proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::free_spares {} {
  set free {}
  foreach inst [[eco::block] getInsts] {
    set kind [eco::spare_kind $inst]
    if {$kind ne {}} {
      dict lappend free $kind $inst
    }
  }
  return $free
}

# The nearest free spare of one of the kinds to a point, taken from the pool
proc eco::take_spare {pool_name kinds x y} {
  upvar 1 $pool_name pool
  set best NULL
  set best_distance 0
  foreach kind $kinds {
    if {![dict exists $pool $kind]} {
      continue
    }
    foreach inst [dict get $pool $kind] {
      lassign [eco::centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_kind $kind
        set best_distance $distance
      }
    }
  }
  if {$best ne "NULL"} {
    dict set pool $best_kind [lsearch -all -inline -exact -not [dict get $pool $best_kind] $best]
  }
  return [list $best $best_distance]
}

# A spare pin leaves its tie net for a net of the change
proc eco::rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Constants come from spare tie nets with room (at most 7 loads) and, for a one, from a free
# spare inverter, whose input is tied low already
proc eco::constant {value x y pool_name} {
  upvar 1 $pool_name pool
  if {$value} {
    lassign [eco::take_spare pool inv $x $y] inst distance
    if {$inst eq "NULL"} {
      utl::error ECO 40 "no free spare inverter for a constant one"
    }
    set net [eco::new_net eco_high_[$inst getName]]
    [$inst findITerm Y] connect $net
    return $net
  }
  set best NULL
  foreach net [[eco::block] getNets] {
    if {![string match spare_*_low* [$net getName]] || [llength [eco::loads $net]] >= 7} {
      continue
    }
    lassign [eco::centre [[eco::driver $net] getInst]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error ECO 41 "no spare tie net with room"
  }
  return $best
}

# Patch commands. A constant is resolved once its spare is known, and a new register's output
# is the net that its part holds.
rename eco::net eco::release_net
proc eco::net {ref} {
  variable parts
  if {[string match const:* $ref]} {
    return $ref
  }
  if {[string match pin:* $ref]} {
    set name [string range $ref 4 end]
    set slash [string last / $name]
    set register [string range $name 0 [expr {$slash - 1}]]
    foreach part $parts {
      if {[dict get $part name] eq $register} {
        return [dict get $part pins [string range $name [expr {$slash + 1}] end]]
      }
    }
  }
  return [eco::release_net $ref]
}

proc eco::new_inst {master_name name} {
  utl::error ECO 42 "$name ($master_name) would be a new instance; a metal-only change takes spares"
}

proc eco::kind_of {master} {
  variable kinds
  variable stages
  dict for {spare kind} $kinds {
    if {[regsub {_\d+$} $spare {}] eq [regsub {_\d+$} $master {}]} {
      return $kind
    }
  }
  set function [regsub {^sg13g2_(.*)_\d+$} $master {\1}]
  switch -glob -- $function {
    inv { return inv }
    buf { return buf }
    dlygate* { return delay }
  }
  if {[dict exists $stages $function]} {
    return $function
  }
  utl::error ECO 43 "no spare kind or decomposition for $master"
}

proc eco::add_cell {name master connections} {
  variable parts
  variable stages
  set nets {}
  foreach {pin ref} $connections {
    dict set nets $pin [eco::net $ref]
  }
  set kind [eco::kind_of $master]
  if {![dict exists $stages $kind]} {
    lappend parts [dict create name $name cell $name master $master kind $kind pins $nets]
    return
  }
  set index 0
  foreach stage [dict get $stages $kind] {
    lassign $stage stage_kind inputs output
    set pins {}
    foreach {pin source} $inputs {
      dict set pins $pin [expr {[dict exists $nets $source] ? [dict get $nets $source] : [eco::new_net eco_net_${name}_$source]}]
    }
    set output_pin [dict get $::eco::outputs $stage_kind]
    dict set pins $output_pin [expr {[dict exists $nets $output] ? [dict get $nets $output] : [eco::new_net eco_net_${name}_$output]}]
    lappend parts [dict create name ${name}_$index cell $name master $master kind $stage_kind pins $pins]
    incr index
  }
}

proc eco::add_register {name master peer_names} {
  variable parts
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
  set q [eco::new_net [lindex [split $name \$] 0]]
  lappend parts [dict create name $name cell $name master $master kind flop pins [dict create Q $q] peers $peers]
}

rename eco::redrive eco::release_redrive
proc eco::redrive {name pin ref} {
  variable parts
  set index 0
  foreach part $parts {
    if {[dict get $part name] eq $name} {
      dict set part pins $pin [eco::net $ref]
      lset parts $index $part
      return
    }
    incr index
  }
  eco::release_redrive $name $pin $ref
}

# Where each part wants to be: the mean place of the pins on its nets, with the other parts at
# their own wanted places, settled over a few rounds
proc eco::targets {} {
  variable parts
  set nets {}
  foreach part $parts {
    dict for {pin net} [dict get $part pins] {
      if {![string match const:* $net]} {
        dict lappend nets [$net getName] [dict get $part name]
      }
    }
  }
  set places {}
  for {set round 0} {$round < 4} {incr round} {
    foreach part $parts {
      set xs {}
      set ys {}
      dict for {pin net} [dict get $part pins] {
        if {[string match const:* $net]} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lassign [eco::centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach other [dict get $nets [$net getName]] {
          if {$other ne [dict get $part name] && [dict exists $places $other]} {
            lassign [dict get $places $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        dict set places [dict get $part name] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  return $places
}

# Each part onto its spare, registers first since each cluster has only two
proc eco::map_parts {} {
  variable parts
  set places [eco::targets]
  set pool [eco::free_spares]
  set order {}
  foreach part $parts {
    if {[dict get $part kind] eq "flop"} {
      lappend order $part
    }
  }
  foreach part $parts {
    if {[dict get $part kind] ne "flop"} {
      lappend order $part
    }
  }
  set mapped {}
  foreach part $order {
    set name [dict get $part name]
    if {![dict exists $places $name]} {
      utl::error ECO 44 "no place for $name"
    }
    lassign [dict get $places $name] x y
    lassign [eco::take_spare pool [dict get $part kind] $x $y] spare distance
    if {$spare eq "NULL"} {
      utl::error ECO 45 "no free spare [dict get $part kind] for $name ([dict get $part master])"
    }
    dict set part spare $spare
    dict set part distance $distance
    lappend mapped $part
  }
  set parts $mapped

  foreach part $parts {
    set spare [dict get $part spare]
    lassign [eco::centre $spare] x y
    dict for {pin net} [dict get $part pins] {
      if {[string match const:* $net]} {
        set net [eco::constant [lindex [split $net :] 1] $x $y pool]
      }
      eco::rewire [$spare findITerm $pin] $net
    }
    puts [format "eco: %s (%s) on %s, %.1f um from its pins" [dict get $part name] [dict get $part master] \
      [$spare getName] [expr {[dict get $part distance] / double([[eco::block] getDbUnitsPerMicron])}]]
  }
}

# Core clock and reset roots, through buffers and inverters
proc eco::root {net} {
  while {1} {
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A register's spare keeps its cluster's clock leaf and reset branch where they share the roots of
# its peers', and takes a scan enable with room and its place in the chain after its peer
proc eco::connect_registers {} {
  variable parts
  variable new_registers
  foreach part $parts {
    if {[dict get $part kind] ne "flop"} {
      continue
    }
    set inst [dict get $part spare]
    set peers [dict get $part peers]
    set peer [lindex $peers 0]
    foreach pin {CLK RESET_B} {
      set own [eco::root [[$inst findITerm $pin] getNet]]
      set wanted [eco::root [[$peer findITerm $pin] getNet]]
      if {$own ne $wanted} {
        utl::error ECO 46 "[$inst getName] has $pin from $own, its peer [$peer getName] from $wanted"
      }
    }
    lassign [eco::centre $inst] x0 y0
    set best NULL
    foreach candidate $peers {
      set net [[$candidate findITerm SCE] getNet]
      if {$net eq "NULL" || [eco::fanout $net] >= $::eco::max_fanout} {
        continue
      }
      lassign [eco::centre [[eco::driver $net] getInst]] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error ECO 13 "no scan enable with room among the peers of [dict get $part name]"
    }
    eco::rewire [$inst findITerm SCE] $best
    [$inst findITerm SCD] disconnect
    lappend new_registers [list $inst $peer $peers]
  }
  eco::stitch
}

# Each signal net's pins and places, to find the wires that the edits spoil
proc eco::net_pins {net} {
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

proc eco::all_net_pins {} {
  set pins {}
  foreach net [[eco::block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [eco::net_pins $net]
    }
  }
  return $pins
}

proc eco::changed_nets {before} {
  set changed {}
  foreach net [[eco::block] getNets] {
    if {![$net isSpecial] && (![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [eco::net_pins $net])} {
      lappend changed $net
    }
  }
  return $changed
}

# Every net that the edits changed keeps within the fanout limit
proc eco::check_fanout {nets} {
  foreach net $nets {
    if {[llength [eco::loads $net]] > $::eco::max_fanout} {
      utl::error ECO 47 "net [$net getName] has [llength [eco::loads $net]] loads"
    }
  }
}

# A net with an antenna violation has each long run on Metal2 or Metal3 lifted two layers in its
# route guides, with vias down at every gcell where the rest of the net joins the run, so that the
# gates see short stubs only. No diode can be added, and the global router inserts jumpers only
# into nets that have no detailed wires yet.
set ::eco::lift_length 100

proc eco::lift_guides {net} {
  set tech [ord::get_db_tech]
  set top [[eco::block] getMaxRoutingLayer]
  set dbu [[eco::block] getDbUnitsPerMicron]
  set guides [$net getGuides]
  set lifted 0
  foreach guide $guides {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {[$guide getViaLayer] ne $layer || $level + 2 > $top || $length < $::eco::lift_length * $dbu} {
      continue
    }
    set middle [$tech findRoutingLayer [expr {$level + 1}]]
    set upper [$tech findRoutingLayer [expr {$level + 2}]]
    set joins {}
    foreach other $guides {
      if {$other eq $guide} {
        continue
      }
      set near [$other getBox]
      set join [list [expr {max([$near xMin], [$box xMin])}] [expr {max([$near yMin], [$box yMin])}] \
        [expr {min([$near xMax], [$box xMax])}] [expr {min([$near yMax], [$box yMax])}]]
      lassign $join x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        lappend joins $join
      }
    }
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $upper $upper $box 0
    foreach join [lsort -unique $joins] {
      set cell [odb::new_Rect {*}$join]
      odb::dbGuide_create $net $layer $middle $cell 0
      odb::dbGuide_create $net $middle $upper $cell 0
    }
    incr lifted
  }
  return $lifted
}

proc eco::antenna_nets {report} {
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line - name]} {
      lappend nets [[eco::block] findNet $name]
    }
  }
  close $handle
  return $nets
}

# Wires of the nets whose pins changed are destroyed and routed again, and antenna violations,
# ours or the start's, are mended by lifting
proc eco::route_changes {nets reports tag} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets to route again: [lsort [lmap net $nets { $net getName }]]"

  # The trunks, every net with a non-default rule, are routed afresh too, as in the release's own
  # ECOs. Left in place, the incremental detailed route reworks them around the new wires, and the
  # drill's first run left ring_clk open at its first buffer.
  set trunks 0
  foreach net [[eco::block] getNets] {
    if {($net ni $nets) && ([$net getNonDefaultRule] ne "NULL" || [$net getName] in {clk ring_clk}) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunks
    }
  }
  puts "eco: $trunks trunks to route again"

  global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
  detailed_route -output_drc $reports/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {1} {incr round} {
    check_antennas -report_file $reports/antennas_$tag.log
    set violating [eco::antenna_nets $reports/antennas_$tag.log]
    if {[llength $violating] == 0} {
      return
    }
    if {$round == 2} {
      utl::error ECO 48 "antenna violations remain on [lmap net $violating { $net getName }]"
    }
    foreach net $violating {
      set lifted [eco::lift_guides $net]
      puts "eco: antenna violation on [$net getName], $lifted runs lifted two layers"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $reports/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1
  }
}

# Every instance keeps its master, place and orientation, fill and decap too
proc eco::compare_with_start {path} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $path
  set cells {}
  foreach inst [[[$start getChip] getBlock] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set changes {}
  foreach inst [[eco::block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      lappend changes "$name added"
      continue
    }
    if {[dict get $cells $name] ne $now} {
      lappend changes "$name was [dict get $cells $name], now $now"
    }
    dict unset cells $name
  }
  foreach name [dict keys $cells] {
    lappend changes "$name removed"
  }
  odb::dbDatabase_destroy $start
  if {[llength $changes]} {
    foreach change [lrange $changes 0 19] {
      puts "eco: $change"
    }
    utl::error ECO 49 "[llength $changes] instances differ from the start database"
  }
  puts "eco: every one of [llength [[eco::block] getInsts]] instances has its start master, place and orientation"
}
