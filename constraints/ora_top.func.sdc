# Functional mode constraints

source /opt/signoff/sdc.tcl

# Core clock
# The 115 MHz timing ECO and the 130 MHz grade set core_period before reading this file; the base runs at 110 MHz.
if {![info exists ::core_period]} {
  set ::core_period 9.0909
}
set core_period $::core_period
create_clock -name clk_core -period $core_period [get_ports clk_core]
# The setup uncertainty stays at the 110 MHz figure, which is more than 3% of the 115 MHz and 130 MHz periods.
set_clock_uncertainty -setup 0.2727 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Camera clock
create_clock -name clk_cam -period 11.7647 [get_ports clk_cam]
set_clock_uncertainty -setup 0.3529 [get_clocks clk_cam]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cam]

# Ring clock
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Scan held off
# Functional mode runs with scan shift and the reset bypass disabled.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Pixel interface
set pixel_inputs [get_ports {pix_valid pix_sof pix_eol pix_data[*]}]
set outside [at_mean_arrival clk_cam]
set_input_delay {*}$outside -max 4.7059 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# Move stream
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports mv_ready]
set_input_delay {*}$outside -min 0.0 [get_ports mv_ready]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports {mv_valid mv_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mv_valid mv_data[*]}]

# Sequencer handshake
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports seq_start]
set_input_delay {*}$outside -min 0.0 [get_ports seq_start]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports {seq_busy seq_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {seq_busy seq_done}]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 18.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 18.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Scan ports of the core chains
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# Scan ports of the camera chain
set outside [at_mean_arrival clk_cam]
set_input_delay {*}$outside -max 4.7059 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 4.7059 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]

# Scan ports of the ring chain
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[9]}]

# Scan control
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]

# Asynchronous resets
# Each reset port is asserted at any time and released through a two-stage synchronizer in every domain that it
# clears, so it is bounded to one core period and has no hold check.
# The input delays only give the bound a start.
set reset_ports [get_ports {rst_core_n rst_cam_n rst_ring_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cam [get_ports rst_cam_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Camera to core crossings
# Gray pointers, the drop count and the camera reset level pass through two-stage synchronizers; the bound of one
# core period keeps the skew between Gray bits below one read-side cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core]

# Core to camera crossings
# The read pointer and the core reset level pass through two-stage synchronizers, bounded alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_cam]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam]

# Ring to core crossings
# The request toggle is synchronized and qualifies the held address and data, which must settle within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring crossings
# The acknowledge toggle is synchronized and qualifies the held response, bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
