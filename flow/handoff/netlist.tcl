# Netlists of a final database, with and without its physical-only cells
read_db $::env(ODB)
set block [ord::get_db_block]

# Physical-only masters
# Fill, decap, tap, end cap and antenna diode. A master without a signal pin counts too,
# since the kit's decap cells are typed as spacers like the fill.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || ([$master getType] ne "BLOCK" && $signals == 0)} {
    if {$name ni $physical} {
      lappend physical $name
    }
    dict incr counts $name
  }
}

write_verilog -remove_cells $physical $::env(LOGICAL)

# Signoff's parasitics hold the antenna diodes' pins, so this is the netlist that reads with them.
write_verilog $::env(PHYSICAL)

set total [llength [$block getInsts]]
set removed [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "netlist: [$block getName] $total instances, [expr {$total - $removed}] in $::env(LOGICAL)"
dict for {name count} $counts {
  puts "netlist: left out $count $name"
}
