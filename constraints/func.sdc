source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
# scan_en and test_mode are held low in functional use, which closes the scan
# path of every flop, opens the clock gates to their enables and puts the reset
# synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# bins from the fft front end
set bin_inputs [get_ports {bin_tvalid bin_tdata[*] bin_tuser[*] bin_tlast}]
set_input_delay {*}$core_clock -max 2.9 $bin_inputs
set_input_delay {*}$core_clock -min 0.0 $bin_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports bin_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports bin_tready]

# llrs to the decoder
set llr_outputs [get_ports {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]
set_input_delay {*}$core_clock -max 3.6 [get_ports llr_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports llr_tready]
set_output_delay {*}$core_clock -max 3.6 $llr_outputs
set_output_delay {*}$core_clock -min 0.0 $llr_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan and test ports
# Chain 7 is on pclk, the other chains and both mode inputs on clk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.9 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.9 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and presetn are asserted asynchronously and released through their own
# two-stage synchronizers, so the raw ports are bounded by one period of the
# clock that they reset, and have no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# The configuration word and the status word cross as held words qualified by
# synchronized request and acknowledge bits, so every path between the clocks is
# bounded by one period of its destination clock, and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
