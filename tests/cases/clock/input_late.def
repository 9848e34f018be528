VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN input_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 60000 ) ;

COMPONENTS 14 ;
- ff_input sg13g2_dfrbpq_1 + PLACED ( 10000 11340 ) N ;
- ff0 sg13g2_dfrbpq_1 + PLACED ( 70000 11340 ) N ;
- ff1 sg13g2_dfrbpq_1 + PLACED ( 125000 11340 ) N ;
- ff2 sg13g2_dfrbpq_1 + PLACED ( 180000 11340 ) N ;
- ff3 sg13g2_dfrbpq_1 + PLACED ( 235000 11340 ) N ;
- scan_select sg13g2_mux2_1 + PLACED ( 5000 49140 ) N ;
- clock_delay_0 sg13g2_buf_1 + PLACED ( 20000 30240 ) N ;
- clock_delay_1 sg13g2_buf_1 + PLACED ( 55000 30240 ) N ;
- clock_delay_2 sg13g2_buf_1 + PLACED ( 90000 30240 ) N ;
- clock_delay_3 sg13g2_buf_1 + PLACED ( 125000 30240 ) N ;
- clock_delay_4 sg13g2_buf_1 + PLACED ( 160000 30240 ) N ;
- clock_delay_5 sg13g2_buf_1 + PLACED ( 195000 30240 ) N ;
- clock_delay_6 sg13g2_buf_1 + PLACED ( 230000 30240 ) N ;
- clock_delay_7 sg13g2_buf_1 + PLACED ( 265000 30240 ) N ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 30000 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 12000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 50000 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 45000 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 300000 12000 ) N ;
END PINS

NETS 18 ;
- clk ( PIN clk ) ( ff0 CLK ) ( ff1 CLK ) ( ff2 CLK ) ( ff3 CLK ) ( clock_delay_0 A ) ;
- late_clock_0 ( clock_delay_0 X ) ( clock_delay_1 A ) ;
- late_clock_1 ( clock_delay_1 X ) ( clock_delay_2 A ) ;
- late_clock_2 ( clock_delay_2 X ) ( clock_delay_3 A ) ;
- late_clock_3 ( clock_delay_3 X ) ( clock_delay_4 A ) ;
- late_clock_4 ( clock_delay_4 X ) ( clock_delay_5 A ) ;
- late_clock_5 ( clock_delay_5 X ) ( clock_delay_6 A ) ;
- late_clock_6 ( clock_delay_6 X ) ( clock_delay_7 A ) ;
- late_clock_7 ( clock_delay_7 X ) ( ff_input CLK ) ;
- d ( PIN d ) ( scan_select A0 ) ;
- scan_in ( PIN scan_in ) ( scan_select A1 ) ;
- scan_en ( PIN scan_en ) ( scan_select S ) ;
- selected ( scan_select X ) ( ff_input D ) ;
- stage_input ( ff_input Q ) ( ff0 D ) ;
- stage_0 ( ff0 Q ) ( ff1 D ) ;
- stage_1 ( ff1 Q ) ( ff2 D ) ;
- stage_2 ( ff2 Q ) ( ff3 D ) ;
- q ( ff3 Q ) ( PIN q ) ;
END NETS

END DESIGN
