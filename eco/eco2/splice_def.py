"""Puts ECO 2's routed wiring into the pruned DEF: the new net's whole wiring, and each branch's
wiring added to the net that it joins. Every other line of the pruned DEF is kept as it is.
Usage: splice_def.py PRUNED_DEF ROUTED_DEF PATCH_NETS BRANCHES OUT_DEF"""
import sys

pruned_def, routed_def, patch_list, branch_list, out_def = sys.argv[1:]
new_names = [line.split()[1] for line in open(patch_list) if line.startswith("new ")]
branches = dict(line.split() for line in open(branch_list) if line.strip())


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


def pins(lines):
    return " ".join(lines).split("+")[0].split()[2:]


def routing(lines, name):
    text = "\n".join(lines)
    if "+ ROUTED" not in text:
        sys.exit(f"splice: {name} has no wiring in the routed DEF")
    body = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
    return ["      NEW " + path.strip() for path in body.split("\n      NEW ")]


pruned = open(pruned_def).read().split("\n")
routed = open(routed_def).read().split("\n")
joined = set(branches.values())
pruned_entries = net_entries(pruned, set(new_names) | joined)
routed_entries = net_entries(routed, set(new_names) | set(branches))
missing = sorted((set(new_names) | joined) - set(pruned_entries)) + sorted((set(new_names) | set(branches)) - set(routed_entries))
if missing:
    sys.exit(f"splice: nets not found: {', '.join(missing)}")

# The routed session must have used only vias that the pruned DEF defines.
if section(pruned, "VIAS") != section(routed, "VIAS"):
    sys.exit("splice: the VIAS sections of the two DEFs differ")

# Connections must agree: the new net's pins, and each branch's gained pins on its net.
for name in new_names:
    if pins(pruned[slice(*pruned_entries[name])]) != pins(routed[slice(*routed_entries[name])]):
        sys.exit(f"splice: net {name} has other pins in the routed DEF")
for branch, name in branches.items():
    gained = [pin for pin in " ".join(pins(routed[slice(*routed_entries[branch])])).split(")") if pin.strip()]
    net_pins = " ".join(pins(pruned[slice(*pruned_entries[name])]))
    for pin in gained:
        pin = pin.strip().lstrip("(").strip()
        if pin != f"PIN {branch}" and f"( {pin} )" not in net_pins:
            sys.exit(f"splice: {branch} pin {pin} is not a pin of {name}")

out = []
starts = {pruned_entries[name][0]: name for name in list(new_names) + list(joined)}
added = 0
skip_until = -1
for number, line in enumerate(pruned):
    if number < skip_until:
        continue
    if number not in starts:
        out.append(line)
        continue
    name = starts[number]
    start, end = pruned_entries[name]
    skip_until = end
    if name in new_names:
        out.extend(routed[slice(*routed_entries[name])])
        continue
    entry = pruned[start:end]
    entry[-1] = entry[-1].rstrip().rstrip(";").rstrip()
    for branch in sorted(branch for branch, joins in branches.items() if joins == name):
        paths = routing(routed[slice(*routed_entries[branch])], branch)
        entry.extend(paths)
        added += len(paths)
    entry[-1] += " ;"
    out.extend(entry)
open(out_def, "w").write("\n".join(out))
print(f"splice: {len(new_names)} new nets and {len(branches)} branches ({added} routing paths) into {out_def}")
