VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 60000 ) ;

COMPONENTS 17 ;
- ff0 sg13g2_sdfrbpq_1 + PLACED ( 10000 11340 ) N ;
- ff1 sg13g2_sdfrbpq_1 + PLACED ( 55000 11340 ) N ;
- ff2 sg13g2_sdfrbpq_1 + PLACED ( 100000 11340 ) N ;
- ff3 sg13g2_sdfrbpq_1 + PLACED ( 145000 11340 ) N ;
- ff4 sg13g2_sdfrbpq_1 + PLACED ( 190000 11340 ) N ;
- ff5 sg13g2_sdfrbpq_1 + PLACED ( 235000 11340 ) N ;
- scan_only sg13g2_sdfrbpq_1 + PLACED ( 150000 49140 ) N ;
- scan_buffer sg13g2_buf_2 + PLACED ( 100000 49140 ) N ;
- reset_buffer sg13g2_buf_2 + PLACED ( 60000 49140 ) N ;
- clock_delay_0 sg13g2_buf_1 + PLACED ( 20000 30240 ) N ;
- clock_delay_1 sg13g2_buf_1 + PLACED ( 55000 30240 ) N ;
- clock_delay_2 sg13g2_buf_1 + PLACED ( 90000 30240 ) N ;
- clock_delay_3 sg13g2_buf_1 + PLACED ( 125000 30240 ) N ;
- clock_delay_4 sg13g2_buf_1 + PLACED ( 160000 30240 ) N ;
- clock_delay_5 sg13g2_buf_1 + PLACED ( 195000 30240 ) N ;
- clock_delay_6 sg13g2_buf_1 + PLACED ( 230000 30240 ) N ;
- clock_delay_7 sg13g2_buf_1 + PLACED ( 265000 30240 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 30000 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 12000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 50000 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 45000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 40000 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 300000 12000 ) N ;
END PINS

NETS 22 ;
- clk ( PIN clk ) ( ff0 CLK ) ( ff1 CLK ) ( ff2 CLK ) ( ff3 CLK ) ( ff4 CLK ) ( ff5 CLK ) ( clock_delay_0 A ) ;
- late_clock_0 ( clock_delay_0 X ) ( clock_delay_1 A ) ;
- late_clock_1 ( clock_delay_1 X ) ( clock_delay_2 A ) ;
- late_clock_2 ( clock_delay_2 X ) ( clock_delay_3 A ) ;
- late_clock_3 ( clock_delay_3 X ) ( clock_delay_4 A ) ;
- late_clock_4 ( clock_delay_4 X ) ( clock_delay_5 A ) ;
- late_clock_5 ( clock_delay_5 X ) ( clock_delay_6 A ) ;
- late_clock_6 ( clock_delay_6 X ) ( clock_delay_7 A ) ;
- late_clock_7 ( clock_delay_7 X ) ( scan_only CLK ) ;
- d ( PIN d ) ( ff0 D ) ;
- stage_0 ( ff0 Q ) ( ff1 D ) ( ff1 SCD ) ;
- stage_1 ( ff1 Q ) ( ff2 D ) ( ff2 SCD ) ;
- stage_2 ( ff2 Q ) ( ff3 D ) ( ff3 SCD ) ;
- stage_3 ( ff3 Q ) ( ff4 D ) ( ff4 SCD ) ;
- stage_4 ( ff4 Q ) ( ff5 D ) ( ff5 SCD ) ;
- q ( ff5 Q ) ( PIN q ) ;
- scan_en ( PIN scan_en ) ( scan_buffer A ) ;
- scan_enable ( scan_buffer X ) ( ff0 SCE ) ( ff1 SCE ) ( ff2 SCE ) ( ff3 SCE ) ( ff4 SCE ) ( ff5 SCE ) ( scan_only SCE ) ;
- scan_in ( PIN scan_in ) ( scan_only SCD ) ;
- scan_chain ( scan_only Q ) ( ff0 SCD ) ;
- rst_n ( PIN rst_n ) ( reset_buffer A ) ;
- reset ( reset_buffer X ) ( ff0 RESET_B ) ( ff1 RESET_B ) ( ff2 RESET_B ) ( ff3 RESET_B ) ( ff4 RESET_B ) ( ff5 RESET_B ) ( scan_only RESET_B ) ;
END NETS

END DESIGN
