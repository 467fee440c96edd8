source $::env(PROJECT_ROOT)/flow/lib/resize.tcl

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
