include = "signoff/chiton_rx.limits.toml"
design = "designs/chiton_rx.json"

# the extra rules run on one core for most of an hour; a release leaves them out too
[decks]
extra_rules = false

[files]
synth = "build/flow/chiton_rx/synth.v"
def = "build/flow/chiton_rx/final.def"
gds = "build/flow/chiton_rx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiton_rx/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chiton_rx/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/chiton_rx/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/chiton_rx/scan_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# partition budgets, derived in doc/integration.rst so that the flat top closes
[[timing.port]]
name = ["adc_sample*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["tg_*", "cfg_*", "prof_rd_valid", "prof_rd_bin*", "mbist_start"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prof_rd_ready", "prof_data*", "prof_done*", "pip_*", "mbist_busy", "mbist_done", "mbist_fail"]
output_ns = [0.0, 4.4]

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
