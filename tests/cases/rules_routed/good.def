VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 20160 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 100 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - CLOCK_2S
      + LAYER Metal1 WIDTH 160 SPACING 360
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640 SPACING 3280
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000 ;
END NONDEFAULTRULES
VIAS 1 ;
    - via4_5_1200_1000_2_2_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 265 50 50 165  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 10 ;
    - clk_root sg13g2_buf_8 + PLACED ( 4800 0 ) N ;
    - clk_leaf_0 sg13g2_buf_2 + PLACED ( 24000 7560 ) N ;
    - clk_leaf_1 sg13g2_buf_2 + PLACED ( 24000 15120 ) N ;
    - reg_0 sg13g2_dfrbp_1 + PLACED ( 30240 7560 ) N ;
    - reg_1 sg13g2_dfrbp_1 + PLACED ( 30240 15120 ) N ;
    - reg_2 sg13g2_dfrbp_1 + PLACED ( 4800 11340 ) FS ;
    - fill_0 sg13g2_fill_2 + PLACED ( 18720 11340 ) FS ;
    - logic_0 sg13g2_a22oi_1 + PLACED ( 19680 11340 ) FS ;
    - logic_1 sg13g2_inv_1 + PLACED ( 23040 11340 ) FS ;
    - logic_2 sg13g2_inv_1 + PLACED ( 40320 0 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal4 ( -100 -360 ) ( 100 360 )
      + FIXED ( 5760 360 ) N ;
END PINS
BLOCKAGES 13 ;
    - LAYER Metal5 RECT ( 0 0 ) ( 48000 100 ) ;
    - LAYER Metal5 RECT ( 0 1580 ) ( 48000 1780 ) ;
    - LAYER Metal5 RECT ( 0 3260 ) ( 48000 3460 ) ;
    - LAYER Metal5 RECT ( 0 4940 ) ( 48000 5140 ) ;
    - LAYER Metal5 RECT ( 0 6620 ) ( 48000 6820 ) ;
    - LAYER Metal5 RECT ( 0 8300 ) ( 48000 8500 ) ;
    - LAYER Metal5 RECT ( 0 9980 ) ( 48000 10180 ) ;
    - LAYER Metal5 RECT ( 0 11660 ) ( 48000 11860 ) ;
    - LAYER Metal5 RECT ( 0 13340 ) ( 48000 13540 ) ;
    - LAYER Metal5 RECT ( 0 15020 ) ( 48000 15220 ) ;
    - LAYER Metal5 RECT ( 0 16700 ) ( 48000 16900 ) ;
    - LAYER Metal5 RECT ( 0 18380 ) ( 48000 18580 ) ;
    - LAYER Metal5 RECT ( 0 20060 ) ( 48000 20160 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 48000 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 48000 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 18900 ) ( 48000 18900 )
      NEW Metal5 1000 + SHAPE STRIPE ( 1000 9240 ) ( 47000 9240 )
      NEW Metal4 0 + SHAPE STRIPE ( 40320 9240 ) via4_5_1200_1000_2_2_480_480 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 48000 0 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 48000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 15120 ) ( 48000 15120 ) ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clk_root A ) + USE CLOCK
      + ROUTED Metal4 ( 5760 360 ) ( * 1680 ) Via3_XY
      NEW Metal3 ( 5760 1680 ) Via2_XY
      NEW Metal2 ( 5760 1680 ) Via1_XY
      + NONDEFAULTRULE CLOCK_2S ;
    - clk_trunk ( clk_root X ) ( clk_leaf_0 A ) ( clk_leaf_1 A ) + USE CLOCK
      + ROUTED Metal2 ( 10560 1680 ) Via1_XY
      NEW Metal3 ( 10560 1680 ) Via2_XY
      NEW Metal4 ( 10560 1680 ) Via3_XY
      NEW Metal4 ( 10560 1680 ) ( * 5460 ) Via4_YX
      NEW Metal5 ( 10560 5460 ) ( 25920 5460 ) Via4_YX
      NEW Metal4 ( 25920 5460 ) ( * 16800 ) Via3_XY
      NEW Metal4 ( 25920 9240 ) Via3_XY
      NEW Metal3 ( 25920 9240 ) Via2_XY
      NEW Metal2 ( 25920 9240 ) Via1_XY
      NEW Metal3 ( 25920 16800 ) Via2_XY
      NEW Metal2 ( 25920 16800 ) Via1_XY
      + NONDEFAULTRULE CLOCK_2S ;
    - clk_leaf_0 ( clk_leaf_0 X ) ( reg_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 25100 9240 ) Via1_XY
      NEW Metal2 ( 25100 9240 ) ( * 9660 ) Via2_XY
      NEW Metal3 ( 25100 9660 ) ( 36960 9660 ) Via2_XY
      NEW Metal2 ( 36960 9660 ) ( * 9240 ) Via1_XY ;
    - clk_leaf_1 ( clk_leaf_1 X ) ( reg_1 CLK ) ( reg_2 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 25100 16800 ) Via1_XY
      NEW Metal2 ( 25100 16800 ) ( * 17220 ) Via2_XY
      NEW Metal3 ( 25100 17220 ) ( 36960 17220 ) Via2_XY
      NEW Metal2 ( 36960 17220 ) ( * 16800 ) Via1_XY
      NEW Metal3 ( 25100 16800 ) Via3_XY
      NEW Metal4 ( 25100 16800 ) ( * 13020 ) Via4_YX
      NEW Metal5 ( 25100 13020 ) ( 11520 13020 ) Via4_YX
      NEW Metal4 ( 11520 13020 ) ( * 13440 ) Via3_XY
      NEW Metal3 ( 11520 13440 ) Via2_XY
      NEW Metal2 ( 11520 13440 ) Via1_XY ;
    - data_0 ( reg_0 Q ) ( logic_0 A1 ) + USE SIGNAL
      + ROUTED Metal2 ( 43200 9240 ) Via1_XY
      NEW Metal2 ( 43200 9240 ) ( * 13860 ) Via2_XY
      NEW Metal3 ( 43200 13860 ) ( 21840 13860 ) Via2_XY
      NEW Metal2 ( 21840 13860 ) ( * 13440 ) Via1_XY ;
    - data_1 ( logic_0 Y ) ( logic_1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 21100 13440 ) ( 23500 13440 ) ;
END NETS
END DESIGN
