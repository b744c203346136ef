"""Holds the hand-off views of a block to its final layout and to each other. Prints one PASS or
FAIL line per item and exits 1 if any item fails; a file that is missing or that a reader cannot
follow fails the items that need it.

Usage: check_views.py VIEWS_DIR FINAL_DEF SDC_LOG_DIR SLOW_CELL_LIB FAST_CELL_LIB CELL_LEF...

VIEWS_DIR holds TOP.gds, TOP.lef, TOP.v, TOP_{func,shift}_{slow,fast}.lib,
TOP_{slow,fast}.spef and TOP_{func,shift}.sdc; SDC_LOG_DIR holds sdc_{func,shift}.log of
tests/views/read_sdc.tcl. The cell libraries give each corner's nominal voltage and temperature,
the cell LEFs (cells and macros) the antenna areas of the cells' pins."""
import bisect
import fnmatch
import re
import sys
from pathlib import Path

import liberty
from readers import ReadError, plain, read_cell_antennas, read_def, read_lef, read_netlist, read_spef

TOP = "anc_engine"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
STRAP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_USES = ("POWER", "GROUND")
# Tables whose values are delays or clock limits, which must shrink at the fast corner
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CLOCK_CHECKS = ("minimum_period", "min_pulse_width")

if len(sys.argv) < 7:
    sys.exit("FAIL usage: " + __doc__.split("Usage: ")[1].split("\n")[0])
views_dir, def_path, sdc_logs, *cell_libs = sys.argv[1:6]
cell_lefs = sys.argv[6:]
views = Path(views_dir)
cell_lib = dict(zip(CORNERS, cell_libs))
failures = 0
cache = {}


def load(key, reader, *args):
    """Each file is read once; a reader's error is kept and raised again for every item."""
    if key not in cache:
        try:
            cache[key] = (True, reader(*args))
        except (OSError, ReadError, liberty.LibertyError, ValueError, IndexError, RuntimeError) as error:
            cache[key] = (False, ReadError(f"{key}: {error}"))
    ok, value = cache[key]
    if not ok:
        raise value
    return value


def layout():
    return load("final DEF", read_def, def_path, STRAP_LAYER)


def lef():
    return load("LEF", read_lef, views / f"{TOP}.lef", layout()["units"])


def netlist():
    return load("netlist", read_netlist, views / f"{TOP}.v", TOP)


def report(name, check):
    global failures
    try:
        ok, detail = check()
    except ReadError as error:
        ok, detail = False, f"cannot read {error}"
    except Exception as error:  # a crash of the check is a failure, never a pass
        ok, detail = False, f"check stopped: {type(error).__name__}: {error}"
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += not ok


def first(names, count=3):
    names = sorted(names)
    if not names:
        return "none"
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def um(rect):
    return "(" + " ".join(f"{v / layout()['units']:g}" for v in rect) + ")"


# SDC OF THE FUNCTIONAL MODE

def sdc_text(mode):
    with open(views / f"{TOP}_{mode}.sdc") as handle:
        return handle.read().replace("\\\n", " ")


def sdc_ports(pattern_text, ports):
    names = set()
    for pattern in pattern_text.replace("{", " ").replace("}", " ").split():
        names |= {port for port in ports if fnmatch.fnmatchcase(port, pattern)}
    return names


def mode_roles(mode):
    """The clock port, the ports held by case analysis, the ports whose paths are false, and those
    whose hold alone is false (asynchronous inputs), in the mode's SDC view."""
    text = load(f"{mode} SDC", sdc_text, mode)
    ports = netlist()[0]
    clocks = set()
    for match in re.finditer(r"create_clock [^\n]*\[get_ports ([^\]]+)\]", text):
        clocks |= sdc_ports(match.group(1), ports)
    held = set()
    for match in re.finditer(r"set_case_analysis \S+ \[get_ports ([^\]]+)\]", text):
        held |= sdc_ports(match.group(1), ports)
    false, no_hold = set(), set()
    for match in re.finditer(r"set_false_path ([^\n]*)-from \[get_ports ([^\]]+)\]", text):
        options = match.group(1).split()
        if "-setup" in options:
            continue
        (no_hold if "-hold" in options else false).update(sdc_ports(match.group(2), ports))
    if len(clocks) != 1:
        raise ReadError(f"{mode} SDC: clock ports {sorted(clocks)}, expected one")
    return clocks.pop(), held, false, no_hold


