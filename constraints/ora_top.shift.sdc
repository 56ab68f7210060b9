# Scan shift mode constraints

source /opt/signoff/sdc.tcl

# Shift clocks
# Every clock shifts at 25 MHz from its own port.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cam -period 40.0 [get_ports clk_cam]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift selected
# Scan enable opens every clock gate and selects the scan inputs, and scan mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core ports
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n seq_start mv_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {seq_busy seq_done mv_valid mv_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Camera ports
set outside [at_mean_arrival clk_cam]
set camera_inputs [get_ports {rst_cam_n pix_valid pix_sof pix_eol pix_data[*] scan_in[8]}]
set_input_delay {*}$outside -max 16.0 $camera_inputs
set_input_delay {*}$outside -min 0.0 $camera_inputs
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]

# Ring ports
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {rst_ring_n ring_in_valid ring_in_sop ring_in_data[*] scan_in[9]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*] scan_out[9]}]
set_input_delay {*}$outside -max 16.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 16.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Paths between shift clocks
# The three shift clocks come from separate tester pins with no fixed phase, and no chain crosses between them, so the
# remaining functional crossings are bounded to one shift period and have no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_core] -to [get_clocks clk_cam]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
