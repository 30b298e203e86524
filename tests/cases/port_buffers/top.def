VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_lane0 pcs_lane + FIRM ( 1000 1000 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 100 100 ) N ;
END COMPONENTS
NETS 2 ;
    - lane0_rx_data[0] ( PIN lane0_rx_data[0] ) ( u_lane0 lane_rx_data[0] )
      + ROUTED M4 ( 100 100 ) ( 200 * ) ;
    - lane0_tx_data[0] ( PIN lane0_tx_data[0] ) ( u_lane0 lane_tx_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
