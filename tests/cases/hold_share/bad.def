VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 12 ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_address SDFHx1_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
    - u_capture SDFHx1_ASAP7_75t_L + PLACED ( 13000 2160 ) N ;
    - u_chain_a SDFHx1_ASAP7_75t_L + PLACED ( 15000 2160 ) N ;
    - u_chain_b SDFHx1_ASAP7_75t_L + PLACED ( 17000 2160 ) N ;
    - u_count SDFHx1_ASAP7_75t_L + PLACED ( 19000 2160 ) N ;
    - u_host SDFHx1_ASAP7_75t_L + PLACED ( 21000 2160 ) N ;
    - u_sram fakeram7_256x32 + PLACED ( 23000 2160 ) N ;
    - u_drive BUFx4_ASAP7_75t_R + PLACED ( 31000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29868 59958 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29964 59958 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30060 59958 ) N ;
END PINS
NETS 17 ;
    - address_late ( u_sram addr_in[0] ) ( hold1 Y ) + USE SIGNAL ;
    - address_q ( u_address QN ) ( u_address D ) ( hold1 A ) + USE SIGNAL ;
    - capture_q ( u_capture QN ) ( u_drive A ) + USE SIGNAL ;
    - chain_late ( u_chain_b SI ) ( hold2 Y ) + USE SIGNAL ;
    - chain_q ( u_chain_a QN ) ( hold2 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_sram clk ) ( u_count CLK ) ( u_chain_b CLK ) ( u_chain_a CLK ) ( u_capture CLK ) ( u_address CLK ) + USE SIGNAL ;
    - count_late ( u_count D ) ( hold4 Y ) + USE SIGNAL ;
    - count_q ( u_count QN ) ( hold4 A ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_host CLK ) + USE SIGNAL ;
    - host_late ( u_capture D ) ( hold3 Y ) + USE SIGNAL ;
    - host_q ( u_host QN ) ( hold3 A ) + USE SIGNAL ;
    - one_ ( u_sram ce_in ) + USE POWER ;
    - read_data[0] ( u_sram rd_out[0] ) ( u_chain_a D ) + USE SIGNAL ;
    - read_data[1] ( u_sram rd_out[1] ) ( u_chain_b D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_host SI ) ( u_count SI ) ( u_chain_a SI ) ( u_capture SI ) ( u_address SI ) + USE SIGNAL ;
    - take_q ( u_host D ) ( u_chain_b QN ) + USE SIGNAL ;
    - zero_ ( u_sram we_in ) ( u_sram wd_in[9] ) ( u_sram wd_in[8] ) ( u_sram wd_in[7] ) ( u_sram wd_in[6] ) ( u_sram wd_in[5] ) ( u_sram wd_in[4] )
      ( u_sram wd_in[3] ) ( u_sram wd_in[31] ) ( u_sram wd_in[30] ) ( u_sram wd_in[2] ) ( u_sram wd_in[29] ) ( u_sram wd_in[28] ) ( u_sram wd_in[27] ) ( u_sram wd_in[26] )
      ( u_sram wd_in[25] ) ( u_sram wd_in[24] ) ( u_sram wd_in[23] ) ( u_sram wd_in[22] ) ( u_sram wd_in[21] ) ( u_sram wd_in[20] ) ( u_sram wd_in[1] ) ( u_sram wd_in[19] )
      ( u_sram wd_in[18] ) ( u_sram wd_in[17] ) ( u_sram wd_in[16] ) ( u_sram wd_in[15] ) ( u_sram wd_in[14] ) ( u_sram wd_in[13] ) ( u_sram wd_in[12] ) ( u_sram wd_in[11] )
      ( u_sram wd_in[10] ) ( u_sram wd_in[0] ) ( u_sram addr_in[7] ) ( u_sram addr_in[6] ) ( u_sram addr_in[5] ) ( u_sram addr_in[4] ) ( u_sram addr_in[3] ) ( u_sram addr_in[2] )
      ( u_sram addr_in[1] ) ( u_host SE ) ( u_count SE ) ( u_chain_b SE ) ( u_chain_a SE ) ( u_capture SE ) ( u_address SE ) + USE GROUND ;
END NETS
END DESIGN