# LEF ITEMS

def lef_macro():
    macros = lef()
    if list(macros) != [TOP]:
        return False, f"macros {sorted(macros)}, expected only {TOP}"
    return macros[TOP]["class"] == "BLOCK", f"MACRO {TOP}, CLASS {macros[TOP]['class']}"


def lef_size():
    macro = lef().get(TOP)
    x1, y1, x2, y2 = layout()["die"]
    die = (x2 - x1, y2 - y1)
    size = macro["size"] if macro else None
    text = f"SIZE {um(size) if size else 'missing'}, DEF die {um(die)} um"
    return size == die and (x1, y1) == (0, 0), text


def lef_pins():
    pins = lef()[TOP]["pins"]
    ports = netlist()[0]
    def_pins = layout()["pins"]
    bad = []
    for port, direction in ports.items():
        pin = pins.get(port)
        def_use = def_pins[port]["use"] if port in def_pins else None
        if pin is None or pin["direction"] != direction.upper() or pin["use"] != def_use:
            bad.append(port)
    supply = {name for name, pin in def_pins.items() if pin["use"] in SUPPLY_USES}
    extra = set(pins) - set(ports) - supply
    if bad or extra:
        return False, f"ports not a PIN of the same direction and use: {first(bad)}; extra pins: {first(extra)}"
    return True, f"{len(ports)} ports, each a PIN of the netlist's direction and the DEF's use"


def lef_signal_shapes():
    pins = lef()[TOP]["pins"]
    bad = []
    signals = [pin for pin in layout()["pins"].values() if pin["use"] not in SUPPLY_USES]
    for pin in signals:
        lef_shapes = sorted(pins[pin["name"]]["shapes"]) if pin["name"] in pins else []
        if lef_shapes != sorted(pin["shapes"]):
            shown = "; ".join(f"{layer} {um(rect)}" for layer, rect in lef_shapes) or "none"
            wanted = "; ".join(f"{layer} {um(rect)}" for layer, rect in sorted(pin["shapes"]))
            bad.append(f"{pin['name']} (LEF {shown}, DEF {wanted})")
    if bad:
        return False, f"{len(bad)} of {len(signals)} signal pins differ from the DEF: {first(bad, 2)}"
    return True, f"{len(signals)} signal pins, each with the DEF's layer and rectangles"


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def lef_supply_pins():
    pins = lef()[TOP]["pins"]
    supply = [pin for pin in layout()["pins"].values() if pin["use"] in SUPPLY_USES]
    if not supply:
        return False, "the DEF has no power or ground pin"
    problems, counts = [], []
    for def_pin in supply:
        name = def_pin["name"]
        pin = pins.get(name)
        straps = sorted(layout()["straps"].get(name, []))
        if pin is None or pin["use"] != def_pin["use"]:
            problems.append(f"{name}: no PIN of USE {def_pin['use']}")
            continue
        rects = [rect for layer, rect in pin["shapes"] if layer == STRAP_LAYER]
        # The straps are the pin's largest rectangles; the others are pieces inside them.
        largest = sorted({rect for rect in rects if not any(r != rect and inside(rect, r) for r in rects)})
        if len(rects) != len(pin["shapes"]):
            problems.append(f"{name}: shapes off {STRAP_LAYER}")
        if not straps or largest != straps:
            problems.append(f"{name}: {len(largest)} straps in the LEF, {len(straps)} {STRAP_LAYER} stripes "
                            f"in the DEF, first differing {first([um(r) for r in set(largest) ^ set(straps)], 2)}")
        if sorted(pin["shapes"]) != sorted(def_pin["shapes"]):
            problems.append(f"{name}: pin shapes differ from the DEF pin")
        counts.append(f"{name} {len(largest)} straps")
    if problems:
        return False, "; ".join(problems)
    return True, f"{', '.join(counts)} on {STRAP_LAYER}, equal to the DEF's stripes and pin shapes"


def lef_obs():
    obs_layers = {layer for layer, _ in lef()[TOP]["obs"]}
    wanted = layout()["wire_layers"]
    missing = wanted - obs_layers
    if missing:
        return False, f"no OBS on {first(missing, 6)}, which carry wires in the DEF"
    return True, f"OBS on {', '.join(sorted(obs_layers))}; wires of the DEF on {', '.join(sorted(wanted))}"


