tb/models/sg13g2_slgcp_1.v
rtl/cell_clock_gate.sv
rtl/rx_boxcar.sv
tests/cases/rx_boxcar_2_1.sv
