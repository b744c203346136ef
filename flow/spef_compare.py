import statistics
import sys

SAMPLE_NETS = ["clk_core", "sram_clock", "sram_clock_delayed_0"]
LARGE_PF = 0.01


def read_spef(path):
    """Total capacitance (pF, header unit applied) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = section = None
            elif net is None and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif section == "*RES" and len(words) == 4:
                nets[net][1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        sys.exit(f"{path}: no units or no nets")
    return nets


def spread(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return f"median {statistics.median(values):.3f}, 5% {pick(0.05):.3f}, 95% {pick(0.95):.3f}"


ours, theirs = read_spef(sys.argv[1]), read_spef(sys.argv[2])
common = sorted(set(ours) & set(theirs))
print(f"nets: {len(ours)} in {sys.argv[1]}, {len(theirs)} in {sys.argv[2]}, {len(common)} in both")
for index, label in ((0, "capacitance, pF"), (1, "resistance, ohm")):
    total_ours = sum(ours[net][index] for net in common)
    total_theirs = sum(theirs[net][index] for net in common)
    print(f"total {label}: {total_ours:.3f} against {total_theirs:.3f}, ratio {total_ours / total_theirs:.4f}")
    ratios = [ours[net][index] / theirs[net][index] for net in common if theirs[net][index] > 0]
    print(f"  net by net over {len(ratios)} nets: {spread(ratios)}")
    large = [ours[net][index] / theirs[net][index] for net in common if theirs[net][0] > LARGE_PF and theirs[net][index] > 0]
    print(f"  over the {len(large)} nets above {LARGE_PF * 1000:.0f} fF: {spread(large)}")
for net in SAMPLE_NETS:
    if net in ours and net in theirs:
        print(f"{net}: {ours[net][0]:.5f} against {theirs[net][0]:.5f} pF, "
              f"{ours[net][1]:.1f} against {theirs[net][1]:.1f} ohm")
