# Rybnikon-TRK functional mode

# Core clock
create_clock -name clk -period 9.259 [get_ports clk]
set_clock_uncertainty -setup 0.278 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Pixel clock
create_clock -name pix_clk -period 37.037 [get_ports pix_clk]
set_clock_uncertainty -setup 1.112 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Test controls
# Scan shift and the reset bypass are off in this mode, so both pins are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and on-chip variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set pixel_edge [at_mean_arrival pix_clk]

# Request and result streams, north edge
set stream_inputs [get_ports {req_valid req_data[*] res_ready}]
set stream_outputs [get_ports {req_ready res_valid res_data[*]}]
set_input_delay {*}$core_edge -max 3.7 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 4.2 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Sensor and replay streams, west edge
set pixel_inputs [get_ports {sen_data[*] sen_fval sen_lval rpl_data[*] rpl_lval rpl_level[*] rpl_fval}]
set_input_delay {*}$pixel_edge -max 18.5 $pixel_inputs
set_input_delay {*}$pixel_edge -min 0.0 $pixel_inputs

# Scan ports, idle here but kept timed
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 1.86 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 1.86 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$pixel_edge -max 7.41 [get_ports {scan_in[15]}]
set_input_delay {*}$pixel_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$pixel_edge -max 7.41 [get_ports {scan_out[15]}]
set_output_delay {*}$pixel_edge -min 0.0 [get_ports {scan_out[15]}]

# Resets
set reset_inputs [get_ports {rst_n pix_rst_n}]
set_input_delay {*}$core_edge 0.0 $reset_inputs
# Both resets enter through two-flop synchronizers (pix_rst_n for its assertion too), so their
# paths are bounded to one core period instead of being timed against a clock edge.
set_max_delay 9.259 -ignore_clock_latency -from $reset_inputs
# No hold check on an asynchronous reset, since its release is resynchronized in each domain.
set_false_path -hold -from $reset_inputs

# Crossings between clk and pix_clk
# Gray pointers and FIFO words cross through two-flop synchronizers. Skew between the bits must stay
# under one core period, so the crossing is bounded to that in both directions.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
# The two clocks have no phase relation, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
