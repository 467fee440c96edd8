# Constraints of one mode, resolved on the final database and written as a plain SDC
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The project's SDC picks its mode from SIGNOFF_MODE and counts port delays from the register nearest
# the clock's mean arrival, which it finds only through the built tree and these parasitics.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp -digits 6 $::env(OUT)

set stream [open $::env(OUT)]
set text [read $stream]
close $stream
set stream [open $::env(OUT) w]
puts $stream "# [[ord::get_db_block] getName] constraints, mode $::env(MODE), units ns, pF and kOhm"
puts $stream "# Written by flow/handoff/sdc.tcl from [file tail $::env(SDC)] on [file tail $::env(ODB)] with the\
  parasitics of [file tail $::env(SPEF)]"
puts $stream "# Port delays count from the clock pin (-reference_pin) of the register nearest the clock's mean\
  arrival at that corner."
puts -nonewline $stream $text
close $stream
puts "sdc: [[ord::get_db_block] getName] mode $::env(MODE) written to $::env(OUT)"
