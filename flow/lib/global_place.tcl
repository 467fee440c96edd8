source $::env(PROJECT_ROOT)/flow/scan/stitch.tcl
source $::env(PROJECT_ROOT)/flow/lib/ties.tcl
global_connect
if {[info exists ::env(SPARE_PITCH)]} { source $::env(PROJECT_ROOT)/flow/lib/spares_place.tcl }
