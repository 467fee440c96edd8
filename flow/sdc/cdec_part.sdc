# Munnar-CDEC partition constraints

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func mbist shift capture}} {
    error "cdec_part.sdc: SIGNOFF_MODE is $mode, expected func, mbist, shift or capture"
}

# Clocks
# The core period is 7.1428 ns (140 MHz) unless CLK_PERIOD names a faster grade.
if {[info exists ::CLK_PERIOD]} {
    set core_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set core_period $::env(CLK_PERIOD)
} else {
    set core_period 7.1428
}
set clk_period [expr {$mode in {shift capture} ? 50.0 : $core_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Each mode is held by its control pins. mbist_en only reaches the partition's
# own input register, so holding it low in func keeps the collars idle. In mbist
# it is left free: the top's BIST controller drives it from a band register at
# the core clock, and its path to the collar's enable register is timed with the
# north budget below. In shift mbist_en is free too, because BIST does not run
# while the chains shift. The tester holds it low in capture.
switch -- $mode {
    func {
        set_case_analysis 0 [get_ports mbist_en]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 0 [get_ports mbist_en]
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads
set south_outputs [get_ports {col_req col_start col_phase col_reset}]
set north_outputs [get_ports {res_data[*] res_error mbist_fail[*] ring_out_data[*] ring_out_frame scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $south_outputs
set_load 0.020 $north_outputs
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Column interface, south pins
# The top's 2.9 ns at its ports, plus its south buffer, 20 um of wire and 0.15 ns of
# latency between the top's registers and ours.
set col_inputs [get_ports {col_bits[*] col_valid}]
set_input_delay {*}$outside -max 3.3 $col_inputs
set_input_delay {*}$outside -min 0.0 $col_inputs
set_output_delay {*}$outside -max 3.3 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# Broadcast, results and BIST, north pins
# Each faces one register in the top's logic strip, up to 200 um away, which
# takes 1.2 ns with clock-to-output or setup, the wire and 0.3 ns of latency
# between the two trees.
set north_inputs [get_ports {seq_* mbist_en mbist_cmd_*}]
set north_core_outputs [get_ports {res_data[*] res_error mbist_fail[*]}]
set_input_delay {*}$outside -max 1.2 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 1.2 $north_core_outputs
set_output_delay {*}$outside -min 0.0 $north_core_outputs

# Ring, north pins
# Two neighbouring nodes share one ring_clk cycle of 48.5 ns. Each takes 21.5 ns
# inside, which leaves 5.5 ns for the top's wire between them and the ring_clk
# skew from one partition to the next.
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 27.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 27.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan and test, north pins
# The top gives its scan ports 15% of the period and then runs up to 6 mm to
# the far partition, for which 3.5 ns is allowed.
set scan_delay [expr {0.15 * $clk_period + 3.5}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
set reset_ports [get_ports {rst_n ring_rst_n}]
if {$mode ne "capture"} {
    # rst_n and ring_rst_n are asserted asynchronously and released through the
    # reset synchronizers (or straight to the flops in shift), so they get a
    # bound of one core period on their wires and no hold check. The zero input
    # delays only give the timer a start, because it counts an unclocked input's
    # paths to D pins as unconstrained.
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
    set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports
} else {
    # In capture the tester drives both resets like scan_in, and test mode takes
    # each one past its synchronizers to the reset pins of both domains. They get
    # the scan budget against both clocks, so recovery and removal are timed at
    # every flop in the clock that is pulsed.
    set_input_delay {*}$outside -max $scan_delay $reset_ports
    set_input_delay {*}$outside -min 0.0 $reset_ports
    set_input_delay {*}$ring_outside -max $scan_delay -add_delay $reset_ports
    set_input_delay {*}$ring_outside -min 0.0 -add_delay $reset_ports
}

# Crossings between clk and ring_clk
if {$mode in {func mbist}} {
    # The clocks are asynchronous in func and mbist. Every crossing is a two-flop
    # synchronizer or held data behind one, so one core period bounds the data in
    # place of a timed path, and hold is not checked.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

    # scan_en holds every scan mux on its functional input, so the scan inputs carry no
    # data here. Into a ring_clk chain the core period above would count from the input
    # delay's reference arrival with no latency at capture, so those paths get one
    # ring_clk period instead.
    set_max_delay 50.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
} elseif {$mode eq "shift"} {
    # In shift the clocks are in phase and scan_en selects the scan input of every
    # flop. The kit's scan flops check D without a condition, so hold is cut on the
    # functional D pins between the clocks, while the chains and their lockup
    # latches stay fully timed.
    set ring_d_pins [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "lib_pin_name == D"]
    set core_d_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
    set_false_path -hold -from [get_clocks clk] -to $ring_d_pins
    set_false_path -hold -from [get_clocks ring_clk] -to $core_d_pins
} else {
    # The capture procedure pulses only one of clk and ring_clk in a tester cycle,
    # so a path from one clock to the other is launched in one capture cycle and
    # taken, if at all, in a later one. One tester period bounds it in place of a
    # timed path, and hold is not checked between the clocks. Exclusive clock
    # groups would leave these paths with no bound at all.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
