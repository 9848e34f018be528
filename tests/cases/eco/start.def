VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 5000 1000 ) N ;
    - spare_0_nand sg13g2_nand2_1 + FIXED ( 9000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 4780 ) ( 20000 4780 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A )
      + ROUTED Metal2 ( 1500 1500 ) ( 5500 * ) ;
    - b ( u2 Y ) ( spare_0_nand A )
      + ROUTED Metal2 ( 5500 2000 ) ( 9500 * ) ;
END NETS
END DESIGN
