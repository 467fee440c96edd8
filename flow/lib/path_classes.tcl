# Setup paths within MARGIN of failing at one corner, and the places of every instance and port
set_thread_count 4
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(MARGIN) \
  -format full -fields {input_pin} -digits 4 > $::env(OUT).rpt

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set places [open $::env(OUT).places w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $places "[$inst getName]\t[expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]\t[expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]"
}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  puts $places "[$term getName]\t[expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]\t[expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]"
}
close $places
