+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/cell_sync.sv
rtl/cell_clock_gate.sv
rtl/sram_256x64.sv
rtl/rx_mbist.sv
rtl/top_mbist.sv
rtl/top_tap.sv
