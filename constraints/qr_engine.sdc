# Times in ps, loads in fF.

# CLOCKS
set core_period 941
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
# The top delivers every input by 65% of the period and captures every output 35% after the
# mean clock arrival, so both sides of the boundary count 65% outside the partition.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.65 * $core_period}]

# Hold across the boundary is budgeted. The top delivers every data input at least 50 ps after
# the mean clock arrival, by its own repair in the channel, so no hold buffer stands in front of
# a port register (Specification chapter, partition port budgets).
set boundary_hold 50

# clk: estimate beats in, credit out
set estimate_inputs [get_ports {est_valid est_data* est_tone* est_tag}]
set_input_delay {*}$core -max $outside $estimate_inputs
set_input_delay {*}$core -min $boundary_hold $estimate_inputs
set_output_delay {*}$core -max $outside [get_ports est_credit]
set_output_delay {*}$core -min 0 [get_ports est_credit]

# clk: factor beats out
set factor_outputs [get_ports {fq_valid fq_data* fq_column* fq_tone* fq_tag}]
set_output_delay {*}$core -max $outside $factor_outputs
set_output_delay {*}$core -min 0 $factor_outputs

# clk: reset from the top's reset pipeline
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# clk: test pins
# The test pins are static in func, so they take a quarter of the period, as at the top, and not
# the 65% of the data ports. They stay free of case analysis, so that shift paths get hold repair
# and the flow times every register. Only the functional sign-off mode holds scan_en and
# test_mode, at 0.
set test_share [expr {0.25 * $core_period}]

# scan_en reaches every scan flop through a buffer tree, which needs most of the period at SS
set_input_delay {*}$core -max $test_share [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# test_mode is held for a whole test session and has no load in the partition today
set_input_delay {*}$core -max $test_share [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]

# scan_in and scan_out change only while shifting, at the shift clock
set_input_delay {*}$core -max $test_share [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $test_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
