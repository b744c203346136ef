import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            name, _, value = line.partition(" ")
            if not value:
                raise ValueError(f"{path}:{number}: cannot read: {line}")
            figures[name] = value
    return figures


def number(figures, path, name):
    if name not in figures:
        raise ValueError(f"{path}: no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise ValueError(f"{path}: {name} is not a number: {figures[name]}") from None


parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True, help="figures of mode func, slow corner, on its corner SPEF")
parser.add_argument("--fast", required=True, help="figures of mode func, fast corner, on its corner SPEF")
parser.add_argument("--slow-mean", type=float, required=True, help="release 1.2's mean insertion at slow, ns")
parser.add_argument("--fast-mean", type=float, required=True, help="release 1.2's mean insertion at fast, ns")
parser.add_argument("--tolerance", type=float, required=True, help="ns either side of release 1.2's mean")
parser.add_argument("--lead-min", type=float, required=True, help="ns")
parser.add_argument("--lead-max", type=float, required=True, help="ns")
args = parser.parse_args()

# FIGURES
failures = 0
try:
    slow = read_figures(args.slow)
    fast = read_figures(args.fast)
    for path, figures in ((args.slow, slow), (args.fast, fast)):
        if figures.get("parasitics") != "corner_rc":
            raise ValueError(f"{path}: parasitics '{figures.get('parasitics', '')}', not corner_rc")
    means = {
        "slow": (number(slow, args.slow, "register_insertion_mean_ns"), args.slow_mean),
        "fast": (number(fast, args.fast, "register_insertion_mean_ns"), args.fast_mean),
    }
    lead_min = number(slow, args.slow, "memory_lead_min_ns")
    lead_max = number(slow, args.slow, "memory_lead_max_ns")
except (OSError, ValueError) as error:
    print(f"FAIL insertion: {error}")
    sys.exit(1)

# REGISTER INSERTION DELAY
# The figures have three decimals, so the difference is rounded to them before it is compared.
for corner, (mean, release) in means.items():
    line = f"register insertion mean {mean:.3f} ns at {corner}, release 1.2 {release:.3f} ns"
    if round(abs(mean - release), 3) > args.tolerance:
        print(f"FAIL insertion: {line}, {mean - release:+.3f} ns, more than {args.tolerance} ns")
        failures += 1
    else:
        print(f"PASS insertion: {line}, {mean - release:+.3f} ns")

# MEMORY LEAD
line = f"memory lead {lead_min:.3f} to {lead_max:.3f} ns at slow"
if lead_min < args.lead_min or lead_max > args.lead_max:
    print(f"FAIL insertion: {line}, outside {args.lead_min} to {args.lead_max} ns")
    failures += 1
else:
    print(f"PASS insertion: {line}, within {args.lead_min} to {args.lead_max} ns")

sys.exit(1 if failures else 0)
