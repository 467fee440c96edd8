# A hand-off netlist read into the timer with its SPEF or its SDC
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "handoff: linked $::env(TOP)"

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  report_parasitic_annotation
  puts "handoff: parasitics read"
}

if {$::env(SDC) ne ""} {
  read_sdc $::env(SDC)
  puts "handoff: constraints read, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

  # Written back in the units of signoff's own copy, so the two compare line by line
  if {$::env(READBACK) ne ""} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    write_sdc -no_timestamp -digits 6 $::env(READBACK)
    puts "handoff: constraints written back"
  }
}
