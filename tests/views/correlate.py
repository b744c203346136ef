"""Compares the port timing of a Liberty model in its wrapper with flat timing of the routed
block, for one mode at one corner (the reports of flow/views_correlation.tcl). Prints a FAIL line
for each figure beyond the tolerance, a NOTE for each port that is not compared and one summary
line, and exits 1 on a miss or on a report that cannot be read.

Usage: correlate.py CORRELATION_DIR MODE CORNER"""
import json
import sys
from pathlib import Path

# Tolerance of a figure: the larger of these, the share taken of the block's own part of the path
TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.02


class ReportError(Exception):
    pass


def figures(path):
    """Per port, from the worst path of each side: setup and hold slack without the clock paths'
    reconvergence credit, each output's clock-to-output delay, the delay inside the block, and
    whether a set_max_delay bounds the path. All in ns."""
    result = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                entry = json.loads(line)
                port, side, direction = entry["port"], entry["side"], entry["direction"]
                checks = entry["report"]["checks"]
                if not entry["paths"] and not checks:
                    continue
                start, end, *numbers = min(entry["paths"], key=lambda path: float(path[2]))
                slack, arrival, _ = (float(number) for number in numbers)
                worst = next(check for check in checks if (check["startpoint"], check["endpoint"]) == (start, end))
                crpr = worst["crpr"] * 1e9
                start_arrival = worst["source_path"][0]["arrival"] * 1e9
            except (ValueError, KeyError, IndexError, TypeError, StopIteration) as error:
                raise ReportError(f"{path} line {number}: {type(error).__name__} {error}") from None
            port_figures = result.setdefault(port, {})
            # The flat block's credit comes from the reference pin of its port budgets, which
            # lies inside it; the model cannot carry it.
            port_figures[f"{side} slack"] = (slack - abs(crpr), worst["type"])
            if direction == "output":
                port_figures[f"{side} clock to output"] = (arrival, worst["type"])
                port_figures[f"{side} inside"] = arrival
            else:
                port_figures[f"{side} inside"] = arrival - start_arrival
                # Latest arrival at the pin that the path allows, from the launching clock edge
                port_figures[f"{side} latest"] = start_arrival + slack
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit("FAIL usage: " + __doc__.split("Usage: ")[1].split("\n")[0])
    folder, mode, corner = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    name = f"{mode} {corner}"
    try:
        flat = figures(folder / f"{mode}_{corner}_flat.jsonl")
        model = figures(folder / f"{mode}_{corner}_model.jsonl")
    except (OSError, ReportError) as error:
        print(f"FAIL correlation {name}: cannot read {error}")
        return 1

    misses, notes = [], []
    differences = {}  # kind to [(port, difference in ps)]
    compared = 0
    for port in sorted(set(flat) | set(model)):
        flat_port, model_port = flat.get(port, {}), model.get(port, {})
        for kind in sorted(set(flat_port) | set(model_port)):
            if kind.endswith(("inside", "latest")):
                continue
            if kind not in flat_port or kind not in model_port:
                misses.append((port, f"{kind}: only in {'flat timing' if kind in flat_port else 'the model'}"))
                continue
            (flat_value, path_type), (model_value, _) = flat_port[kind], model_port[kind]
            side = kind.split()[0]
            if path_type == "path_delay":
                notes.append(f"{port} {kind}: bound by set_max_delay -ignore_clock_latency, which the model's "
                             f"arc counts from the clock pin, so not compared; flat {flat_value:.4f} ns, model "
                             f"{model_value:.4f} ns; {flat_port[side + ' inside']:.4f} ns inside the block, latest "
                             f"arrival at the pin {flat_port[side + ' latest']:.4f} ns")
                continue
            compared += 1
            difference = (model_value - flat_value) * 1000
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * flat_port[side + " inside"] * 1000)
            differences.setdefault(kind, []).append((port, difference))
            if abs(difference) > allowed:
                misses.append((port, f"{kind}: model {model_value:.4f} ns, flat {flat_value:.4f} ns, "
                                     f"difference {difference:+.1f} ps, allowed {allowed:.1f} ps"))
    missed = {port for port, _ in misses}

    def worst(ports):
        found = []
        for kind, values in sorted(differences.items()):
            kept = [(port, value) for port, value in values if port in ports]
            if kept:
                port, value = max(kept, key=lambda item: abs(item[1]))
                found.append(f"{kind} {port} {value:+.1f} ps")
        return "; ".join(found) or "none"

    for note in notes:
        print(f"NOTE correlation {name}: {note}")
    for port, miss in misses:
        print(f"FAIL correlation {name}: {port} {miss}")
    ports = set(flat) | set(model)
    if misses or not compared:
        print(f"FAIL correlation {name}: {len(misses)} of {compared} figures beyond the tolerance at "
              f"{len(missed)} ports ({', '.join(sorted(missed)) or 'none'}); worst {worst(ports)}; "
              f"worst of the other ports {worst(ports - missed)}")
        return 1
    print(f"PASS correlation {name}: {compared} figures of {len(ports)} ports within {TOLERANCE_PS:g} ps or "
          f"{100 * TOLERANCE_SHARE:g}% of the delay inside the block; worst {worst(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
