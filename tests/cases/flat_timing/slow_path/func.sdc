source constraints/chiton_rx/func.sdc

# one NCO accumulator register is made 20 times slower, so every path from it misses
set_timing_derate -late -cell_delay 20.0 [get_cells {u_nco.accumulator\[17\]$_DFF_PN0_}]
