VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 60000 ) ;

COMPONENTS 11 ;
- ff0 sg13g2_dfrbpq_1 + PLACED ( 10000 11340 ) N ;
- ff1 sg13g2_dfrbpq_1 + PLACED ( 100000 11340 ) N ;
- ff2 sg13g2_dfrbpq_1 + PLACED ( 200000 11340 ) N ;
- clock_delay_0 sg13g2_buf_1 + PLACED ( 20000 30240 ) N ;
- clock_delay_1 sg13g2_buf_1 + PLACED ( 60000 30240 ) N ;
- clock_delay_2 sg13g2_buf_1 + PLACED ( 100000 30240 ) N ;
- clock_delay_3 sg13g2_buf_1 + PLACED ( 140000 30240 ) N ;
- clock_delay_4 sg13g2_buf_1 + PLACED ( 180000 30240 ) N ;
- clock_delay_5 sg13g2_buf_1 + PLACED ( 220000 30240 ) N ;
- clock_delay_6 sg13g2_buf_1 + PLACED ( 260000 30240 ) N ;
- clock_delay_7 sg13g2_buf_1 + PLACED ( 300000 30240 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 30000 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 12000 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 300000 12000 ) N ;
END PINS

NETS 13 ;
- clk ( PIN clk ) ( ff0 CLK ) ( ff1 CLK ) ( clock_delay_0 A ) ;
- late_clock_0 ( clock_delay_0 X ) ( clock_delay_1 A ) ;
- late_clock_1 ( clock_delay_1 X ) ( clock_delay_2 A ) ;
- late_clock_2 ( clock_delay_2 X ) ( clock_delay_3 A ) ;
- late_clock_3 ( clock_delay_3 X ) ( clock_delay_4 A ) ;
- late_clock_4 ( clock_delay_4 X ) ( clock_delay_5 A ) ;
- late_clock_5 ( clock_delay_5 X ) ( clock_delay_6 A ) ;
- late_clock_6 ( clock_delay_6 X ) ( clock_delay_7 A ) ;
- late_clock_7 ( clock_delay_7 X ) ( ff2 CLK ) ;
- d ( PIN d ) ( ff0 D ) ;
- first ( ff0 Q ) ( ff1 D ) ;
- second ( ff1 Q ) ( ff2 D ) ;
- q ( ff2 Q ) ( PIN q ) ;
END NETS

END DESIGN
