"""Sorts the router's markers from ECO 2's route session. A marker between a net and its own
branch, or on a held net alone, lies on shapes that the session split off one net, so it is not a
fault of the layout. Every other marker fails.
Usage: route_markers.py ROUTE_DRC BRANCHES PATCH_NETS"""
import re
import sys

report, branch_list, patch_list = sys.argv[1:]
branches = dict(line.split() for line in open(branch_list) if line.strip())
kept = {line.split()[1] for line in open(patch_list) if line.startswith("kept ")}

markers = []
current = None
for line in open(report):
    line = line.rstrip("\n")
    if line.startswith("violation type:"):
        current = {"type": line.split(":", 1)[1].strip(), "sources": None, "box": None}
        markers.append(current)
    elif line.strip().startswith("srcs:") and current is not None:
        current["sources"] = line.split(":", 1)[1].split()
    elif line.strip().startswith("bbox") and current is not None:
        current["box"] = line.split("=", 1)[1].strip()
    elif line.strip():
        sys.exit(f"route markers: line not understood: {line}")

faults = 0
split = 0
for marker in markers:
    if marker["sources"] is None or marker["box"] is None:
        sys.exit(f"route markers: marker without sources or box: {marker['type']}")
    nets = {re.sub(r"^net:", "", source) for source in marker["sources"]}
    owners = {branches.get(net, net) for net in nets}
    on_nets = all(source.startswith("net:") for source in marker["sources"])
    if on_nets and len(owners) == 1 and owners <= kept and owners <= nets:
        split += 1
        print(f"split  {marker['type']}: {' '.join(marker['sources'])} {marker['box']}")
    else:
        faults += 1
        print(f"FAULT  {marker['type']}: {' '.join(marker['sources'])} {marker['box']}")
print(f"route markers: {len(markers)}, {split} on shapes split off one net, {faults} faults")
sys.exit(1 if faults else 0)
