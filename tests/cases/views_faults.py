"""Fault case of check-views: a copy of the hand-off views with one fault of each kind that the
check must find. Usage: views_faults.py VIEWS_DIR FAULT_DIR

- LEF: pin s_axis_tvalid moved 2 um east, SIZE one site (0.48 um) narrower than the die, and
  the diffusion area of pin m_axis_tvalid left out.
- Liberty: in the functional model of the fast corner, the rise delay from clk_core to
  m_axis_tvalid three times its own, above the slow corner's.
- SPEF: the *D_NET of net s_axis_tvalid left out of the slow corner's file.
- The fast corner's SPEF missing.
- The manifest without its row of the shift mode's fast model.
The other views are links to the originals."""
import re
import sys
from pathlib import Path

TOP = "anc_engine"
source, target = (Path(name).resolve() for name in sys.argv[1:3])
target.mkdir(parents=True)
changed = {f"{TOP}.lef", f"{TOP}_func_fast.lib", f"{TOP}_slow.spef", f"{TOP}_fast.spef"}
for view in source.iterdir():
    if view.name not in changed and view.suffix in (".gds", ".v", ".lib", ".spef", ".sdc"):
        (target / view.name).symlink_to(view)


def replace_once(text, pattern, change, what):
    new, count = re.subn(pattern, change, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"views_faults: {what} not found")
    return new


# LEF: a moved pin and a wrong size
lef = (source / f"{TOP}.lef").read_text()
lef = replace_once(lef, r"(PIN s_axis_tvalid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                   lambda m: f"{m.group(1)}{float(m.group(2)) + 2:.2f} {m.group(3)} {float(m.group(4)) + 2:.2f} {m.group(5)}",
                   "LEF pin s_axis_tvalid")
lef = replace_once(lef, r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) - 0.48:.2f} BY", "LEF SIZE")
lef = replace_once(lef, r"(PIN m_axis_tvalid\n.*?)    ANTENNADIFFAREA [^\n]*\n", lambda m: m.group(1),
                   "diffusion area of LEF pin m_axis_tvalid")
(target / f"{TOP}.lef").write_text(lef)

# Liberty: one fast arc slower than the slow one
lib = (source / f"{TOP}_func_fast.lib").read_text()


def tripled(match):
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda n: f"{3 * float(n.group(0)):.5f}", match.group(2))
    return match.group(1) + values


lib = replace_once(lib, r'(pin\("m_axis_tvalid"\).*?timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values)(\(.*?\);)',
                   tripled, "fast arc of m_axis_tvalid")
(target / f"{TOP}_func_fast.lib").write_text(lib)

# SPEF: one net's parasitics left out
index = None
skipping = False
with open(source / f"{TOP}_slow.spef") as spef, open(target / f"{TOP}_slow.spef", "w") as out:
    for line in spef:
        words = line.split()
        if index is None and words[1:] == ["s_axis_tvalid"]:
            index = words[0]
        if line.startswith("*D_NET") and words[1] == index:
            skipping = True
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
if index is None:
    sys.exit("views_faults: net s_axis_tvalid not in the SPEF's name map")
# Manifest: one row left out
manifest = (source / "manifest.txt").read_text().splitlines(keepends=True)
kept = [line for line in manifest if not line.startswith(f"{TOP}_shift_fast.lib ")]
if len(kept) != len(manifest) - 1:
    sys.exit("views_faults: manifest row of the shift fast model not found")
(target / "manifest.txt").write_text("".join(kept))

print(f"views_faults: {target} with a moved pin, a narrow SIZE, a missing diffusion area, a slow fast arc, "
      "a missing net, no fast SPEF and a manifest without a row")
