VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 250000 ) ;
COMPONENTS 4 ;
    - g_part[0].u_part csu_part + FIXED ( 20000 130000 ) N ;
    - g_part[1].u_part csu_part + FIXED ( 140000 130000 ) N ;
    - g_part[2].u_part csu_part + FIXED ( 260000 130000 ) N ;
    - g_part[3].u_part csu_part + FIXED ( 400000 130000 ) N ;
END COMPONENTS
PINS 6 ;
    - mod_data[0] + NET mod_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -100 ) ( 100 100 )
      + FIXED ( 40000 249640 ) N ;
    - mod_data[1] + NET mod_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -100 ) ( 100 100 )
      + FIXED ( 42880 249640 ) N ;
    - mod_data[32] + NET mod_data[32] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -100 ) ( 100 100 )
      + FIXED ( 22000 249640 ) N ;
    - mod_data[33] + NET mod_data[33] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -100 ) ( 100 100 )
      + FIXED ( 24880 249640 ) N ;
    - coinc_valid + NET coinc_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + FIXED ( 360 30000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + FIXED ( 360 40000 ) N ;
END PINS
END DESIGN
