include = "signoff/fornacite_ce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/fornacite_ce.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fornacite_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fornacite_ce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fornacite_ce_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# COVERAGE
[[coverage.exclude]]
module = "fce_outlier_detector"
text = ["count > 3'd3"]
reason = "at 24 taps a sample position has three taps, so one pass raises a reduction by three at most"

[[coverage.exclude]]
module = "fce_sequencer"
text = ["default: state_next = IDLE"]
reason = "no input leads to an unused state code"
