VERSION 5.8 ;
DESIGN pcs_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - port_lane_rx_data_0 BUFx4_ASAP7_75t_R + PLACED ( 100 100 ) N ;
    - port_lane_tx_data_0 BUFx4_ASAP7_75t_R + PLACED ( 100 300 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 300 300 ) N ;
END COMPONENTS
NETS 2 ;
    - lane_rx_data[0] ( PIN lane_rx_data[0] ) ( port_lane_rx_data_0 A )
      + ROUTED M4 ( 100 100 ) ( 200 * ) ;
    - lane_tx_data[0] ( PIN lane_tx_data[0] ) ( port_lane_tx_data_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
