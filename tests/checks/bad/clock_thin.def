# ----------------------------------------------------------------------------
# clock_thin.def : trunk partly on Metal3, port net thin
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rx_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - trunk_2w2s
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - clk_root sg13g2_buf_16 + PLACED ( 100000 3780 ) N ;
    - clk_tap_A sg13g2_buf_16 + PLACED ( 100000 151200 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 20000 151200 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 600 )
        + PLACED ( 100500 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK
      + ROUTED Metal4 ( 100500 0 ) ( * 3900 ) Via4_YX
      NEW Metal5 ( 100500 3900 ) ( 120500 * )
      NEW Metal5 ( 120500 3900 ) ( 100200 * ) Via4_YX Via3_YX Via2_YX ;
    - clk_trunk ( clk_root X ) ( clk_tap_A A ) + NONDEFAULTRULE trunk_2w2s + USE CLOCK
      + ROUTED Metal2 ( 101000 4000 ) ( * 4200 ) Via2_YX Via3_YX Via4_YX
      NEW Metal5 ( 101000 4200 ) ( * 60000 )
      NEW Metal3 ( 101000 60000 ) ( * 151300 ) ;
    - clk_band_A ( clk_tap_A X ) ( flop0 CLK ) + USE CLOCK
      + ROUTED Metal5 ( 101200 151300 ) ( 20500 * )
      NEW Metal5 ( 20500 151300 ) TAPER ( * 151400 ) ;
END NETS
END DESIGN
