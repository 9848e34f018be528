# bad case for scripts/check_decap_channels.py: a 1.92 um run of plain fill where a
# decap cell fits, and a 40 um channel between two partitions
VERSION 5.8 ;
DESIGN wide_gaps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
COMPONENTS 6 ;
    - u_rx0 chiton_rx + FIXED ( 20160 22680 ) N ;
    - u_rx1 chiton_rx + FIXED ( 20160 727960 ) N ;
    - fill_a sg13g2_fill_2 + PLACED ( 1700000 30240 ) N ;
    - fill_b sg13g2_fill_2 + PLACED ( 1700960 30240 ) N ;
    - fill_c sg13g2_fill_1 + PLACED ( 1710000 30240 ) N ;
    - decap_a sg13g2_decap_4 + PLACED ( 1710480 30240 ) N ;
END COMPONENTS
END DESIGN
