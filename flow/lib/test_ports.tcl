source $::env(PROJECT_ROOT)/flow/lib/resize.tcl

# Scan port buffers
# Chains are stitched after port buffering, so a scan port that was still unconnected then
# gets its buffer here. The buffer takes the port's place on its net and the other pins move
# to a new net. An input's buffer stands at its port, an output's beside its driver, which is
# the last flop of a chain and too weak for the wire to the edge. Names leave out the bus
# brackets, which SPEF and Verilog readers take for a bit.
proc buffer_port {bterm master_name} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set stem [string trimright [string map {[ _ ] _} [$bterm getName]] _]
  set inner_net [odb::dbNet_create $block ${stem}_core]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${stem}_buffer]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $port_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - 10000))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - 10000))}]
  set location [list $x $y]
  foreach iterm [$inner_net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $buffer} {
      set location [[$iterm getInst] getLocation]
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set master_name [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* $master_name]} {
    continue
  }
  buffer_port $bterm sg13g2_buf_4
  incr buffered
}
puts "test ports: $buffered scan ports buffered after stitching"

# Fanout trees for the test ports
# repair_design builds no tree for a net that case analysis holds, and scan_en alone reaches
# 2,327 pins across the band. Freed for this step, scan_en, test_mode and mbist_en get trees
# within the kit's fanout limit of 8. Later steps read the constraints again.
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]

# Long wires
# The band's nets run up to 6.8 mm, and repair_design left alone buffers them with buf_16
# segments of 2 mm whose slew reaches 2.4 ns, near the kit's limit of 2.5 ns. Its own long
# wire repair, at 1,000 um a segment, runs first; the flow's call then finds what is left.
repair_design -max_wire_length 1000 -verbose