def lef_outline():
    macro = lef()[TOP]
    box = (0, 0) + tuple(macro["size"])
    shapes = [(name, layer, rect) for name, pin in macro["pins"].items() for layer, rect in pin["shapes"]]
    shapes += [("OBS", layer, rect) for layer, rect in macro["obs"]]
    outside = [f"{name} {layer} {um(rect)}" for name, layer, rect in shapes if not inside(rect, box)]
    if outside:
        return False, f"{len(outside)} of {len(shapes)} PIN and OBS rectangles reach outside SIZE {um(box)}: {first(outside, 3)}"
    return True, f"{len(shapes)} PIN and OBS rectangles inside SIZE {um(box)}"


def lef_chip_layer():
    macro = lef()[TOP]
    pins = sorted(name for name, pin in macro["pins"].items()
                  if any(layer == CHIP_LAYER for layer, _ in pin["shapes"]))
    obs = [rect for layer, rect in macro["obs"] if layer == CHIP_LAYER]
    if pins or obs:
        return False, f"pins on {CHIP_LAYER}: {first(pins)}; OBS rectangles on it: {len(obs)}"
    return True, f"no pin and no OBS on {CHIP_LAYER}"


def lef_antenna():
    """Each signal pin carries the gate area of the cell inputs on its net and the diffusion area
    of the outputs and diodes on it, as the DEF connects them and the cell LEFs give them."""
    pins = lef()[TOP]["pins"]
    cells = load("cell LEFs", read_cell_antennas, cell_lefs)
    components = layout()["components"]
    signals = [pin for pin in layout()["pins"].values() if pin["use"] not in SUPPLY_USES]
    bad = []
    for pin in signals:
        want = [0.0, 0.0]
        for inst, term in layout()["connections"].get(plain(pin["net"] or pin["name"]), []):
            if inst == "PIN":
                continue
            if inst not in components or term not in cells.get(components[inst], {}):
                raise ReadError(f"final DEF: {inst} {term} on net {pin['name']} is no cell pin of the LEFs")
            gate, diffusion = cells[components[inst]][term]
            want[0] += gate
            want[1] += diffusion
        # The abstract gives, by layer, the area that the pin reaches up to that layer: the largest
        # is the whole net's.
        given = [0.0, 0.0]
        for kind, value, _ in pins.get(pin["name"], {}).get("antenna", []):
            side = int(kind == "ANTENNADIFFAREA")
            given[side] = max(given[side], value)
        if pin["direction"] == "INPUT" and want[0] <= 0 or pin["direction"] == "OUTPUT" and want[1] <= 0:
            bad.append(f"{pin['name']} (the layout gives it no {'gate' if pin['direction'] == 'INPUT' else 'diffusion'} area)")
        elif any(abs(g - w) > 5e-4 for g, w in zip(given, want)):
            bad.append(f"{pin['name']} (LEF gate {given[0]:.4f} diffusion {given[1]:.4f} um2, "
                       f"layout gate {want[0]:.4f} diffusion {want[1]:.4f} um2)")
    if bad:
        return False, f"{len(bad)} of {len(signals)} signal pins without the layout's antenna areas: {first(bad, 2)}"
    inputs = sum(pin["direction"] == "INPUT" for pin in signals)
    return True, (f"{len(signals)} signal pins with the layout's areas: gate area on each of {inputs} inputs, "
                  f"diffusion area on each of {len(signals) - inputs} outputs")


# LIBERTY ITEMS

VIEWS = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]


def library(view):
    return load(f"{view} Liberty", liberty.parse, views / f"{TOP}_{view}.lib")


def lib_cell(view):
    cells = library(view).subgroups("cell")
    if [cell.args for cell in cells] != [[TOP]]:
        raise ReadError(f"{view} Liberty: cells {[cell.args for cell in cells]}, expected one {TOP}")
    return cells[0]


def lib_pins(view):
    """Bit pins of the cell: name to (direction, pin group); bus members take the bus's direction."""
    pins = {}
    for group in lib_cell(view).groups:
        if group.kind == "pin":
            pins[group.args[0]] = (group.attr("direction"), group)
        elif group.kind == "bus":
            for member in group.subgroups("pin"):
                name = member.args[0] if "[" in member.args[0] else f"{group.args[0]}[{member.args[0]}]"
                pins[name] = (member.attr("direction") or group.attr("direction"), member)
    return pins


