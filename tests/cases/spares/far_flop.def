VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN far_flop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 800000 ) ;

COMPONENTS 8 ;
- spare_0_tie_low sg13g2_tielo + PLACED ( 10000 10000 ) N ;
- spare_0_tie_high sg13g2_tiehi + PLACED ( 15000 10000 ) N ;
- spare_0_nand sg13g2_nand2_1 + PLACED ( 20000 10000 ) N ;
- spare_0_nor sg13g2_nor2_1 + PLACED ( 25000 10000 ) N ;
- spare_0_inv sg13g2_inv_1 + PLACED ( 30000 10000 ) N ;
- spare_0_flop sg13g2_sdfrbpq_1 + PLACED ( 35000 10000 ) N ;
- near sg13g2_sdfrbpq_1 + PLACED ( 60000 60000 ) N ;
- far sg13g2_sdfrbpq_1 + PLACED ( 500000 500000 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 2 ;
- spare_0_low ( spare_0_tie_low L_LO ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_inv A ) ( spare_0_flop D ) + USE SIGNAL ;
- spare_0_high ( spare_0_tie_high L_HI ) ( spare_0_flop RESET_B ) + USE SIGNAL ;
END NETS

END DESIGN
