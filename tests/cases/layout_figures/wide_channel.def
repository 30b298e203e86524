# ============================================================================
# wide_channel.def : bad input, lane 0 stands 14.88 um above lane 1
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gaillardia_pcs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171504 320000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 FS DO 925 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - u_lane0 pcs_lane + FIXED ( 57216 244992 ) N ;
    - u_lane1 pcs_lane + FIXED ( 57216 156672 ) N ;
    - u_lane2 pcs_lane + FIXED ( 57216 78912 ) N ;
    - u_lane3 pcs_lane + FIXED ( 57216 1152 ) N ;
    - cell0 CELLx1 + PLACED ( 1080 1350 ) FS ;
    - cell1 CELLx1 + PLACED ( 1620 1350 ) FS ;
    - cell2 CELLx1 + PLACED ( 2160 1350 ) FS ;
    - cell3 CELLx1 + PLACED ( 2700 1350 ) FS ;
    - cell4 CELLx1 + PLACED ( 3240 1350 ) FS ;
    - cell5 CELLx1 + PLACED ( 3780 1350 ) FS ;
    - cell6 CELLx1 + PLACED ( 4320 1350 ) FS ;
    - cell7 CELLx1 + PLACED ( 4860 1350 ) FS ;
    - cell8 CELLx1 + PLACED ( 5400 1350 ) FS ;
    - cell9 CELLx1 + PLACED ( 5940 1350 ) FS ;
    - cell10 CELLx1 + PLACED ( 6480 1350 ) FS ;
    - cell11 CELLx1 + PLACED ( 7020 1350 ) FS ;
    - cell12 CELLx1 + PLACED ( 7560 1350 ) FS ;
    - cell13 CELLx1 + PLACED ( 8100 1350 ) FS ;
    - cell14 CELLx1 + PLACED ( 8640 1350 ) FS ;
    - cell15 CELLx1 + PLACED ( 9180 1350 ) FS ;
    - cell16 CELLx1 + PLACED ( 9720 1350 ) FS ;
    - cell17 CELLx1 + PLACED ( 10260 1350 ) FS ;
    - cell18 CELLx1 + PLACED ( 10800 1350 ) FS ;
    - cell19 CELLx1 + PLACED ( 11340 1350 ) FS ;
    - cell20 CELLx1 + PLACED ( 11880 1350 ) FS ;
    - cell21 CELLx1 + PLACED ( 12420 1350 ) FS ;
    - cell22 CELLx1 + PLACED ( 12960 1350 ) FS ;
    - cell23 CELLx1 + PLACED ( 13500 1350 ) FS ;
    - cell24 CELLx1 + PLACED ( 14040 1350 ) FS ;
    - cell25 CELLx1 + PLACED ( 14580 1350 ) FS ;
    - cell26 CELLx1 + PLACED ( 15120 1350 ) FS ;
    - cell27 CELLx1 + PLACED ( 15660 1350 ) FS ;
    - cell28 CELLx1 + PLACED ( 16200 1350 ) FS ;
    - cell29 CELLx1 + PLACED ( 16740 1350 ) FS ;
    - cell30 CELLx1 + PLACED ( 17280 1350 ) FS ;
    - cell31 CELLx1 + PLACED ( 17820 1350 ) FS ;
    - cell32 CELLx1 + PLACED ( 18360 1350 ) FS ;
    - cell33 CELLx1 + PLACED ( 18900 1350 ) FS ;
    - cell34 CELLx1 + PLACED ( 19440 1350 ) FS ;
    - cell35 CELLx1 + PLACED ( 19980 1350 ) FS ;
    - cell36 CELLx1 + PLACED ( 20520 1350 ) FS ;
    - cell37 CELLx1 + PLACED ( 21060 1350 ) FS ;
    - cell38 CELLx1 + PLACED ( 21600 1350 ) FS ;
    - cell39 CELLx1 + PLACED ( 22140 1350 ) FS ;
    - cell40 CELLx1 + PLACED ( 22680 1350 ) FS ;
    - cell41 CELLx1 + PLACED ( 23220 1350 ) FS ;
    - cell42 CELLx1 + PLACED ( 23760 1350 ) FS ;
    - cell43 CELLx1 + PLACED ( 24300 1350 ) FS ;
    - cell44 CELLx1 + PLACED ( 24840 1350 ) FS ;
    - cell45 CELLx1 + PLACED ( 25380 1350 ) FS ;
    - cell46 CELLx1 + PLACED ( 25920 1350 ) FS ;
    - cell47 CELLx1 + PLACED ( 26460 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - lane0_tx_data[0] + NET lane0_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 171462 246540 ) N ;
    - lane1_tx_data[0] + NET lane1_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 171462 158220 ) N ;
    - lane2_tx_data[0] + NET lane2_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 171462 80460 ) N ;
    - lane3_tx_data[0] + NET lane3_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 171462 2700 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
