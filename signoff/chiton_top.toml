include = "signoff/chiton_top.limits.toml"
design = "design.json"
patience = 4

# the extra rules run on one core and take hours over this die; a release leaves them out too
[decks]
extra_rules = false

[files]
synth = "build/flow/chiton_top/synth.v"
def = "build/flow/chiton_top/final.def"
gds = "build/flow/chiton_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiton_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chiton_top/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/chiton_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/chiton_top/scan_capture.sdc"]

# the six VDD and six VSS taps on TopMetal2 at the top column's north and south edges,
# placed by flow/scripts/top_taps.tcl; they are the supplies' only feed points
[power]
sources.VDD = [["TopMetal2", 1692.16, 17.91], ["TopMetal2", 1932.16, 17.91], ["TopMetal2", 2124.16, 17.91],
  ["TopMetal2", 1692.16, 2764.16], ["TopMetal2", 1932.16, 2764.16], ["TopMetal2", 2124.16, 2764.16]]
sources.VSS = [["TopMetal2", 1716.16, 16.02], ["TopMetal2", 1956.16, 16.02], ["TopMetal2", 2148.16, 16.02],
  ["TopMetal2", 1716.16, 2766.06], ["TopMetal2", 1956.16, 2766.06], ["TopMetal2", 2148.16, 2766.06]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "chiton_rx"
report = "build/signoff/chiton_rx/report.json"
lef = "build/flow/chiton_rx/views/chiton_rx.lef"
gds = "build/flow/chiton_rx/final.gds"
lib = { slow = "build/flow/chiton_rx/views/chiton_rx_slow.lib", typical = "build/flow/chiton_rx/views/chiton_rx_typ.lib", fast = "build/flow/chiton_rx/views/chiton_rx_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_rx*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; they rewire the partitions' scan_in pins, which the RTL ties low, to lockup latches, and the partition's own equivalence (scan_en = 0) shows that its outputs do not depend on scan_in outside shift"

# port budgets that the specification leaves to the block, and every mode's drivers and loads
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func", "mbist", "scan_capture"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["jtag_tdo"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["adc*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["scan_shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["m_axis_*"]
modes = ["scan_shift"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["s_axil_*"]
modes = ["scan_shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["cal_in", "cal_out"]
modes = ["scan_shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 2.667]
optional = true

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.667]
optional = true

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses a level or a clock domain; transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored, as the interface specifies"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status", "u_tap.mbist_run"]
reason = "MBIST_CTRL.RUN into clk and the memory-test status into jtag_tck, each bit through cell_sync; the status is stable once done reads 1"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_release.first", "u_reset.u_core_request.first"]
reason = "the core reset pin is sampled by two-flop synchronisers on clk and axil_clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_reset.u_axil_request.first"]
reason = "the register bus reset pin is sampled by a two-flop synchroniser on axil_clk"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 test reset: it clears the TAP asynchronously, and the TAP leaves Test-Logic-Reset only on TMS low at a later jtag_tck edge, so its release needs no synchroniser"

# mutants of STATUS.DROPPED for the dropped run of the bench
[[fault]]
name = "dropped_not_sticky"
build = '''
sed -i "s/end else if (result_drop || drops_counted != 3'd0) begin/end else begin/; s/dropped <= 1'b1;/dropped <= result_drop || drops_counted != 3'd0;/" rtl/top_merge.sv
grep -qF "dropped <= result_drop || drops_counted != 3'd0;" rtl/top_merge.sv
'''
fails = "bench:run/test=dropped"

[[fault]]
name = "dropped_cleared_by_status_read"
build = '''
sed -i "s/^  top_regs u_regs (/  logic dropped_seen;\n\n  always_ff @(posedge axil_clk) begin\n    if (!axil_reset_n) begin\n      dropped_seen <= 1'b0;\n    end else begin\n      dropped_seen <= dropped \&\& (dropped_seen || (s_axil_arready \&\& s_axil_arvalid \&\& register_read_address == 10'h002));\n    end\n  end\n\n  top_regs u_regs (/; s/^    .dropped          (dropped),/    .dropped          (dropped \&\& !dropped_seen),/" rtl/chiton_top.sv
grep -qF "(dropped && !dropped_seen)," rtl/chiton_top.sv
'''
fails = "bench:run/test=dropped"

[[fault]]
name = "dropped_cleared_by_axil_reset"
build = '''
sed -i "s/^  output logic              dropped\$/  output logic              dropped,\n  input  logic              axil_reset_n/; s/end else if (result_drop || drops_counted != 3'd0) begin/end else if (!axil_reset_n) begin\n      dropped <= 1'b0;\n    end else if (result_drop || drops_counted != 3'd0) begin/" rtl/top_merge.sv
sed -i "s/^    .dropped         (dropped)\$/    .dropped         (dropped),\n    .axil_reset_n    (axil_reset_n)/" rtl/chiton_top.sv
grep -qF "end else if (!axil_reset_n) begin" rtl/top_merge.sv
grep -qF ".axil_reset_n    (axil_reset_n)" rtl/chiton_top.sv
'''
fails = "bench:run/test=dropped"

[[fault]]
name = "dropped_cleared_by_tap_reset"
build = '''
sed -i "s/^  output logic              dropped\$/  output logic              dropped,\n  input  logic              tap_reset_n/; s/end else if (result_drop || drops_counted != 3'd0) begin/end else if (!tap_reset_n) begin\n      dropped <= 1'b0;\n    end else if (result_drop || drops_counted != 3'd0) begin/" rtl/top_merge.sv
sed -i "s/^    .dropped         (dropped)\$/    .dropped         (dropped),\n    .tap_reset_n     (jtag_trst_n)/" rtl/chiton_top.sv
grep -qF "end else if (!tap_reset_n) begin" rtl/top_merge.sv
grep -qF ".tap_reset_n     (jtag_trst_n)" rtl/chiton_top.sv
'''
fails = "bench:run/test=dropped"

[[fault]]
name = "dropped_result_drops_only"
build = '''
sed -i "s/end else if (result_drop || drops_counted != 3'd0) begin/end else if (result_drop) begin/" rtl/top_merge.sv
grep -qF "end else if (result_drop) begin" rtl/top_merge.sv
'''
fails = "bench:run/test=dropped"

[[fault]]
name = "dropped_profile_drops_only"
build = '''
sed -i "s/end else if (result_drop || drops_counted != 3'd0) begin/end else if (drops_counted != 3'd0) begin/" rtl/top_merge.sv
grep -qF "end else if (drops_counted != 3'd0) begin" rtl/top_merge.sv
'''
fails = "bench:run/test=dropped"
