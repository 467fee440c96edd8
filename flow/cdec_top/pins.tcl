# Column ports under each partition's own column pins, readout and clock at the
# middle of the north edge, ring and test ports on the west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$width / 2.0}]
set part_width 1690.0
set part_pitch 1719.84
set part_x0 10.08

proc names {pattern} {
  set result {}
  foreach port [get_ports $pattern] {
    lappend result [get_full_name $port]
  }
  return $result
}

for {set p 0} {$p < 4} {incr p} {
  set spine [expr {$part_x0 + $p * $part_pitch + $part_width / 2.0}]
  set pins {}
  for {set b [expr {16 * $p}]} {$b < 16 * $p + 16} {incr b} {
    lappend pins "col_bits\[$b\]"
  }
  foreach name {col_valid col_req col_start col_phase col_reset} {
    lappend pins "$name\[$p\]"
  }
  set_io_pin_constraint -pin_names $pins -region bottom:[expr {$spine - 60.0}]-[expr {$spine + 60.0}]
}

set north [concat [names clk] [names rst_n] [names m_axis_*]]
set_io_pin_constraint -pin_names $north -region top:[expr {$middle - 60.0}]-[expr {$middle + 60.0}]
set_io_pin_constraint -group -order -pin_names [names m_axis_tdata*]

set west [concat [names ring_*] [names test_mode] [names scan_en] [names scan_in*] [names scan_out*] [names mbist_*]]
set_io_pin_constraint -pin_names $west -region left:545-785
