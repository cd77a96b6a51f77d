# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The symbol-buffer SRAMs have a typical view only, so they take 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_period 10000
set apb_period 10000
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: channel estimates, 50%
set hest_inputs [get_ports {hest_valid hest_data*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $hest_inputs
set_input_delay {*}$core -min 0 $hest_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports hest_ready]
set_output_delay {*}$core -min 0 [get_ports hest_ready]

# clk: tone vectors, 50%
set rx_inputs [get_ports {rx_valid rx_data*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports rx_ready]
set_output_delay {*}$core -min 0 [get_ports rx_ready]

# clk: soft bits, 50%
set llr_outputs [get_ports {llr_valid llr_data*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports llr_ready]
set_input_delay {*}$core -min 0 [get_ports llr_ready]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs

# clk: test pins, 50%
# Chain 23 runs through the pclk flops, so its two ports are left to the pclk entry below.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# pclk: registers, 50%
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# pclk: scan chain 23 and the test controls, 50%
# scan_en and test_mode also reach the pclk registers, so the tester delivers them against pclk
# as well as against clk.
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max [expr {0.50 * $apb_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en test_mode}]

# RESETS, 50%
# In test mode both reset synchronizers are bypassed, and the tester drives rst_n and presetn
# as inputs of their own clocks. Their paths are timed like those of the other test pins.
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max [expr {0.50 * $apb_period}] [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# CROSSINGS BETWEEN clk AND pclk
# Both clocks run at the shift period but stay unrelated, so the crossings keep their
# functional form with the shift period as the bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The receiving side takes the word only after the synchronized request, two or more of its
# own edges after the word was launched, so a same-edge hold check on it has no meaning. The
# test controls keep their hold check from their delay against the capturing clock. The first
# stages of the reset synchronizers sample the tester's resets in this mode and keep theirs.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
