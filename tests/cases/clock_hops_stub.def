VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tranent_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 1020 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 1020 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 1020 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED M5 2000 ( 13000 0 ) ( 13000 10000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) + USE CLOCK
      + ROUTED M4 ( 1000 1020 ) ( 3009 * )
      NEW M3 ( 3009 1020 ) VIA34
      NEW M3 ( 3009 1020 ) ( * 4020 )
      NEW M2 ( 3009 4020 ) VIA23
      NEW M2 ( 3009 4020 ) ( 3309 * ) ;
    - clk_scan ( PIN clk_scan ) + USE CLOCK
      + ROUTED M4 ( 11000 1020 ) ( 13009 * )
      NEW M3 ( 13009 1020 ) VIA34
      NEW M3 ( 13009 1020 ) ( * 4020 )
      NEW M2 ( 13009 4020 ) VIA23
      NEW M2 ( 13009 4020 ) ( 13309 * ) ;
    - clk_ring ( PIN clk_ring ) + USE CLOCK
      + ROUTED M4 ( 5000 1020 ) ( 7009 * )
      NEW M3 ( 7009 1020 ) VIA34
      NEW M3 ( 7009 1020 ) ( * 6020 )
      NEW M2 ( 7009 3520 ) VIA23
      NEW M2 ( 7009 3520 ) ( 7309 * )
      NEW M2 ( 7009 6020 ) VIA23
      NEW M2 ( 7009 6020 ) ( 7309 * ) ;
END NETS
END DESIGN
