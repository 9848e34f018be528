VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
TRACKS X 480 DO 207 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 237 STEP 420 LAYER Metal2 ;
VIAS 1 ;
    - via1_2_case + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 65000 2000 ) ( 65000 98000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 38000 2000 ) ( 38000 98000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 65000 50000 ) TopVia1EWNS
      NEW Metal4 2000 + SHAPE STRIPE ( 78000 2000 ) ( 78000 98000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 50000 ) ( 100000 50000 )
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 41000 50000 ) via1_2_case ;
END SPECIALNETS
NETS 10 ;
    - n_a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 45120 40000 ) ( * 60000 )
      NEW Metal1 ( 45120 40000 ) Via1_XY
      NEW Metal1 ( 45120 60000 ) Via1_XY ;
    - n_b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 50400 40000 ) ( * 60000 )
      NEW Metal2 ( 51360 45000 ) ( * 50000 )
      NEW Metal2 ( 51360 50000 ) ( * 55000 )
      NEW Metal3 ( 50400 60000 ) ( 51360 * )
      NEW Metal2 ( 50400 60000 ) Via2_YX ;
    - n_c ( u5 A ) ( u6 Y ) + USE SIGNAL
      + ROUTED Metal4 TAPER ( 60000 30000 ) ( * 70000 )
      NEW Metal3 ( 55000 50000 ) ( 60000 * )
      NEW Metal3 ( 60000 50000 ) Via3_XY ;
    - n_d ( u7 A ) ( u8 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 30240 40000 ) ( * 60000 ) ;
    - n_e ( u9 A ) ( u10 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 62400 52000 ) ( * 58000 ) ;
    - n_f ( u11 A ) ( u12 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 70080 40000 ) ( * 50000 ) ;
    - n_g ( u13 A ) ( u14 Y ) + USE SIGNAL
      + ROUTED TopMetal1 ( 72200 10000 ) ( * 90000 ) ;
    - n_h ( u15 A ) ( u16 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 47040 49800 ) RECT ( -100 0 100 400 )
      NEW Metal1 ( 47040 49800 ) Via1_XY ;
    - n_i ( u17 A ) ( u18 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 55200 40000 ) ( * 45000 ) VIRTUAL ( 55200 55000 ) ( * 60000 ) ;
    - n_j ( u19 CLK ) ( u20 Y ) + USE CLOCK
      + ROUTED Metal4 ( 75360 20000 ) ( * 80000 ) ;
END NETS
END DESIGN
