include = ["signoff/anc_engine_122m.limits.toml", "signoff/anc_engine.power.toml"]
design = "build/anc_engine_122m/design.json"
patience = 4

# The 122.88 MHz speed grade (release 2.0): release 1.2's function (make grade122-src, ECO 1's and
# ECO 2's patches, then the grade's own) laid out anew at 8.1380 ns in release 1.2's outline and pins
[files]
synth = "build/anc_engine_122m/synth/anc_engine.v"
def = "build/anc_engine_122m/final/anc_engine.def"
gds = "build/anc_engine_122m/final/anc_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/anc_engine_122m/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/anc_engine_122m/src/constraints/shift.sdc"]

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
workload = "test=workload,period_ns=8.1380"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# DECKS
[decks]
extra_rules = false

# RELEASE 1.2'S SLOT
# Release 1.2 (ECO 2) rebuilt from this checkout and held to its recorded digest (make
# grade122-base): the grade keeps its ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco2/final/anc_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into release 1.2's slot; its cells and wires are laid out anew"

# FROZEN OUTLINE
[[goal]]
figure = "die_width_um"
min = 4520.15
max = 4520.17

[[goal]]
figure = "die_height_um"
min = 1417.49
max = 1417.51
