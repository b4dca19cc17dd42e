VERSION 5.8 ;
DESIGN eoc_top ;
COMPONENTS 3 ;
    - g_partition\[0\].u_partition eoc_partition + FIXED ( 0 0 ) N ;
    - u_logic sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - ANTENNA_7 sg13g2_antennanp + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 4 ;
    - col_req[0] ( PIN col_req[0] ) ( g_partition\[0\].u_partition col_req[0] ) + USE SIGNAL ;
    - col_ack[0] ( PIN col_ack[0] ) ( g_partition\[0\].u_partition col_ack[0] ) + USE SIGNAL ;
    - lane_ready ( PIN lane_ready ) ( u_logic A ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( g_partition\[0\].u_partition ring_in_valid ) ( ANTENNA_7 A ) + USE SIGNAL ;
END NETS
END DESIGN
