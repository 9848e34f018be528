tb/models/sg13g2_slgcp_1.v
rtl/cell_clock_gate.sv
rtl/rx_halfband.sv
tests/cases/rx_halfband_2_0.sv
