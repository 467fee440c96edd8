# Metal-only functional ECO: the patch of flow/eco/cone.py on spare cells, rewired in metal, with
# every instance, fill and decap in its start place
set_thread_count $::env(THREADS)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/eco/apply.tcl
source $::env(PROJECT_ROOT)/flow/eco/rewire.tcl

set before [eco::all_net_pins]
global_route -start_incremental

# Edits
source $::env(PATCH)
eco::map_parts
eco::connect_registers

set report [open $::env(REPORTS)/metal_spares.txt w]
puts $report "# part cell master spare spare_master distance_um"
set farthest 0
foreach part $eco::parts {
  set spare [dict get $part spare]
  set distance [expr {[dict get $part distance] / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  puts $report [format "%s %s %s %s %s %.1f" [dict get $part name] [dict get $part cell] [dict get $part master] \
    [$spare getName] [[$spare getMaster] getName] $distance]
}
close $report
puts "eco: [llength $eco::parts] spares taken, the farthest [format %.1f $farthest] um from the mean place of its pins"

# The dead cells of the old logic stay wired, so none of them has a constant output, and the old
# res_error flip-flop stays a scan cell that nothing functional reads.
set changed [eco::changed_nets $before]
eco::check_fanout $changed
eco::route_changes $changed $::env(REPORTS) metal

check_placement
eco::compare_with_start $::env(START_ODB)
write_db $::env(OUT_ODB)