def arcs_of(pin_group, clock):
    return [timing for timing in pin_group.subgroups("timing") if timing.attr("related_pin") == clock]


def lib_cell_item(view):
    lib_cell(view)
    return True, f"one cell {TOP} in library {library(view).args[0]}"


def lib_pins_item(view):
    pins = lib_pins(view)
    ports = netlist()[0]
    bad = [port for port, direction in ports.items() if port not in pins or pins[port][0] != direction]
    extra = set(pins) - set(ports)
    if bad or extra:
        return False, f"ports missing or of another direction: {first(bad)}; pins not ports: {first(extra)}"
    return True, f"{len(pins)} pins, the netlist's ports with their directions"


def lib_clock_item(view):
    clock = mode_roles(view.split("_")[0])[0]
    pin = lib_pins(view).get(clock)
    ok = pin is not None and pin[1].attr("clock") == "true"
    return ok, f"{clock} {'is' if ok else 'is not'} a clock pin"


def lib_input_arcs(view):
    """Setup and hold against the clock on every input the mode times; setup alone where the
    mode's hold from it is false, as for an asynchronous reset."""
    clock, held, false, no_hold = mode_roles(view.split("_")[0])
    pins = lib_pins(view)
    inputs = [port for port, direction in netlist()[0].items() if direction == "input"]
    checked = [port for port in inputs if port != clock and port not in held | false]
    bad = []
    for port in checked:
        kinds = {timing.attr("timing_type") for timing in arcs_of(pins[port][1], clock)} if port in pins else set()
        wanted = {"setup_rising"} if port in no_hold else {"setup_rising", "hold_rising"}
        if not wanted <= kinds:
            bad.append(port)
    excused = (f"excused: {clock} (clock), {first(held)} (case analysis), {first(false)} (false path); "
               f"setup alone: {first(no_hold)} (false hold)")
    if bad or not checked:
        return False, f"inputs without their arcs against {clock}: {first(bad) if bad else 'no input checked'}; {excused}"
    return True, f"{len(checked)} inputs with their setup and hold arcs against {clock}; {excused}"


def lib_output_arcs(view):
    clock = mode_roles(view.split("_")[0])[0]
    pins = lib_pins(view)
    outputs = [port for port, direction in netlist()[0].items() if direction == "output"]
    bad = [port for port in outputs if port not in pins
           or "rising_edge" not in {t.attr("timing_type") for t in arcs_of(pins[port][1], clock)}]
    if bad or not outputs:
        return False, f"outputs without a rising-edge arc from {clock}: {first(bad) if bad else 'no output'}"
    return True, f"{len(outputs)} outputs, each with a rising-edge arc from {clock}"


def nominal(path):
    """nom_voltage and nom_temperature of a cell library, from its header."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.eE+]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            if re.match(r"\s*cell\s*\(", line) or len(values) == 2:
                break
    if len(values) != 2:
        raise ReadError(f"{path}: no nom_voltage or nom_temperature before the first cell")
    return values["nom_voltage"], values["nom_temperature"]


def lib_conditions(view):
    corner = view.split("_")[1]
    model = library(view)
    want_voltage, want_temperature = load(f"{corner} cell library", nominal, cell_lib[corner])
    pairs = [("nominal", model.attr("nom_voltage"), model.attr("nom_temperature"))]
    pairs += [(f"operating_conditions {group.args[0]}", group.attr("voltage"), group.attr("temperature"))
              for group in model.subgroups("operating_conditions")]
    bad = [label for label, voltage, temperature in pairs
           if voltage is None or temperature is None
           or float(voltage) != want_voltage or float(temperature) != want_temperature]
    text = ", ".join(f"{label} {voltage} V {temperature} C" for label, voltage, temperature in pairs)
    return not bad, f"{text}; the corner's cell library: {want_voltage:g} V {want_temperature:g} C"


# FAST AGAINST SLOW

def tables(view):
    """Every table of every timing group, keyed by pin, group and table; with its index lists."""
    templates = {group.args[0]: group for group in library(view).subgroups("lu_table_template")}
    result = {}
    for pin, (_, group) in lib_pins(view).items():
        seen = {}
        for timing in group.subgroups("timing"):
            arc = (pin, timing.attr("related_pin"), timing.attr("timing_type"), timing.attr("sdf_cond"))
            seen[arc] = seen.get(arc, 0) + 1
            for table in timing.groups:
                template = templates.get(table.args[0]) if table.args else None
                index = []
                for name in ("index_1", "index_2"):
                    given = table.attr(name) or (template.attr(name) if template else None)
                    if given:
                        index.append(liberty.numbers(given))
                values = liberty.numbers(table.attr("values") or [])
                if len(values) != max(1, len(index[0]) if index else 1) * (len(index[1]) if len(index) > 1 else 1):
                    raise ReadError(f"{view} Liberty: table {table.kind} of {arc} has {len(values)} values")
                result[arc + (seen[arc], table.kind)] = (index, values)
    return result


def linear(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    i = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def lookup(index, values, point):
    """A table's value at a point of its index space, linear between and beyond its points."""
    if not index:
        return values[0]
    if len(index) == 1:
        return linear(index[0], values, point[0])
    width = len(index[1])
    rows = [linear(index[1], values[r * width:(r + 1) * width], point[1]) for r in range(len(index[0]))]
    return linear(index[0], rows, point[0])


