VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ora_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 140000 ) ;
COMPONENTS 4 ;
    - core_buffer sg13g2_buf_8 + PLACED ( 50000 50000 ) N ;
    - core_first sg13g2_dfrbpq_1 + PLACED ( 60000 50000 ) N ;
    - core_second sg13g2_dfrbpq_1 + PLACED ( 80000 50000 ) N ;
    - camera_flop sg13g2_dfrbpq_1 + PLACED ( 60000 80000 ) N ;
END COMPONENTS
PINS 152 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
    - clk_cam + NET clk_cam + DIRECTION INPUT + USE CLOCK ;
    - rst_cam_n + NET rst_cam_n + DIRECTION INPUT + USE SIGNAL ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL ;
    - pix_sof + NET pix_sof + DIRECTION INPUT + USE SIGNAL ;
    - pix_eol + NET pix_eol + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[1] + NET pix_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[2] + NET pix_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[3] + NET pix_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[4] + NET pix_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[5] + NET pix_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[6] + NET pix_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[7] + NET pix_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[8] + NET pix_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[9] + NET pix_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[10] + NET pix_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[11] + NET pix_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[12] + NET pix_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[13] + NET pix_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[14] + NET pix_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[15] + NET pix_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[16] + NET pix_data[16] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[17] + NET pix_data[17] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[18] + NET pix_data[18] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[19] + NET pix_data[19] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[20] + NET pix_data[20] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[21] + NET pix_data[21] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[22] + NET pix_data[22] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[23] + NET pix_data[23] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[24] + NET pix_data[24] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[25] + NET pix_data[25] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[26] + NET pix_data[26] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[27] + NET pix_data[27] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[28] + NET pix_data[28] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[29] + NET pix_data[29] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[30] + NET pix_data[30] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[31] + NET pix_data[31] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[32] + NET pix_data[32] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[33] + NET pix_data[33] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[34] + NET pix_data[34] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[35] + NET pix_data[35] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[36] + NET pix_data[36] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[37] + NET pix_data[37] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[38] + NET pix_data[38] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[39] + NET pix_data[39] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[40] + NET pix_data[40] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[41] + NET pix_data[41] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[42] + NET pix_data[42] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[43] + NET pix_data[43] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[44] + NET pix_data[44] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[45] + NET pix_data[45] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[46] + NET pix_data[46] + DIRECTION INPUT + USE SIGNAL ;
    - pix_data[47] + NET pix_data[47] + DIRECTION INPUT + USE SIGNAL ;
    - mv_valid + NET mv_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[0] + NET mv_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[1] + NET mv_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[2] + NET mv_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[3] + NET mv_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[4] + NET mv_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[5] + NET mv_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[6] + NET mv_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[7] + NET mv_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[8] + NET mv_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[9] + NET mv_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[10] + NET mv_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[11] + NET mv_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[12] + NET mv_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[13] + NET mv_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[14] + NET mv_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[15] + NET mv_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[16] + NET mv_data[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[17] + NET mv_data[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[18] + NET mv_data[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[19] + NET mv_data[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[20] + NET mv_data[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[21] + NET mv_data[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[22] + NET mv_data[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[23] + NET mv_data[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[24] + NET mv_data[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[25] + NET mv_data[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[26] + NET mv_data[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[27] + NET mv_data[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[28] + NET mv_data[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[29] + NET mv_data[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[30] + NET mv_data[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_data[31] + NET mv_data[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - mv_ready + NET mv_ready + DIRECTION INPUT + USE SIGNAL ;
    - seq_start + NET seq_start + DIRECTION INPUT + USE SIGNAL ;
    - seq_busy + NET seq_busy + DIRECTION OUTPUT + USE SIGNAL ;
    - seq_done + NET seq_done + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_sop + NET ring_in_sop + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[8] + NET ring_in_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[9] + NET ring_in_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[10] + NET ring_in_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[11] + NET ring_in_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[12] + NET ring_in_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[13] + NET ring_in_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[14] + NET ring_in_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - ring_in_data[15] + NET ring_in_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_sop + NET ring_out_sop + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[8] + NET ring_out_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[9] + NET ring_out_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[10] + NET ring_out_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[11] + NET ring_out_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[12] + NET ring_out_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[13] + NET ring_out_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[14] + NET ring_out_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_out_data[15] + NET ring_out_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 154 ;
    - clk_core ( PIN clk_core ) ( core_buffer A ) ;
    - rst_core_n ( PIN rst_core_n ) ( core_first RESET_B ) ( core_second RESET_B ) ;
    - clk_cam ( PIN clk_cam ) ( camera_flop CLK ) ;
    - rst_cam_n ( PIN rst_cam_n ) ( camera_flop RESET_B ) ;
    - clk_ring ( PIN clk_ring ) ;
    - rst_ring_n ( PIN rst_ring_n ) ;
    - pix_valid ( PIN pix_valid ) ( camera_flop D ) ;
    - pix_sof ( PIN pix_sof ) ;
    - pix_eol ( PIN pix_eol ) ;
    - pix_data[0] ( PIN pix_data[0] ) ;
    - pix_data[1] ( PIN pix_data[1] ) ;
    - pix_data[2] ( PIN pix_data[2] ) ;
    - pix_data[3] ( PIN pix_data[3] ) ;
    - pix_data[4] ( PIN pix_data[4] ) ;
    - pix_data[5] ( PIN pix_data[5] ) ;
    - pix_data[6] ( PIN pix_data[6] ) ;
    - pix_data[7] ( PIN pix_data[7] ) ;
    - pix_data[8] ( PIN pix_data[8] ) ;
    - pix_data[9] ( PIN pix_data[9] ) ;
    - pix_data[10] ( PIN pix_data[10] ) ;
    - pix_data[11] ( PIN pix_data[11] ) ;
    - pix_data[12] ( PIN pix_data[12] ) ;
    - pix_data[13] ( PIN pix_data[13] ) ;
    - pix_data[14] ( PIN pix_data[14] ) ;
    - pix_data[15] ( PIN pix_data[15] ) ;
    - pix_data[16] ( PIN pix_data[16] ) ;
    - pix_data[17] ( PIN pix_data[17] ) ;
    - pix_data[18] ( PIN pix_data[18] ) ;
    - pix_data[19] ( PIN pix_data[19] ) ;
    - pix_data[20] ( PIN pix_data[20] ) ;
    - pix_data[21] ( PIN pix_data[21] ) ;
    - pix_data[22] ( PIN pix_data[22] ) ;
    - pix_data[23] ( PIN pix_data[23] ) ;
    - pix_data[24] ( PIN pix_data[24] ) ;
    - pix_data[25] ( PIN pix_data[25] ) ;
    - pix_data[26] ( PIN pix_data[26] ) ;
    - pix_data[27] ( PIN pix_data[27] ) ;
    - pix_data[28] ( PIN pix_data[28] ) ;
    - pix_data[29] ( PIN pix_data[29] ) ;
    - pix_data[30] ( PIN pix_data[30] ) ;
    - pix_data[31] ( PIN pix_data[31] ) ;
    - pix_data[32] ( PIN pix_data[32] ) ;
    - pix_data[33] ( PIN pix_data[33] ) ;
    - pix_data[34] ( PIN pix_data[34] ) ;
    - pix_data[35] ( PIN pix_data[35] ) ;
    - pix_data[36] ( PIN pix_data[36] ) ;
    - pix_data[37] ( PIN pix_data[37] ) ;
    - pix_data[38] ( PIN pix_data[38] ) ;
    - pix_data[39] ( PIN pix_data[39] ) ;
    - pix_data[40] ( PIN pix_data[40] ) ;
    - pix_data[41] ( PIN pix_data[41] ) ;
    - pix_data[42] ( PIN pix_data[42] ) ;
    - pix_data[43] ( PIN pix_data[43] ) ;
    - pix_data[44] ( PIN pix_data[44] ) ;
    - pix_data[45] ( PIN pix_data[45] ) ;
    - pix_data[46] ( PIN pix_data[46] ) ;
    - pix_data[47] ( PIN pix_data[47] ) ;
    - mv_valid ( PIN mv_valid ) ;
    - mv_data[0] ( PIN mv_data[0] ) ;
    - mv_data[1] ( PIN mv_data[1] ) ;
    - mv_data[2] ( PIN mv_data[2] ) ;
    - mv_data[3] ( PIN mv_data[3] ) ;
    - mv_data[4] ( PIN mv_data[4] ) ;
    - mv_data[5] ( PIN mv_data[5] ) ;
    - mv_data[6] ( PIN mv_data[6] ) ;
    - mv_data[7] ( PIN mv_data[7] ) ;
    - mv_data[8] ( PIN mv_data[8] ) ;
    - mv_data[9] ( PIN mv_data[9] ) ;
    - mv_data[10] ( PIN mv_data[10] ) ;
    - mv_data[11] ( PIN mv_data[11] ) ;
    - mv_data[12] ( PIN mv_data[12] ) ;
    - mv_data[13] ( PIN mv_data[13] ) ;
    - mv_data[14] ( PIN mv_data[14] ) ;
    - mv_data[15] ( PIN mv_data[15] ) ;
    - mv_data[16] ( PIN mv_data[16] ) ;
    - mv_data[17] ( PIN mv_data[17] ) ;
    - mv_data[18] ( PIN mv_data[18] ) ;
    - mv_data[19] ( PIN mv_data[19] ) ;
    - mv_data[20] ( PIN mv_data[20] ) ;
    - mv_data[21] ( PIN mv_data[21] ) ;
    - mv_data[22] ( PIN mv_data[22] ) ;
    - mv_data[23] ( PIN mv_data[23] ) ;
    - mv_data[24] ( PIN mv_data[24] ) ;
    - mv_data[25] ( PIN mv_data[25] ) ;
    - mv_data[26] ( PIN mv_data[26] ) ;
    - mv_data[27] ( PIN mv_data[27] ) ;
    - mv_data[28] ( PIN mv_data[28] ) ;
    - mv_data[29] ( PIN mv_data[29] ) ;
    - mv_data[30] ( PIN mv_data[30] ) ;
    - mv_data[31] ( PIN mv_data[31] ) ;
    - mv_ready ( PIN mv_ready ) ;
    - seq_start ( PIN seq_start ) ( core_first D ) ;
    - seq_busy ( PIN seq_busy ) ( core_second Q ) ;
    - seq_done ( PIN seq_done ) ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - ring_in_sop ( PIN ring_in_sop ) ;
    - ring_in_data[0] ( PIN ring_in_data[0] ) ;
    - ring_in_data[1] ( PIN ring_in_data[1] ) ;
    - ring_in_data[2] ( PIN ring_in_data[2] ) ;
    - ring_in_data[3] ( PIN ring_in_data[3] ) ;
    - ring_in_data[4] ( PIN ring_in_data[4] ) ;
    - ring_in_data[5] ( PIN ring_in_data[5] ) ;
    - ring_in_data[6] ( PIN ring_in_data[6] ) ;
    - ring_in_data[7] ( PIN ring_in_data[7] ) ;
    - ring_in_data[8] ( PIN ring_in_data[8] ) ;
    - ring_in_data[9] ( PIN ring_in_data[9] ) ;
    - ring_in_data[10] ( PIN ring_in_data[10] ) ;
    - ring_in_data[11] ( PIN ring_in_data[11] ) ;
    - ring_in_data[12] ( PIN ring_in_data[12] ) ;
    - ring_in_data[13] ( PIN ring_in_data[13] ) ;
    - ring_in_data[14] ( PIN ring_in_data[14] ) ;
    - ring_in_data[15] ( PIN ring_in_data[15] ) ;
    - ring_out_valid ( PIN ring_out_valid ) ;
    - ring_out_sop ( PIN ring_out_sop ) ;
    - ring_out_data[0] ( PIN ring_out_data[0] ) ;
    - ring_out_data[1] ( PIN ring_out_data[1] ) ;
    - ring_out_data[2] ( PIN ring_out_data[2] ) ;
    - ring_out_data[3] ( PIN ring_out_data[3] ) ;
    - ring_out_data[4] ( PIN ring_out_data[4] ) ;
    - ring_out_data[5] ( PIN ring_out_data[5] ) ;
    - ring_out_data[6] ( PIN ring_out_data[6] ) ;
    - ring_out_data[7] ( PIN ring_out_data[7] ) ;
    - ring_out_data[8] ( PIN ring_out_data[8] ) ;
    - ring_out_data[9] ( PIN ring_out_data[9] ) ;
    - ring_out_data[10] ( PIN ring_out_data[10] ) ;
    - ring_out_data[11] ( PIN ring_out_data[11] ) ;
    - ring_out_data[12] ( PIN ring_out_data[12] ) ;
    - ring_out_data[13] ( PIN ring_out_data[13] ) ;
    - ring_out_data[14] ( PIN ring_out_data[14] ) ;
    - ring_out_data[15] ( PIN ring_out_data[15] ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_mode ( PIN scan_mode ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
    - scan_out[8] ( PIN scan_out[8] ) ;
    - scan_out[9] ( PIN scan_out[9] ) ;
    - core_clock ( core_buffer X ) ( core_first CLK ) ( core_second CLK ) ;
    - core_state ( core_first Q ) ( core_second D ) ;
END NETS
END DESIGN
