// Control output from a flop without reset

module ora_top (clk_core, rst_core_n, clk_cam, rst_cam_n, clk_ring, rst_ring_n, pix_valid, pix_sof, pix_eol,
    pix_data, mv_valid, mv_data, mv_ready, seq_start, seq_busy, seq_done, ring_in_valid, ring_in_sop,
    ring_in_data, ring_out_valid, ring_out_sop, ring_out_data, scan_en, scan_mode, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input clk_cam;
 input rst_cam_n;
 input clk_ring;
 input rst_ring_n;
 input pix_valid;
 input pix_sof;
 input pix_eol;
 input [47:0] pix_data;
 output mv_valid;
 output [31:0] mv_data;
 input mv_ready;
 input seq_start;
 output seq_busy;
 output seq_done;
 input ring_in_valid;
 input ring_in_sop;
 input [15:0] ring_in_data;
 output ring_out_valid;
 output ring_out_sop;
 output [15:0] ring_out_data;
 input scan_en;
 input scan_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire low;
 wire busy_state;
 wire done_state;
 wire valid_state;
 wire ring_valid_state;
 wire ring_start_state;
 wire high;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_dfrbpq_1 busy_flop (.Q(busy_state), .CLK(clk_core), .RESET_B(rst_core_n), .D(low));
 sg13g2_dfrbpq_1 done_flop (.Q(done_state), .CLK(clk_core), .RESET_B(rst_core_n), .D(low));
 sg13g2_dfrbpq_1 valid_flop (.Q(valid_state), .CLK(clk_core), .RESET_B(rst_core_n), .D(low));
 sg13g2_dfrbpq_1 ring_valid_flop (.Q(ring_valid_state), .CLK(clk_ring), .RESET_B(rst_ring_n), .D(ring_in_valid));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dfrbpq_1 ring_start_flop (.Q(ring_start_state), .CLK(clk_ring), .RESET_B(high), .D(ring_start_state));
 sg13g2_buf_1 busy (.A(busy_state), .X(seq_busy));
 sg13g2_buf_1 done (.A(done_state), .X(seq_done));
 sg13g2_buf_1 move_valid (.A(valid_state), .X(mv_valid));
 sg13g2_buf_1 ring_valid (.A(ring_valid_state), .X(ring_out_valid));
 sg13g2_buf_1 ring_start (.A(ring_start_state), .X(ring_out_sop));
endmodule
