"""Failing-path classes of the 122.88 MHz speed grade. Reads the per-endpoint data of a sign-off
timing run (timing/MODE/CORNER/sta.tsv), puts every setup and output-setup endpoint into one class
and prints a reStructuredText table: per class the endpoints, the count below 0 ns and below the
flow's repair margin, and the worst slack with its path, at the run's period and at release 1.2's.
With --release, the slack at 1.2 is that endpoint's in release 1.2's sta.tsv of the same mode and
corner, and the line under the table counts the endpoints that differ by other than the periods'
difference (budgets that scale with the period); without it, it is this run's slack + --delta.
A row that it cannot read, in either file, stops it with exit 1 and the line.
Usage: path_classes.py STA_TSV [--release STA_TSV] [--delta NS] [--margin NS]"""
import argparse
import re
import sys

# Row kinds that sign-off writes into sta.tsv; only slack, cell, port, worst and end are used.
KINDS = {"sdc", "call", "clock", "slack", "width", "register", "sink", "macro_pin", "cell_arc",
         "port", "cell", "diode", "worst", "reference", "nearest", "loaded", "end"}
CHECKS = {"max": {"setup": "0", "output setup": "1", "recovery": "0"},
          "min": {"hold": "0", "output hold": "1", "removal": "0"}}
GATE_CELL = "sg13g2_slgcp_1"
MACRO_KINDS = {"RM_IHPSG13_1P_1024x64_c2_bm_bist": "1024x64",
               "RM_IHPSG13_1P_512x64_c2_bm_bist": "512x64",
               "RM_IHPSG13_1P_256x32_c2_bm_bist": "256x32"}
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$")


class Unreadable(Exception):
    pass


def read(path):
    """Setup and output-setup rows, the instances of each cell, the ports and the worst max slack."""
    rows, cells, ports, clocks, worst_max, ended = [], {}, {}, {}, None, False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}: cannot read: {line}"
        fields = line.split("\t")
        if ended:
            raise Unreadable(f"{path}:{number}: row after the end row: {line}")
        if fields[0] not in KINDS:
            raise Unreadable(where)
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]] \
                    or fields[3] != CHECKS[fields[1]][fields[2]] or not NUMBER.match(fields[4]) \
                    or not fields[5] or not fields[6]:
                raise Unreadable(where)
            if fields[1] == "max":
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
        elif fields[0] == "cell":
            if len(fields) < 4 or not fields[1] or not NUMBER.match(fields[2]):
                raise Unreadable(where)
            for instance in fields[3:]:
                if not instance:
                    raise Unreadable(where)
                cells[instance] = fields[1]
        elif fields[0] == "port":
            if len(fields) < 3 or not fields[1] or fields[2] not in ("input", "output", "inout"):
                raise Unreadable(where)
            ports[fields[1]] = fields[2]
        elif fields[0] == "clock":
            if len(fields) < 3 or not fields[1] or not NUMBER.match(fields[2]):
                raise Unreadable(where)
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in CHECKS or not NUMBER.match(fields[2]):
                raise Unreadable(where)
            if fields[1] == "max":
                worst_max = float(fields[2])
        elif fields[0] == "end":
            if len(fields) != 1:
                raise Unreadable(where)
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end row (file cut short?)")
    timed = [row for row in rows if row[1] in ("setup", "output setup")]
    if not timed:
        raise Unreadable(f"{path}: no setup rows")
    if worst_max is None:
        raise Unreadable(f"{path}: no worst max row")
    if abs(min(row[0] for row in rows) - worst_max) > 5e-6:
        raise Unreadable(f"{path}: worst max row {worst_max} is not the least max slack "
                         f"{min(row[0] for row in rows)}")
    if not clocks:
        raise Unreadable(f"{path}: no clock row")
    return timed, cells, ports, clocks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name):
    """First level of the hierarchy: lanes as gen_lane[*], the tap banks as u_tap*, REFH0 and 1 as
    u_refh*, the spare groups as spare_*."""
    first = instance(name).split(".", 1)[0]
    first = re.sub(r"\[[0-9]+\]", "[*]", first)
    first = re.sub(r"^(u_tap|u_refh)[0-9]+$", r"\1*", first)
    return re.sub(r"^spare_[0-9]+_", "spare_*_", first)


def port_group(port, direction):
    if port.startswith("scan_in"):
        return "ports: scan_in"
    if port.startswith("scan_out"):
        return "ports: scan_out"
    if port == "s_axis_tready":
        return "ports: s_axis_tready output"
    if port == "m_axis_tready":
        return "ports: m_axis_tready input"
    if port.startswith("s_axis_"):
        return "ports: ingress inputs"
    if port.startswith("m_axis_"):
        return "ports: egress outputs"
    return f"ports: {port} ({direction})"


def gate_kind(gate):
    if gate.startswith("u_tapwrite."):
        return "tap-bank write"
    if ".gen_slot[" in gate:
        return "accumulator slot"
    if gate.startswith("u_orf.gen_entry["):
        return "RF entry"
    if gate.startswith("u_orf."):
        return "RF port"
    if gate.endswith(".u_capture_gate.u_cell"):
        return "memory capture"
    if re.match(r"gen_lane\[[0-9]+\]\.u_lane\.u_(coef|a|b|w)_gate\.", gate):
        return "lane operands"
    if gate.startswith("gen_lane["):
        return "lane pipeline"
    return "rsw, hist, egr"


