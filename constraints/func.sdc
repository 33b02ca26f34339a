# Functional mode constraints

# Core clock
# Times are in ps and loads in fF, the units of the kit's Liberty. The period
# is set once, in core_clock.tcl.
source constraints/core_clock.tcl
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# Hold the test inputs at their functional values
# Scan shift is off and the core reset comes from its synchroniser.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Ingress port budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ingress_inputs [get_ports {in_valid in_data[*] in_bytes[*] in_flow[*] in_type[*] in_last}]
set_input_delay {*}$outside -max 320 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 320 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress port budget
set egress_outputs [get_ports {out_valid out_data[*] out_bytes[*] out_flow[*] out_type[*] out_last}]
set_output_delay {*}$outside -max 455 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 455 [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# TAP port budget, counted from the TCK pin
set_input_delay -clock tck -max 8000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 8000 [get_ports {tdo tdo_oe}]
set_output_delay -clock tck -min 0 [get_ports {tdo tdo_oe}]

# Scan ports
# They carry the tester's budget of shift mode, so that every port has a
# delay; the paths through them are cut below.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_in reaches only the scan inputs of the first flops, which scan_en = 0
# leaves unused in this mode.
set_false_path -from [get_ports {scan_in[*]}]
# The last flop of each chain also drives scan_out, which nothing reads outside
# shift mode.
set_false_path -to [get_ports {scan_out[*]}]

# Core reset
# rst_n is asynchronous and reaches only the first stage of the reset
# synchroniser. Bound it to one core period so that it settles within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser resolves a change at any time, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# TAP reset
# trst_n clears the TAP flops asynchronously. Bound it to half a TCK period so
# that its release reaches every TAP flop ahead of the next rising edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# TMS is held high while trst_n rises, so a release close to a TCK edge leaves
# the TAP in Test-Logic-Reset and no removal check applies.
set_false_path -hold -from [get_ports trst_n]

# Crossings between the core and TAP clocks
# TAP to core: the BIST request, which the TAP loads on the falling edge of
# TCK, enters a two-flop synchroniser. Bound the path to one core period so
# that the first stage sees each change within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The clocks are asynchronous, so the hold check between them has no meaning.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP: busy, done and aborted enter a two-flop synchroniser, and the
# fail bits are held until done is seen. The core sets the fail bits no later
# than the edge at which done rises, so the synchronised done trails them by
# two TCK cycles. Bound the paths to one core period, well inside that.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The clocks are asynchronous, so the hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