def points(index):
    if not index:
        return [()]
    if len(index) == 1:
        return [(x,) for x in index[0]]
    return [(x, y) for x in index[0] for y in index[1]]


def fast_below_slow(mode):
    slow = load(f"{mode}_slow tables", tables, f"{mode}_slow")
    fast = load(f"{mode}_fast tables", tables, f"{mode}_fast")
    if set(slow) != set(fast):
        return False, f"arcs in one corner only: {first(str(key[:3]) for key in set(slow) ^ set(fast))}"
    ordered = same = unordered = 0
    bad = []
    for key in sorted(slow, key=str):
        (slow_index, slow_values), (fast_index, fast_values) = slow[key], fast[key]
        timing_type, kind = key[2], key[-1]
        if kind in DELAY_TABLES or timing_type in CLOCK_CHECKS:
            # At every index point of the slow table, the fast table read at that point is smaller.
            ordered += 1
            for point, value in zip(points(slow_index), slow_values):
                fast_value = lookup(fast_index, fast_values, point)
                if not fast_value < value:
                    bad.append(f"{key[0]} {timing_type} {kind}: fast {fast_value:.5g} ns, slow {value:.5g} ns")
                    break
        else:
            # Setup and hold are differences of clock and data delays: their order between the
            # corners is not fixed, but a fast table equal to the slow one is the slow corner's.
            same += 1
            unordered += any(not lookup(fast_index, fast_values, point) < value
                             for point, value in zip(points(slow_index), slow_values))
            if fast_values == slow_values and fast_index == slow_index:
                bad.append(f"{key[0]} {timing_type} {kind}: fast table equal to the slow one")
    if bad:
        return False, f"{len(bad)} of {len(slow)} tables not faster at the fast corner: {first(bad, 2)}"
    return True, (f"{ordered} delay and clock tables smaller at the fast corner at every index point; "
                  f"{same} setup and hold tables differ from the slow ones ({unordered} of them are not "
                  f"smaller at every point, which a difference of delays allows)")


# NETLIST, SPEF, SDC AND GDS ITEMS

def netlist_ports():
    ports = set(netlist()[0])
    supply = {name for name, pin in layout()["pins"].items() if pin["use"] in SUPPLY_USES}
    lef_pins = set(lef()[TOP]["pins"]) - supply
    lib = {view: set(lib_pins(view)) for view in VIEWS}
    differ = [name for name, pins in [("LEF", lef_pins)] + [(f"{v} Liberty", p) for v, p in lib.items()]
              if pins != ports]
    if differ or not ports:
        return False, f"module {TOP}: ports differ from those of {', '.join(differ)}"
    return True, f"module {TOP} with {len(ports)} ports, the same in the LEF and the {len(VIEWS)} Liberty views"


def netlist_nets():
    nets = netlist()[1]
    def_nets = set(layout()["nets"])
    missing, extra = def_nets - nets, nets - def_nets
    if missing or extra:
        return False, f"DEF nets not in the netlist: {first(missing)}; netlist nets not in the DEF: {first(extra)}"
    return True, f"{len(nets)} nets, the same as the DEF's"


def spef_design(corner):
    design, _ = load(f"{corner} SPEF", read_spef, views / f"{TOP}_{corner}.spef")
    return design == TOP, f"*DESIGN \"{design}\""


