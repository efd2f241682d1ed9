VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 840000 400000 ) ;
COMPONENTS 3 ;
    - u_sram_0h.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 68640 100800 ) N ;
    - u_cell_a sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
    - u_cell_b sg13g2_inv_1 + PLACED ( 11040 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - mod_data[0] + NET mod_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -480 ) ( 120 480 )
        + PLACED ( 10080 480 ) N ;
    - str_valid + NET str_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -800 -800 ) ( 800 800 )
        + PLACED ( 20160 480 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER Metal5 RECT ( 0 1580 ) ( 840000 1780 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1000 + SHAPE STRIPE ( 0 1680 ) ( 840000 1680 ) ;
END SPECIALNETS
NETS 1 ;
    - str_valid ( PIN str_valid ) ( u_cell_a Y )
      + ROUTED TopMetal2 ( 20160 480 ) ( 10080 * ) ;
END NETS
END DESIGN
