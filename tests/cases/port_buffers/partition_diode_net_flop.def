VERSION 5.8 ;
DESIGN eoc_partition ;
COMPONENTS 5 ;
    - input1 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - output2 sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 0 0 ) N ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - input3 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - col_req[0] ( PIN col_req[0] ) ( input1 A ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - col_ack[0] ( PIN col_ack[0] ) ( output2 X ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( flop D ) + USE SIGNAL ;
END NETS
END DESIGN
