"""Puts the wiring of ECO 1's patch nets, routed in the scratch session, into the patched DEF.
Every other line of the patched DEF is kept as it is.
Usage: splice_def.py PATCHED_DEF ROUTED_DEF PATCH_NETS OUT_DEF"""
import sys

patched_def, routed_def, patch_list, out_def = sys.argv[1:]
patch_names = [name for name in open(patch_list).read().split() if name]


def net_entries(lines, names):
    """Line ranges of the named nets' entries in the NETS section."""
    entries = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if current is None and text.startswith("- "):
            name = text.split()[1]
            current = name if name in names else ""
            start = number
        if current is not None and text.endswith(";"):
            if current:
                entries[current] = (start, number + 1)
            current = None
    return entries


def section(lines, keyword):
    start = next(i for i, line in enumerate(lines) if line.startswith(keyword + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + keyword))
    return lines[start:end + 1]


patched = open(patched_def).read().split("\n")
routed = open(routed_def).read().split("\n")
names = set(patch_names)
patched_entries = net_entries(patched, names)
routed_entries = net_entries(routed, names)
missing = sorted(names - set(patched_entries)) + sorted(names - set(routed_entries))
if missing:
    sys.exit(f"splice: patch nets not found: {', '.join(missing)}")

# The routed session must have used only vias that the patched DEF defines.
if section(patched, "VIAS") != section(routed, "VIAS"):
    sys.exit("splice: the VIAS sections of the two DEFs differ")

# Connections must agree; only the wiring is taken from the routed DEF.
for name in patch_names:
    start, end = patched_entries[name]
    head = " ".join(patched[start:end]).split("+")[0].split()
    start, end = routed_entries[name]
    routed_head = " ".join(routed[start:end]).split("+")[0].split()
    if head != routed_head:
        sys.exit(f"splice: net {name} has other pins in the routed DEF")

out = []
replace = {patched_entries[name][0]: name for name in patch_names}
skip_until = -1
for number, line in enumerate(patched):
    if number < skip_until:
        continue
    if number in replace:
        name = replace[number]
        start, end = routed_entries[name]
        out.extend(routed[start:end])
        skip_until = patched_entries[name][1]
        continue
    out.append(line)
open(out_def, "w").write("\n".join(out))
wired = sum(1 for name in patch_names if "ROUTED" in " ".join(routed[slice(*routed_entries[name])]))
print(f"splice: {len(patch_names)} patch nets, {wired} with wiring, into {out_def}")
