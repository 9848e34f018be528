tb/models/sg13g2_slgcp_1.v
rtl/cell_clock_gate.sv
rtl/top_timing.sv
tests/cases/top_timing_2_1.sv
