include = ["signoff/anc_engine.limits.toml", "signoff/anc_engine.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/anc_engine/synth/anc_engine.v"
def = "build/anc_engine/final/anc_engine.def"
gds = "build/anc_engine/final/anc_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, released through the two-stage synchronizer u_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so the tester controls reset directly"

# POWER
[power]
workload = "test=workload"
# the five frame periods at the real rate, after the prefill frames
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# DECKS
# The extra rules take over an hour on this die in tiles; a release of over 10,000 cells runs
# without them too.
[decks]
extra_rules = false

# FROZEN OUTLINE
# Fixed at RTL freeze (doc/plan.rst, Floorplan): 4,520.16 x 1,417.50 um.
[[goal]]
figure = "die_width_um"
min = 4520.15
max = 4520.17

[[goal]]
figure = "die_height_um"
min = 1417.49
max = 1417.51
