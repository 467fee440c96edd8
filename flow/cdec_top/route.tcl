source $::env(PROJECT_ROOT)/flow/lib/resize.tcl

# Antenna diodes at the partitions
# The partition's abstract carries no antenna figures, so check_antennas cannot see a top
# wire that ends on a partition input, or a partition output's wire that ends on a gate.
# Each of those gates gets a diode beside it before the wires are planned.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "cdec_part"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $part} {
          lappend gates $load
        }
      }
    }
    foreach gate $gates {
      set cell [odb::dbInst_create $block $diode partition_antenna_$count]
      [$cell findITerm A] connect $net
      set box [$gate getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "partition antennas: $count diodes"

global_connect
detailed_placement
check_placement

# Horizontal layers off the channels and the south strip
# They take the areas of the floorplan's placement blockages, so that a full band shows as
# overflow rather than as a detour along the south strip.
set tech [[ord::get_db] getTech]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer {Metal3 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Metal3 keeps more of its tracks than in the partition: the router gives no track over a
# line buffer, so every horizontal wire past one runs in the strip below it, on Metal3 and
# Metal5 alone.
set_global_routing_layer_adjustment Metal3 0.3

# Clock trunks on Metal3 to Metal5
# A net between two trunk buffers clocks no register, so the global router counts it as a
# non-leaf clock net and keeps it to these layers, with a via stack down to each buffer's pin.
# Metal2 is then left to the pin access, where the detailed router narrows the trunk rule to
# the default width.
set_routing_layers -clock Metal3-Metal5
