include = "signoff/elbaite_dvm.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/elbaite_dvm.v"
def = "$layout/results/6_final.def"
gds = "$layout/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/elbaite_dvm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elbaite_dvm.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/elbaite_dvm.sdc"]

# CAPTURE MODE LIMITS
# Scan capture runs every register on core_clk at the shift rate, so it takes
# the shift mode's clock and port limits.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides whether a transfer is taken"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
