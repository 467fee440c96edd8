# Damaged copy of a placed level for the scan check's self-test
read_db $::env(ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# The flops of a chain, walked back from its scan_out through buffers
proc chain_flops {block c} {
  set net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set flops {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $flops
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

switch $fault {
  enable {
    # One flop of chain 2 loses scan_en and captures its functional input instead. A flop
    # of a pipeline may take the same bit on D as on SCD, so the victim's D comes from a gate.
    set victim NULL
    foreach inst [lrange [chain_flops $block 2] 10 end] {
      set d [[$inst findITerm D] getNet]
      set source NULL
      foreach iterm [$d getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [[$iterm getInst] getMaster]
        }
      }
      if {$source ne "NULL" && ![string match sg13g2_sdfrbp* [$source getName]]
          && ![string match sg13g2_buf* [$source getName]] && ![string match sg13g2_dlygate* [$source getName]]} {
        set victim $inst
        break
      }
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
    set low [odb::dbNet_create $block fault_low]
    [$tie findITerm L_LO] connect $low
    [$victim findITerm SCE] disconnect
    [$victim findITerm SCE] connect $low
  }
  skip {
    # Chain 5 bypasses one flop, which is then on no chain
    set flops [chain_flops $block 5]
    set next [lindex $flops 10]
    set victim [lindex $flops 11]
    set bypass [[$victim findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $bypass
  }
  spare {
    # A change takes a spare flop but leaves it off the chains
    set victim [$block findInst spare_00_flop0]
    set taken [odb::dbNet_create $block fault_taken]
    [$victim findITerm Q] connect $taken
  }
  default {
    error "unknown fault $fault"
  }
}
puts "fault: $fault at [$victim getName]"
write_db $::env(OUT)
