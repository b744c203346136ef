"""Counts the flip-flops of a synthesized netlist by unit and by clock: the free clock or a gate.

A flip-flop whose clock pin is on the clock port is free; one on a gate's output is gated. The
unit is the first level of the instance name, with the lanes counted together.
"""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(path):
    """Yields (cell, name, pins) for each library cell of a flat netlist."""
    cell = name = None
    text = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                cell, name, text = match.group(1), match.group(2).lstrip("\\"), [line]
            elif cell:
                text.append(line)
            if cell and line.strip().endswith(");"):
                yield cell, name, {pin: net.strip() for pin, net in PIN.findall("".join(text))}
                cell = None


def unit(name):
    top = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", top) if "." in name else "top"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args(argv)

    free, gated, gates = Counter(), Counter(), Counter()
    flops = 0
    for cell, name, pins in instances(arguments.netlist):
        if "GCLK" in pins:
            gates[unit(name)] += 1
        elif cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
            flops += 1
            clock = pins.get("CLK")
            if clock is None:
                print(f"FAIL flip-flop {name} has no clock pin")
                return 1
            (free if clock == arguments.clock else gated)[unit(name)] += 1
    if flops == 0:
        print(f"FAIL no flip-flop found in {arguments.netlist}")
        return 1

    print(f"{'unit':<16} {'free':>6} {'gated':>6} {'gates':>6}")
    for name in sorted(set(free) | set(gated) | set(gates)):
        print(f"{name:<16} {free[name]:>6} {gated[name]:>6} {gates[name]:>6}")
    print(f"{'total':<16} {sum(free.values()):>6} {sum(gated.values()):>6} {sum(gates.values()):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
