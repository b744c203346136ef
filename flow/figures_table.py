import sys
from pathlib import Path

reports = Path(sys.argv[1])
columns = [
    ("slow", "nominal", "slow nominal"),
    ("slow", "corner_rc", "slow max RC"),
    ("fast", "nominal", "fast nominal"),
    ("fast", "corner_rc", "fast min RC"),
]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


# Numeric figures only; the worst paths and notes stay in the files themselves.
for mode in ("func", "shift"):
    tables = [read_figures(reports / f"{mode}_{corner}_{parasitics}.txt") for corner, parasitics, _ in columns]
    names = []
    for name, value in tables[0].items():
        try:
            float(value)
        except ValueError:
            continue
        names.append(name)
    width = max(len(name) for name in names)
    print(f"mode {mode}")
    print(f"{'figure':<{width}}" + "".join(f"{label:>14}" for _, _, label in columns))
    for name in names:
        print(f"{name:<{width}}" + "".join(f"{table.get(name, 'missing'):>14}" for table in tables))
    print()
