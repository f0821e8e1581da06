VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 6 ;
    - u_first INVx2_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - u_fourth INVx2_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_second INVx2_ASAP7_75t_SL + PLACED ( 11000 2160 ) N ;
    - u_third NAND2x1_ASAP7_75t_SL + PLACED ( 13000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29868 59958 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29964 59958 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30060 59958 ) N ;
END PINS
NETS 9 ;
    - a ( u_second A ) ( u_first Y ) + USE SIGNAL ;
    - b ( u_third A ) ( u_second Y ) + USE SIGNAL ;
    - c ( u_third Y ) ( u_fourth A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) + USE SIGNAL ;
    - d ( u_fourth Y ) ( u_flop D ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_out Y ) + USE SIGNAL ;
    - q ( u_third B ) ( u_out A ) ( u_flop QN ) + USE SIGNAL ;
    - zero_ ( u_flop SI ) ( u_flop SE ) + USE GROUND ;
END NETS
END DESIGN