def classify(end, start, cells, ports):
    if end in ports or start in ports:
        port = end if end in ports else start
        return port_group(port, ports[port])
    end_instance, end_pin = instance(end), end.rsplit("/", 1)[-1]
    start_instance, start_pin = instance(start), start.rsplit("/", 1)[-1]
    if end_pin == "SCD":
        return "scan stitch (Q to next SCD)"
    if end_pin == "GATE" and cells.get(end_instance) == GATE_CELL:
        return f"clock-gate enable: {gate_kind(end_instance)}"
    if cells.get(start_instance) in MACRO_KINDS and (start_pin.startswith("A_DOUT[") or start_pin == "A_CLK"):
        kind = MACRO_KINDS[cells[start_instance]]
        wrapper = start_instance.rsplit(".u_macro", 1)[0]
        if re.match(re.escape(wrapper) + r"\.dout\[[0-9]+\]", end_instance):
            return f"memory read, {kind}"
        return f"memory read, {kind}, not to its capture register"
    if cells.get(end_instance) in MACRO_KINDS:
        return f"memory input, {MACRO_KINDS[cells[end_instance]]}"
    if end.startswith("u_orf."):
        return "register-file read" if end.startswith("u_orf.gen_read[") else "register-file write"
    if start.startswith("u_orf."):
        return "register-file read"
    if re.match(r"gen_lane\[[0-9]+\]\.u_lane\.product\[", end):
        return "multiplier"
    if re.match(r"gen_lane\[[0-9]+\]\.u_lane\.(gen_slot\[[0-9]+\]\.slot_q|slot_read|slot_out)\[", end):
        return "accumulate"
    if end.startswith("u_rsw.") or start.startswith("u_rsw."):
        return "reduction and rounding"
    return f"{unit(start)} to {unit(end)}"


ORDER = ["memory read", "memory input", "clock-gate enable", "register-file read",
         "register-file write", "multiplier", "accumulate", "reduction and rounding", "ports",
         "scan stitch"]


def order(item):
    name, stats = item
    rank = next((rank for rank, prefix in enumerate(ORDER) if name.startswith(prefix)), len(ORDER))
    return (rank, stats["worst"][0], name)


def table(headers, rows):
    """A simple reStructuredText table; a cell may hold several lines."""
    widths = [len(header) for header in headers]
    for row in rows:
        for column, cell in enumerate(row):
            widths[column] = max([widths[column]] + [len(part) for part in cell.split("\n")])
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        parts = [cell.split("\n") for cell in row]
        for line in range(max(len(part) for part in parts)):
            cells = [part[line] if line < len(part) else "" for part in parts]
            out.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("sta_tsv")
    parser.add_argument("--release", help="release 1.2's sta.tsv of the same mode and corner")
    parser.add_argument("--delta", type=float, default=0.9042,
                        help="release 1.2's period less this run's, ns, without --release (9.0422 - 8.1380)")
    parser.add_argument("--margin", type=float, default=0.3, help="the flow's setup repair margin, ns")
    args = parser.parse_args()
    try:
        rows, cells, ports, clocks = read(args.sta_tsv)
        earlier = None
        if args.release:
            release_rows, _, _, release_clocks = read(args.release)
            if set(release_clocks) != set(clocks):
                raise Unreadable(f"{args.release}: clocks {sorted(release_clocks)}, not {sorted(clocks)}")
            deltas = {round(release_clocks[name] - clocks[name], 6) for name in clocks}
            if len(deltas) != 1:
                raise Unreadable(f"{args.release}: the clocks' periods differ by {sorted(deltas)}")
            args.delta = deltas.pop()
            earlier = {(check, end): slack for slack, check, end, start in release_rows}
            missing = [end for slack, check, end, start in rows if (check, end) not in earlier]
            if missing:
                raise Unreadable(f"{args.release}: {len(missing)} endpoints of {args.sta_tsv} missing, "
                                 f"first {missing[0]}")
    except Unreadable as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1

    def at_release(slack, check, end):
        return slack + args.delta if earlier is None else earlier[(check, end)]

    classes, scaled = {}, {}
    for slack, check, end, start in rows:
        name = classify(end, start, cells, ports)
        stats = classes.setdefault(name, {"count": 0, "below0": 0, "below_margin": 0, "worst": None})
        stats["count"] += 1
        stats["below0"] += slack < 0
        stats["below_margin"] += slack < args.margin
        if stats["worst"] is None or slack < stats["worst"][0]:
            stats["worst"] = (slack, start, end, at_release(slack, check, end))
        if abs(at_release(slack, check, end) - slack - args.delta) > 1e-4:
            scaled[name] = scaled.get(name, 0) + 1

    lines = []
    for name, stats in sorted(classes.items(), key=order):
        slack, start, end, before = stats["worst"]
        lines.append([name, f"{stats['count']:,}", str(stats["below0"]), str(stats["below_margin"]),
                      f"{slack:+.3f}", f"{before:+.3f}", f"``{start}``\nto ``{end}``"])
    worst = min(rows)
    lines.append(["all", f"{len(rows):,}", str(sum(row[0] < 0 for row in rows)),
                  str(sum(row[0] < args.margin for row in rows)), f"{worst[0]:+.3f}",
                  f"{at_release(worst[0], worst[1], worst[2]):+.3f}", "(the worst class's path)"])
    print(table(["Class", "Endpoints", "< 0", f"< {args.margin:g}", "Slack (ns)",
                 "At 1.2 (ns)", "Worst path"], lines))
    print()
    if earlier is None:
        print(f"At 1.2: this run's slack + {args.delta:g} ns, for every endpoint.")
    else:
        parts = ", ".join(f"{name} {count}" for name, count in sorted(scaled.items()))
        print(f"At 1.2: the endpoint's slack in {args.release}; {sum(scaled.values())} of {len(rows):,} "
              f"endpoints differ from this run by other than {args.delta:g} ns"
              + (f" ({parts})." if parts else "."))
    return 0


if __name__ == "__main__":
    sys.exit(main())
