include = ["signoff/anc_engine_lp.limits.toml", "signoff/anc_engine.power.toml"]
design = "build/anc_engine_lp/design.json"
patience = 4

# The low-power layout (release 3.0): release 1.2's function with clock gates added (make lp-src,
# ECO 1's and ECO 2's patches, then lowpower/*.patch) laid out anew at 9.0422 ns in release
# 1.2's outline and pins
[files]
synth = "build/anc_engine_lp/synth/anc_engine.v"
def = "build/anc_engine_lp/final/anc_engine.def"
gds = "build/anc_engine_lp/final/anc_engine.gds"

# MODES
# Release 1.2's constraints, unchanged
[[mode]]
name = "func"
sdc = ["build/anc_engine_lp/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/anc_engine_lp/src/constraints/shift.sdc"]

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
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# DECKS
[decks]
extra_rules = false

# RELEASE 1.2'S SLOT
# Release 1.2 (ECO 2) rebuilt from this checkout and held to its recorded digest (make lp-base):
# the low-power layout keeps its ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco2/final/anc_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power layout drops into release 1.2's slot; its cells and wires are laid out anew"

# FROZEN OUTLINE
[[goal]]
figure = "die_width_um"
min = 4520.15
max = 4520.17

[[goal]]
figure = "die_height_um"
min = 1417.49
max = 1417.51

# POWER AT THE WORKLOAD
# Release 1.2's 23.26 mW less the breakdown's estimate for the gates on the free data registers
# (3.00 mW) and the spare flip-flops clocked in shift alone (1.09 mW): runs/lp_breakdown.rst
[[goal]]
figure = "power_mw"
max = 19.2