def spef_nets(corner):
    _, spef = load(f"{corner} SPEF", read_spef, views / f"{TOP}_{corner}.spef")
    nets = netlist()[1]
    wired = {net for net, has_wires in layout()["nets"].items() if has_wires and net in nets}
    missing = wired - spef
    unknown = spef - nets
    if missing or unknown or not wired:
        return False, f"nets with wires and no *D_NET: {first(missing)}; *D_NET of no netlist net: {first(unknown)}"
    return True, f"{len(spef)} *D_NET, one for each of the {len(wired)} netlist nets with wires"


def sdc_item(mode):
    path = Path(sdc_logs) / f"sdc_{mode}.log"
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = [i for i, line in enumerate(lines) if line.startswith("sdc view: reading")]
    end = [i for i, line in enumerate(lines) if line == "sdc view: read"]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        messages = [line for line in lines if "rror" in line or "WARNING" in line or "sdc view" in line]
        return False, f"not read to the end ({path}): {first(messages, 2)}"
    messages = [line for line in lines[start[0] + 1:end[0]] if re.search(r"error|warning", line, re.I)]
    if messages:
        return False, f"{len(messages)} errors or warnings while reading: {first(messages, 2)}"
    return True, f"{TOP}_{mode}.sdc read with the netlist and both corners' libraries, no error or warning"


def gds_item():
    import klayout.db as db
    gds = db.Layout()
    gds.read(str(views / f"{TOP}.gds"))
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [TOP]:
        return False, f"top cells {tops}, expected only {TOP}"
    box = gds.top_cell().bbox()
    scale = layout()["units"] * gds.dbu
    bbox = tuple(round(v * scale) for v in (box.left, box.bottom, box.right, box.top))
    return bbox == layout()["die"], f"top cell {TOP}, bounding box {um(bbox)}, DEF die {um(layout()['die'])} um"


def manifest_item():
    """The manifest lists each file of the views folder once, with a mode, a corner, a commit and
    what made it, and no file that is not there."""
    with open(views / "manifest.txt") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:4] != ["file", "mode", "corner", "commit"]:
        raise ReadError("manifest: no header 'file mode corner commit made by'")
    rows = {}
    for line in lines[1:]:
        words = line.split(None, 4)
        if len(words) != 5 or words[0] in rows:
            raise ReadError(f"manifest: cannot read {line!r}")
        rows[words[0]] = words[1:]
    present = {path.name for path in views.iterdir()} - {"manifest.txt"}
    unlisted, absent = present - set(rows), set(rows) - present
    if unlisted or absent:
        return False, f"files not listed: {first(unlisted)}; listed and not there: {first(absent)}"
    commits = {row[2] for row in rows.values()}
    return True, f"{len(rows)} files listed with mode, corner and maker; commit {', '.join(sorted(commits))}"


def sdc_file_item(mode):
    try:
        return sdc_item(mode)
    except OSError as error:
        raise ReadError(f"SDC log: {error}")


def main():
    report("lef macro", lef_macro)
    report("lef size", lef_size)
    report("lef pins", lef_pins)
    report("lef signal shapes", lef_signal_shapes)
    report("lef supply pins", lef_supply_pins)
    report("lef obs", lef_obs)
    report("lef outline", lef_outline)
    report(f"lef {CHIP_LAYER}", lef_chip_layer)
    report("lef antenna", lef_antenna)
    for view in VIEWS:
        label = view.replace("_", " ")
        report(f"lib {label} cell", lambda: lib_cell_item(view))
        report(f"lib {label} pins", lambda: lib_pins_item(view))
        report(f"lib {label} clock", lambda: lib_clock_item(view))
        report(f"lib {label} input arcs", lambda: lib_input_arcs(view))
        report(f"lib {label} output arcs", lambda: lib_output_arcs(view))
        report(f"lib {label} conditions", lambda: lib_conditions(view))
    for mode in MODES:
        report(f"lib {mode} fast below slow", lambda: fast_below_slow(mode))
    report("netlist ports", netlist_ports)
    report("netlist nets", netlist_nets)
    for corner in CORNERS:
        report(f"spef {corner} design", lambda: spef_design(corner))
        report(f"spef {corner} nets", lambda: spef_nets(corner))
    for mode in MODES:
        report(f"sdc {mode}", lambda: sdc_file_item(mode))
    report("gds", lambda: load("GDS", gds_item))
    report("manifest", manifest_item)
    print(f"check-views: {failures} of the items failed" if failures else "check-views: every item passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
