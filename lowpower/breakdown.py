#!/usr/bin/env python3
"""Power breakdown of a routed layout from sign-off's power runs and a clock network walk."""
import argparse
import collections
import csv
import json
import re
import sys

FRAME_CYCLES = 27648
PERIOD_NS = 9.0422


def fail(message):
    sys.exit(f"breakdown: {message}")


def read_tsv(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_activity(path):
    """Enable duty (GATE) and gated clock toggle rate (GCLK) of every clock gate in sign-off's
    activity file, by the gate cell's instance name."""
    duty = {}
    rate = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(GATE|GCLK)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                if match.group(2) == "GATE":
                    duty[name] = float(match.group(4))
                else:
                    rate[name] = float(match.group(3))
    if not duty or set(duty) != set(rate):
        fail(f"no clock-gate enable, or enables and gated clocks differ, in {path}")
    return duty, rate


def unit_name(instance, units):
    # Spare cells join the chains, so their cones would name a neighbour's unit
    if instance.startswith("spare_"):
        return "spares"
    unit = units.get(instance)
    if unit is None:
        head = instance.split(".")[0]
        unit = re.sub(r"\[\d+\]", "[*]", head) if "." in instance else "top"
    if unit.startswith("spare_"):
        return "spares"
    return unit


def group_of(instance, cell, walk):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    entry = walk.get(instance)
    if entry is not None and entry["kind"] in ("tree", "gate"):
        return "clock"
    if re.match(r"sg13g2_(s?df|dl)", cell):
        return "sequential"
    return "combinational"


def load_window(name, folder, walk, units):
    report = json.load(open(f"{folder}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{folder}/report.json has no figure {key}")
    rows = read_tsv(f"{folder}/power/instances.tsv")
    if len(rows) < 100000:
        fail(f"{folder}/power/instances.tsv holds only {len(rows)} instances")
    power = {}
    for row in rows:
        power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    return {"name": name, "figures": figures, "power": power}


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walk", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--activity", required=True, help="activity.tcl of the whole window")
    parser.add_argument("--window", action="append", required=True, help="NAME=FOLDER of a power run")
    args = parser.parse_args()

    walk = {row["instance"]: row for row in read_tsv(args.walk)}
    units = {row["instance"]: row["unit"] for row in read_tsv(args.units)}
    windows = [load_window(*item.split("=", 1), walk, units) for item in args.window]
    duty, rate = read_activity(args.activity)
    out = []

    # GROUPS, SIGN-OFF'S FIGURES AGAINST THE INSTANCE SUMS
    groups = ("clock", "sequential", "combinational", "macro")
    rows = []
    for window in windows:
        sums = collections.Counter()
        for instance, (cell, milliwatts) in window["power"].items():
            sums[group_of(instance, cell, walk)] += milliwatts
        figures = window["figures"]
        rows.append([window["name"], f"{figures['workload_ns']:.0f}", f"{figures['power_mw']:.3f}"]
                    + [f"{figures[g + '_power_mw']:.3f} ({sums[g]:.3f})" for g in groups])
        total = sum(sums.values())
        if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            fail(f"{window['name']}: instances add up to {total:.3f} mW against {figures['power_mw']:.3f}")
    out.append(table("Groups (mW): sign-off's figure, the instance sum in parentheses",
                     ["window", "ns", "total"] + list(groups), rows))

    # UNITS BY GROUP
    by_unit = {}
    for window in windows:
        sums = collections.defaultdict(collections.Counter)
        for instance, (cell, milliwatts) in window["power"].items():
            entry = walk.get(instance)
            if entry is not None and entry["kind"] in ("tree", "gate"):
                unit = "clock tree" if entry["kind"] == "tree" else unit_name(instance, units)
            else:
                unit = unit_name(instance, units)
            sums[unit][group_of(instance, cell, walk)] += milliwatts
        by_unit[window["name"]] = sums
    first = windows[0]["name"]
    order = sorted(by_unit[first], key=lambda unit: -sum(by_unit[first][unit].values()))
    rows = []
    for unit in order:
        if sum(by_unit[first][unit].values()) < 0.005:
            continue
        row = [unit] + [f"{by_unit[first][unit][g]:.3f}" for g in groups]
        row += [f"{sum(by_unit[w['name']][unit].values()):.3f}" for w in windows]
        rows.append(row)
    out.append(table(f"Units (mW): groups over {first}, total in each window",
                     ["unit"] + list(groups) + [w["name"] for w in windows], rows))

    # CLOCK NETWORK
    rows = []
    for window in windows:
        power = window["power"]
        parts = collections.Counter()
        counts = collections.Counter()
        for instance, entry in walk.items():
            milliwatts = power.get(instance, ("", 0.0))[1]
            region = "free" if entry["region"] == "free" else "gated"
            key = {"tree": f"tree {region}", "gate": "gates", "flop": f"flops {region}",
                   "macro": "macros"}[entry["kind"]]
            if entry["instance"].startswith("spare_") and entry["kind"] == "flop":
                key = "flops spare"
            parts[key] += milliwatts
            counts[key] += 1
        keys = ("tree free", "gates", "tree gated", "flops free", "flops spare", "flops gated", "macros")
        rows.append([window["name"]] + [f"{parts[k]:.3f}" for k in keys])
    out.append(table("Clock network and registers (mW): tree above the gates, gates, tree below, "
                     "flip-flops on the free clock, spare flip-flops, gated flip-flops",
                     ["window"] + [f"{k} ({counts[k]})" for k in keys], rows))

    # FREE FLIP-FLOPS BY UNIT
    whole = windows[0]["power"]
    free = collections.defaultdict(lambda: [0, 0.0])
    for instance, entry in walk.items():
        if entry["kind"] == "flop" and entry["region"] == "free":
            unit = unit_name(instance, units)
            free[unit][0] += 1
            free[unit][1] += whole.get(instance, ("", 0.0))[1]
    rows = [[unit, count, f"{milliwatts:.3f}", f"{milliwatts / count * 1e3:.2f}",
             f"{milliwatts / count * 1e-3 / (1e9 / PERIOD_NS) * 1e15:.1f}"]
            for unit, (count, milliwatts) in sorted(free.items(), key=lambda item: -item[1][1])]
    total_count = sum(count for count, _ in free.values())
    total_power = sum(milliwatts for _, milliwatts in free.values())
    rows.append(["all", total_count, f"{total_power:.3f}", f"{total_power / total_count * 1e3:.2f}", ""])
    out.append(table(f"Flip-flops on the free clock ({first})",
                     ["unit", "flip-flops", "mW", "uW each", "fJ a cycle"], rows))

    # SPARE BRANCH OF THE TREE
    children = collections.defaultdict(list)
    for instance, entry in walk.items():
        children[entry["parent"]].append(instance)
    sinks = {}

    def sinks_below(instance):
        if instance not in sinks:
            entry = walk[instance]
            if entry["kind"] in ("flop", "macro") or entry["kind"] == "gate":
                sinks[instance] = [instance]
            else:
                found = []
                for child in children[instance]:
                    found += sinks_below(child)
                sinks[instance] = found
        return sinks[instance]

    spare_only = 0.0
    spare_share = 0.0
    spare_count = 0
    for instance, entry in walk.items():
        if entry["kind"] != "tree" or entry["region"] != "free":
            continue
        below = sinks_below(instance)
        spares = sum(1 for sink in below if sink.startswith("spare_"))
        milliwatts = whole.get(instance, ("", 0.0))[1]
        if below and spares == len(below):
            spare_only += milliwatts
            spare_count += 1
        elif below:
            spare_share += milliwatts * spares / len(below)
    out.append(f"Tree buffers above the gates that clock only spare flip-flops: {spare_count}, "
               f"{spare_only:.3f} mW; the spares' share of shared buffers by sink count: "
               f"{spare_share:.3f} mW ({first}).\n")

    # LEAF GATES: FLIP-FLOPS BELOW, ENABLE DUTY, CLOCK EDGES A FRAME
    gates = collections.defaultdict(lambda: [0, 0])
    for instance, entry in walk.items():
        if entry["kind"] == "flop" and entry["region"] != "free":
            gates[entry["region"]][0] += 1
    kinds = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 1.0, 0.0])
    edges = 0.0
    for gate, (flops, _) in gates.items():
        name = gate
        if name not in duty:
            fail(f"no enable activity for gate {gate}")
        kind = re.sub(r"\[\d+\]", "[*]", name[:-len(".u_cell")] if name.endswith(".u_cell") else name)
        kind = re.sub(r"^gen_lane\[\*\]\.u_lane\.gen_slot\[\*\]", "gen_lane[*].u_lane.gen_slot[*]", kind)
        record = kinds[kind]
        record[0] += 1
        record[1] += flops
        record[2] += duty[name]
        record[3] += whole.get(gate, ("", 0.0))[1]
        record[4] = min(record[4], duty[name])
        record[5] = max(record[5], duty[name])
        edges += rate[name] / 2 * flops * FRAME_CYCLES * PERIOD_NS * 1e-9
    rows = [[kind, count, flops, f"{total / count:.4f}", f"{low:.4f}-{high:.4f}", f"{milliwatts:.3f}"]
            for kind, (count, flops, total, milliwatts, low, high) in sorted(kinds.items())]
    out.append(table(f"Leaf clock gates: enable duty over {first}",
                     ["gates", "count", "flip-flops", "mean duty", "range", "gate mW"], rows))
    out.append(f"Rising clock edges a frame at gated flip-flops (gated clock rate x flip-flops): "
               f"{edges / 1e6:.2f} million; at the free ones: {total_count * FRAME_CYCLES / 1e6:.2f} million.\n")

    # CLOCK SLEW AT THE SINKS
    slews = collections.defaultdict(list)
    for entry in walk.values():
        if entry["slew_ns"] == "-":
            continue
        region = "free" if entry["region"] == "free" else "gated"
        slews[f"{entry['kind']} {region}"].append(float(entry["slew_ns"]))
    rows = []
    for key, values in sorted(slews.items()):
        values.sort()
        rows.append([key, len(values), f"{values[0]:.3f}", f"{values[len(values) // 2]:.3f}", f"{values[-1]:.3f}"])
    if rows:
        out.append(table("Clock slew at the clock pins, typical corner (ns)",
                         ["pins", "count", "least", "median", "most"], rows))

    # TREE LEVELS ABOVE THE GATES
    levels = collections.defaultdict(lambda: [0, 0.0])
    for instance, entry in walk.items():
        if entry["kind"] == "tree" and entry["region"] == "free":
            levels[int(entry["level"])][0] += 1
            levels[int(entry["level"])][1] += whole.get(instance, ("", 0.0))[1]
    rows = [[level, count, f"{milliwatts:.3f}"] for level, (count, milliwatts) in sorted(levels.items())]
    out.append(table(f"Tree above the gates by level ({first})", ["level", "buffers", "mW"], rows))

    # BUFFERS BY ORIGIN
    origins = collections.defaultdict(lambda: [0, 0.0])
    for instance, (cell, milliwatts) in whole.items():
        if instance in walk:
            continue
        match = re.match(r"(hold|rebuffer|fanout|load_slew|remap|scan_en|split|wire)", instance)
        if match and re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            origins[match.group(1)][0] += 1
            origins[match.group(1)][1] += milliwatts
    rows = [[origin, count, f"{milliwatts:.3f}"] for origin, (count, milliwatts) in sorted(origins.items())]
    out.append(table(f"Buffers off the clock network by origin ({first})", ["origin", "cells", "mW"], rows))

    print("\n".join(out))


if __name__ == "__main__":
    main()
