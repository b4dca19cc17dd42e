VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eoc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 166000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 1020 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 1020 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 1020 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - g_partition\[0\].u_partition eoc_partition + FIXED ( 20000 106000 ) N ;
    - g_partition\[1\].u_partition eoc_partition + FIXED ( 140000 106000 ) N ;
    - g_partition\[2\].u_partition eoc_partition + FIXED ( 260000 106000 ) N ;
    - g_partition\[3\].u_partition eoc_partition + FIXED ( 380000 106000 ) N ;
    - u_counters.hit_count_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
    - u_counters.hit_count_reg\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 117600 3780 ) N ;
    - u_counters.hit_count_reg\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 134880 3780 ) N ;
    - u_counters.hit_count_reg\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 152160 3780 ) N ;
END COMPONENTS
PINS 97 ;
    - col_req[0] + NET col_req[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 70000 165640 ) N ;
    - col_ack[0] + NET col_ack[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 72000 165640 ) N ;
    - gray_a[0] + NET gray_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 74000 165640 ) N ;
    - col_req[1] + NET col_req[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 190000 165640 ) N ;
    - col_ack[1] + NET col_ack[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 192000 165640 ) N ;
    - gray_a[1] + NET gray_a[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 194000 165640 ) N ;
    - col_req[2] + NET col_req[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 310000 165640 ) N ;
    - col_ack[2] + NET col_ack[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 312000 165640 ) N ;
    - gray_a[2] + NET gray_a[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 314000 165640 ) N ;
    - col_req[3] + NET col_req[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 430000 165640 ) N ;
    - col_ack[3] + NET col_ack[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 432000 165640 ) N ;
    - gray_a[3] + NET gray_a[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 434000 165640 ) N ;
    - lane_data[0] + NET lane_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 240000 360 ) N ;
    - lane_ready[0] + NET lane_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 242000 360 ) N ;
    - clk_tdc + NET clk_tdc + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 250000 360 ) N ;
    - clk_ser + NET clk_ser + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 252000 360 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 254000 360 ) N ;
    - rst_tdc_n + NET rst_tdc_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 256000 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 258000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 260000 360 ) N ;
    - bm_in[0] + NET bm_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360 20000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360 22000 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360 24000 ) N ;
    - bm_out[0] + NET bm_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 499640 20000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 499640 22000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 102000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 104000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 106000 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 108000 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 110000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 112000 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 114000 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 116000 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 118000 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120000 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 122000 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 124000 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 126000 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 128000 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 130000 360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 132000 360 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 134000 360 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 136000 360 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 138000 360 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 140000 360 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 142000 360 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 144000 360 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 146000 360 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 148000 360 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 150000 360 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 152000 360 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 154000 360 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 156000 360 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 158000 360 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 160000 360 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 162000 360 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 164000 360 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 166000 360 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 168000 360 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 170000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 302000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 304000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 306000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 308000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 310000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 312000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 314000 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 316000 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 318000 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320000 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 322000 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 324000 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 326000 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 328000 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 330000 360 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 332000 360 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 334000 360 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 336000 360 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 338000 360 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 340000 360 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 342000 360 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 344000 360 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 346000 360 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 348000 360 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 350000 360 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 352000 360 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 354000 360 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 356000 360 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 358000 360 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360000 360 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 362000 360 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 364000 360 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 366000 360 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 368000 360 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 370000 360 ) N ;
END PINS
NETS 72 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_partition\[0\].u_partition scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_partition\[0\].u_partition scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_partition\[0\].u_partition scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( g_partition\[0\].u_partition scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_partition\[0\].u_partition scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( g_partition\[0\].u_partition scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_partition\[0\].u_partition scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( g_partition\[0\].u_partition scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_partition\[0\].u_partition scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( g_partition\[0\].u_partition scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_partition\[0\].u_partition scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( g_partition\[0\].u_partition scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_partition\[0\].u_partition scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( g_partition\[0\].u_partition scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_partition\[0\].u_partition scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( g_partition\[0\].u_partition scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( g_partition\[1\].u_partition scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( g_partition\[1\].u_partition scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( g_partition\[1\].u_partition scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( g_partition\[1\].u_partition scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( g_partition\[1\].u_partition scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( g_partition\[1\].u_partition scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( g_partition\[1\].u_partition scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( g_partition\[1\].u_partition scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( g_partition\[1\].u_partition scan_in[4] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( g_partition\[1\].u_partition scan_out[4] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( g_partition\[1\].u_partition scan_in[5] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( g_partition\[1\].u_partition scan_out[5] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( g_partition\[1\].u_partition scan_in[6] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( g_partition\[1\].u_partition scan_out[6] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( g_partition\[1\].u_partition scan_in[7] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( g_partition\[1\].u_partition scan_out[7] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( g_partition\[2\].u_partition scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( g_partition\[2\].u_partition scan_out[0] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( g_partition\[2\].u_partition scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( g_partition\[2\].u_partition scan_out[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( g_partition\[2\].u_partition scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( g_partition\[2\].u_partition scan_out[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( g_partition\[2\].u_partition scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( g_partition\[2\].u_partition scan_out[3] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( g_partition\[2\].u_partition scan_in[4] ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( g_partition\[2\].u_partition scan_out[4] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( g_partition\[2\].u_partition scan_in[5] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( g_partition\[2\].u_partition scan_out[5] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( g_partition\[2\].u_partition scan_in[6] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( g_partition\[2\].u_partition scan_out[6] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( g_partition\[2\].u_partition scan_in[7] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( g_partition\[2\].u_partition scan_out[7] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( g_partition\[3\].u_partition scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( g_partition\[3\].u_partition scan_out[0] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( g_partition\[3\].u_partition scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( g_partition\[3\].u_partition scan_out[1] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( g_partition\[3\].u_partition scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( g_partition\[3\].u_partition scan_out[2] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( g_partition\[3\].u_partition scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( g_partition\[3\].u_partition scan_out[3] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( g_partition\[3\].u_partition scan_in[4] ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( g_partition\[3\].u_partition scan_out[4] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( g_partition\[3\].u_partition scan_in[5] ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( g_partition\[3\].u_partition scan_out[5] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( g_partition\[3\].u_partition scan_in[6] ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( g_partition\[3\].u_partition scan_out[6] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( g_partition\[3\].u_partition scan_in[7] ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( g_partition\[3\].u_partition scan_out[7] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_counters.hit_count_reg\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( u_counters.hit_count_reg\[0\]$_DFF_PN0_ Q ) ( g_partition\[0\].u_partition rd_ready ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_counters.hit_count_reg\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( u_counters.hit_count_reg\[1\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_counters.hit_count_reg\[2\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( u_counters.hit_count_reg\[2\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_counters.hit_count_reg\[3\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[35] ( PIN scan_out[35] ) ( u_counters.hit_count_reg\[3\]$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
