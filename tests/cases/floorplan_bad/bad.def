VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 104760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 102330 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_rule_a fakeram7_64x256 + FIXED ( 4320 9600 ) S ;
- u_rule_b fakeram7_64x256 + FIXED ( 42570 9600 ) N ;
- u_bank fakeram_256x128 + FIXED ( 90000 2160 ) FN ;
- u_flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 60000 104760 ) S ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 4000 0 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 80000 104760 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -40 0 ) ( 40 160 )
  + PLACED ( 20000 0 ) N ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( u_flop CLK ) ;
- hclk ( PIN hclk ) ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ( u_flop QN ) ;
- scan_en ( PIN scan_en ) ( u_flop SE ) ;
END NETS
END DESIGN
