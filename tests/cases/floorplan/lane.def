VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 coreSite 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 coreSite 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 coreSite 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 coreSite 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 coreSite 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 coreSite 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 coreSite 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 coreSite 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 coreSite 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 coreSite 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 coreSite 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 coreSite 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 coreSite 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 coreSite 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 coreSite 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 coreSite 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 coreSite 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 coreSite 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 coreSite 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 coreSite 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 coreSite 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 coreSite 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 coreSite 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 coreSite 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 coreSite 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 coreSite 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 coreSite 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 coreSite 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 coreSite 1080 8640 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tx.data_q SDFHx1_CASE + PLACED ( 1080 1080 ) N ;
    - u_tx.sync.stage2_q SDFHx1_CASE + PLACED ( 1080 4320 ) N ;
    - u_rx.data_q SDFHx1_CASE + PLACED ( 8640 1080 ) N ;
    - u_rx.sync.stage1_q SDFHx1_CASE + PLACED ( 8640 4320 ) N ;
    - scan_end_1 BUFx2_CASE + PLACED ( 8640 7560 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5000 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5200 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 6000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 19958 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5000 ) ( 18900 5000 )
      NEW M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 8910 ) ;
END SPECIALNETS
NETS 10 ;
    - clk_a ( PIN clk_a ) ( u_tx.data_q CLK ) ( u_tx.sync.stage2_q CLK ) ;
    - clk_b ( PIN clk_b ) ( u_rx.data_q CLK ) ( u_rx.sync.stage1_q CLK ) ;
    - data_in ( PIN data_in ) ( u_tx.data_q D ) ( u_rx.data_q D ) ;
    - data_out ( PIN data_out ) ( u_rx.sync.stage1_q QN ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tx.data_q SI ) ;
    - tx_data_qn ( u_tx.data_q QN ) ( u_tx.sync.stage2_q SI ) ( u_tx.sync.stage2_q D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_tx.sync.stage2_q QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_rx.sync.stage1_q SI ) ;
    - rx_sync_qn ( u_rx.sync.stage1_q QN ) ( u_rx.data_q SI ) ;
    - rx_data_qn ( u_rx.data_q QN ) ( scan_end_1 A ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_end_1 Y ) ;
END NETS
END DESIGN
