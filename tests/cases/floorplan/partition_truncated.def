VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eoc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 729600 238140 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 192780 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 196560 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 200340 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 204120 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 211680 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 215460 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 219240 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 223020 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 226800 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 230580 N DO 1500 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_fifo.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 60000 ) FS ;
    - u_front.capture_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) N ;
    - u_front.capture_reg\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 37440 3780 ) N ;
    - u_front.capture_reg\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 54720 3780 ) N ;
    - u_front.capture_reg\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 72000 3780 ) N ;
    - u_front.capture_reg\[4\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 89280 3780 ) N ;
    - u_front.capture_reg\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 106560 3780 ) N ;
    - u_front.capture_reg\[6\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 123840 3780 ) N ;
    - u_front.capture_reg\[7\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 141120 3780 ) N ;
