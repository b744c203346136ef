"""Fault case of the views' correlation: a copy of the four Liberty models in which the setup
arc of s_axis_tvalid in the functional model of the slow corner is 0.1 ns larger at every index
point, beside links to the flat timing of the run. Usage: views_arc_fault.py VIEWS_DIR
CORRELATION_DIR FAULT_DIR"""
import re
import sys
from pathlib import Path

TOP = "anc_engine"
views, correlation, target = (Path(name).resolve() for name in sys.argv[1:4])
target.mkdir(parents=True)
for model in views.glob(f"{TOP}_*_*.lib"):
    if model.name != f"{TOP}_func_slow.lib":
        (target / model.name).symlink_to(model)
for flat in correlation.glob("*_flat.*"):
    (target / flat.name).symlink_to(flat)
for reference in correlation.glob("*_reference.txt"):
    (target / reference.name).symlink_to(reference)

lib = (views / f"{TOP}_func_slow.lib").read_text()
pin = lib.find('pin("s_axis_tvalid") {')
arc = re.compile(r'      timing\(\) \{\s*related_pin : "clk_core";\s*timing_type : setup_rising;.*?\n      \}\n', re.S).search(lib, pin)
if pin < 0 or not arc or lib.find("    pin(", pin + 1, arc.start()) >= 0:
    sys.exit("views_arc_fault: setup arc of s_axis_tvalid not found")


def later(match):
    return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda n: f"{float(n.group(0)) + 0.1:.5f}", match.group(0))


changed, count = re.subn(r'values\(".*?"\);', later, arc.group(0), flags=re.S)
if count != 2:
    sys.exit(f"views_arc_fault: {count} tables in the setup arc of s_axis_tvalid, expected rise and fall")
(target / f"{TOP}_func_slow.lib").write_text(lib[:arc.start()] + changed + lib[arc.end():])
print(f"views_arc_fault: {target} with the setup arc of s_axis_tvalid 0.1 ns later in the func slow model")
