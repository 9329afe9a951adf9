VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 6 ;
    - u_tone_bank.u_bank0_sram0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 871140 ) N ;
    - u_tone_bank.u_bank0_sram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 100000 500000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 200000 500000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 300000 500000 ) N ;
    - filler_inside sg13g2_inv_1 + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000000 500000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 400000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 410000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 420000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 430000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 4080 865140 ) ( 432720 990000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 500000 0 ) ( 500000 1000000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) ;
    - chain_ab ( flop_a Q ) ( flop_b SCD ) ;
    - chain_bc ( flop_b Q ) ( flop_c SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
