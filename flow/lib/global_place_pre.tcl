# Port buffers for the test ports
# The flow's constraints are those of func mode, which hold scan_en, test_mode and mbist_en by
# case analysis, and buffer_ports skips a port so held. Freed for this step, the three get
# their port buffers like every other input.
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]
