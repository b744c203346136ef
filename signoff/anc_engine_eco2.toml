include = ["signoff/anc_engine_eco2.limits.toml", "signoff/anc_engine.power.toml"]
design = "build/eco2/design.json"
patience = 4

# ECO 2 is signed off on its patched sources (make eco2-src, ECO 1's patches and then its own) and
# its metal-only layout on release 1.1
[files]
synth = "build/eco2/synth/anc_engine.v"
def = "build/eco2/final/anc_engine.def"
gds = "build/eco2/final/anc_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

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

# FROZEN BASE
# Release 1.1 (ECO 1) rebuilt from this checkout. Only the patch's nets change, on the layers that
# are not listed here.
[frozen]
start = "build/eco1/final/anc_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "ECO 2 is a metal-only change through the spare cells on release 1.1"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch's own nets: the spare's output (eco2_reply_busy), reply_request (_002198_) with a
# branch to two of its inputs, the reply-state bit (u_egr.reply_state[1]) that moves from the
# O21AI to the third with its stub removed and a branch added, and the tie net that loses the
# spare's inputs (spare_182_low_1)
[[goal]]
figure = "nets_rerouted"
max = 4

# FROZEN OUTLINE
[[goal]]
figure = "die_width_um"
min = 4520.15
max = 4520.17

[[goal]]
figure = "die_height_um"
min = 1417.49
max = 1417.51
