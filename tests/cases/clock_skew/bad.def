VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 15 ;
    - delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - delay_4 HB4xp67_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - delay_5 HB4xp67_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
    - delay_6 HB4xp67_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
    - delay_7 HB4xp67_ASAP7_75t_R + PLACED ( 17000 2160 ) N ;
    - u_core_far SDFHx1_ASAP7_75t_L + PLACED ( 19000 2160 ) N ;
    - u_core_near SDFHx1_ASAP7_75t_L + PLACED ( 21000 2160 ) N ;
    - u_host_send SDFHx1_ASAP7_75t_L + PLACED ( 23000 2160 ) N ;
    - u_host_take SDFHx1_ASAP7_75t_L + PLACED ( 25000 2160 ) N ;
    - u_ptp SDFHx1_ASAP7_75t_L + PLACED ( 3000 4320 ) N ;
    - u_rx10 SDFHx1_ASAP7_75t_L + PLACED ( 5000 4320 ) N ;
    - u_rxq SDFHx1_ASAP7_75t_L + PLACED ( 7000 4320 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14796 19958 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14892 19958 ) N ;
    - ptp_clk + NET ptp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15084 19958 ) N ;
    - rx10_clk + NET rx10_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15180 19958 ) N ;
    - rxq_clk + NET rxq_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14988 19958 ) N ;
END PINS
NETS 21 ;
    - core_clk ( PIN core_clk ) ( u_core_near CLK ) ( delay_0 A ) + USE SIGNAL ;
    - core_to_host ( u_host_take D ) ( u_core_far QN ) + USE SIGNAL ;
    - d0 ( delay_1 A ) ( delay_0 Y ) + USE SIGNAL ;
    - d1 ( delay_2 A ) ( delay_1 Y ) + USE SIGNAL ;
    - d2 ( delay_3 A ) ( delay_2 Y ) + USE SIGNAL ;
    - d3 ( delay_4 A ) ( delay_3 Y ) + USE SIGNAL ;
    - d4 ( delay_5 A ) ( delay_4 Y ) + USE SIGNAL ;
    - d5 ( delay_6 A ) ( delay_5 Y ) + USE SIGNAL ;
    - d6 ( delay_7 A ) ( delay_6 Y ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_host_take CLK ) ( u_host_send CLK ) + USE SIGNAL ;
    - host_to_core ( u_host_send QN ) ( u_core_near D ) + USE SIGNAL ;
    - late_clk ( u_core_far CLK ) ( delay_7 Y ) + USE SIGNAL ;
    - near_q ( u_core_near QN ) ( u_core_far D ) + USE SIGNAL ;
    - ptp_clk ( PIN ptp_clk ) ( u_ptp CLK ) + USE SIGNAL ;
    - ptp_q ( u_ptp QN ) ( u_ptp D ) + USE SIGNAL ;
    - rx10_clk ( PIN rx10_clk ) ( u_rx10 CLK ) + USE SIGNAL ;
    - rx10_q ( u_rx10 QN ) ( u_rx10 D ) + USE SIGNAL ;
    - rxq_clk ( PIN rxq_clk ) ( u_rxq CLK ) + USE SIGNAL ;
    - rxq_q ( u_rxq QN ) ( u_rxq D ) + USE SIGNAL ;
    - take_q ( u_host_take QN ) ( u_host_send D ) + USE SIGNAL ;
    - zero_ ( u_rxq SI ) ( u_rxq SE ) ( u_rx10 SI ) ( u_rx10 SE ) ( u_ptp SI ) ( u_ptp SE ) ( u_host_take SI )
      ( u_host_take SE ) ( u_host_send SI ) ( u_host_send SE ) ( u_core_near SI ) ( u_core_near SE ) ( u_core_far SI ) ( u_core_far SE ) + USE GROUND ;
END NETS
END DESIGN
