VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_lockup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;

COMPONENTS 3 ;
- first sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
- second sg13g2_sdfrbpq_1 + PLACED ( 40000 10000 ) N ;
- scan_out_gate_0 sg13g2_and2_1 + PLACED ( 70000 10000 ) N ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20000 ) N ;
- axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 30000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 40000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 50000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 10000 ) N ;
END PINS

NETS 7 ;
- clk ( PIN clk ) ( first CLK ) ;
- axil_clk ( PIN axil_clk ) ( second CLK ) ;
- scan_en ( PIN scan_en ) ( first SCE ) ( second SCE ) ( scan_out_gate_0 B ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SCD ) ;
- first_q ( first Q ) ( second SCD ) ;
- second_q ( second Q ) ( scan_out_gate_0 A ) ;
- scan_out[0] ( scan_out_gate_0 X ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
