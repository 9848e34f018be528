# change list of the metal-only ECO of run r013, written by flow/scripts/metal_eco.tcl
pin spare_28_nor/A _03113_
pin spare_28_nor/B spare_28_q
pin spare_28_nor/Y eco_dropped_hold_n
pin spare_28_nand/A eco_dropped_hold_n
pin spare_28_nand/B _02862_
pin spare_28_nand/Y eco_dropped_next
pin spare_28_flop/D eco_dropped_next
pin spare_28_flop/RESET_B net9092
pin spare_41_nand/A _01668_
pin spare_41_nand/B spare_28_q
pin spare_41_nand/Y eco_status_dropped_n
pin spare_42_nand/A _01820_
pin spare_42_nand/B eco_status_dropped_n
pin spare_42_nand/Y eco_read3_low_n
pin spare_55_inv/A eco_read3_low_n
pin spare_55_inv/Y eco_read3_low
pin _11119_/A1 eco_read3_low
skipped spare_29_nand
skipped spare_42_inv
skipped spare_29_inv
skipped spare_41_inv
skipped spare_43_inv
spare spare_28_flop sg13g2_sdfrbpq_1 1903.68 1013.04
spare spare_28_nor sg13g2_nor2_1 1900.32 1013.04
spare spare_28_nand sg13g2_nand2_1 1898.4 1013.04
spare spare_42_nand sg13g2_nand2_1 2078.4 1194.48
spare spare_55_inv sg13g2_inv_1 2262.24 1194.48
spare spare_41_nand sg13g2_nand2_1 2078.4 1013.04
net _01668_ 71.88 269.18
net _01820_ 13.44 39.60
net _02862_ 62.03 277.77
net _03113_ 533.12 563.00
net eco_dropped_hold_n 0.00 2.76
net eco_dropped_next 0.00 7.34
net eco_read3_low 0.00 212.00
net eco_read3_low_n 0.00 186.37
net eco_status_dropped_n 0.00 196.02
net net9092 168.88 212.08
net spare_28_high 14.12 0.00
net spare_28_low 12.84 7.88
net spare_28_q 11.66 181.09
net spare_41_high 14.12 14.12
net spare_41_low 12.84 12.20
net spare_42_high 14.12 14.12
net spare_42_low 12.84 12.06
net spare_55_high 14.12 14.12
net spare_55_low 12.84 12.83
wire added 1265.68 um
