# Hold in shift mode
# The flow's constraints are those of func mode. In shift, mbist_en is free, test_mode and
# scan_en are held high and the chains' own paths are timed, so hold is repaired there too,
# and setup again in func for anything that the shift repair took. ::mode_sdc names the
# level's constraints, which select their mode by ::SIGNOFF_MODE. read_sdc adds to the
# constraints in force, so func's exceptions between the clocks are taken out first: left in,
# they cut the hold paths from the scan inputs into ring_clk chains, which shift times.
unset_case_analysis [get_ports {mbist_en test_mode scan_en}]
unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
set ::SIGNOFF_MODE shift
read_sdc $::mode_sdc
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

unset_case_analysis [get_ports {mbist_en test_mode scan_en}]
set ::SIGNOFF_MODE func
read_sdc $::mode_sdc
repair_timing -setup -repair_tns 100 -verbose
