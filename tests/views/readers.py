"""Readers of the hand-off views and of the final DEF, for check_views.py. Each reads only what
the check compares and raises ReadError on a line it does not understand, so that the check
fails rather than passes over it. Lengths are in database units of the DEF (nm)."""
import re


class ReadError(Exception):
    pass


def plain(name):
    """A name without the escapes of DEF, SPEF and Verilog, so that the files can be compared."""
    return name.replace("\\", "")


# DEF

ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def place(rect, origin, orient):
    a, b, c, d = ORIENT[orient]
    x1, y1, x2, y2 = rect
    xs = [origin[0] + a * x + b * y for x, y in ((x1, y1), (x2, y2))]
    ys = [origin[1] + c * x + d * y for x, y in ((x1, y1), (x2, y2))]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pin(words):
    """One statement of the PINS section: direction, use and the placed shapes of its ports."""
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    port = []
    i = 2
    while i < len(words):
        if words[i] != "+":
            raise ReadError(f"DEF pin {words[1]}: unexpected {words[i]!r}")
        key = words[i + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[i + 2]
            i += 3
        elif key == "SPECIAL":
            i += 2
        elif key == "PORT":
            port = []
            i += 2
        elif key == "LAYER" and words[i + 3] == "(" and words[i + 7] == "(":
            port.append((words[i + 2], tuple(int(words[k]) for k in (i + 4, i + 5, i + 8, i + 9))))
            i += 11
        elif key in ("PLACED", "FIXED", "COVER") and words[i + 2] == "(":
            origin = (int(words[i + 3]), int(words[i + 4]))
            pin["shapes"] += [(layer, place(rect, origin, words[i + 6])) for layer, rect in port]
            i += 7
        else:
            raise ReadError(f"DEF pin {words[1]}: cannot read '+ {key}'")
    return pin


WIRE = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)")
SPECIAL_WIRE = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?"
                          r"((?:\(\s*\S+\s+\S+\s*\)\s*)+)(\S*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def special_rects(match):
    """Rectangles of one special wire: segments without end extension, as DEF has them."""
    half = int(match.group(2)) // 2
    points = []
    for x, y in POINT.findall(match.group(3)):
        last = points[-1] if points else None
        points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
    rects = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            rects.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        elif y1 == y2:
            rects.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            raise ReadError(f"DEF special wire not orthogonal: {match.group(0)}")
    return rects


def read_def(path, strap_layer):
    """Die, units, pins, the special nets' stripes on strap_layer, the nets and whether each has
    wires, and the layers that carry wires."""
    layout = {"die": None, "units": None, "pins": {}, "straps": {}, "nets": {}, "wire_layers": set(),
              "components": {}, "connections": {}}
    section = None
    statement = []
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("PINS", "SPECIALNETS", "NETS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise ReadError(f"DEF DIEAREA is not a rectangle: {line.strip()}")
                    layout["die"] = tuple(numbers)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                continue
            if section == "PINS":
                statement += words
                if words[-1] == ";":
                    pin = read_def_pin(statement[:-1])
                    layout["pins"][pin["name"]] = pin
                    statement = []
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    layout["components"][plain(words[1])] = words[2]
                continue
            if words[0] == "-":
                net = plain(words[1])
                connecting = section == "NETS"
                if section == "NETS":
                    layout["nets"].setdefault(net, False)
            if section == "NETS" and connecting:
                # Connections stand ahead of the first '+' of a net.
                head = line.split("+")[0]
                for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    layout["connections"].setdefault(net, []).append((plain(inst), term))
                connecting = "+" not in line and ";" not in line
            wire = WIRE.search(line)
            if not wire:
                continue
            layout["wire_layers"].add(wire.group(1))
            if section == "NETS":
                layout["nets"][net] = True
            elif wire.group(1) == strap_layer:
                special = SPECIAL_WIRE.search(line)
                if not special:
                    raise ReadError(f"DEF special wire on {strap_layer} not read: {line.strip()}")
                if special.group(4) in ("", ";"):
                    layout["straps"].setdefault(net, []).extend(special_rects(special))
                elif len(POINT.findall(special.group(3))) != 1:
                    raise ReadError(f"DEF special wire on {strap_layer} not read: {line.strip()}")
    for key in ("die", "units"):
        if layout[key] is None:
            raise ReadError(f"DEF has no {key}")
    if not layout["pins"] or not layout["nets"]:
        raise ReadError("DEF has no PINS or no NETS section")
    return layout


# LEF

def read_lef(path, units):
    """The macros of an abstract LEF: class, size, pins with direction, use and shapes, and OBS."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    words = text.split()
    macros = {}
    macro = pin = None
    shapes = None
    layer = None
    i = 0

    def length(word):
        return round(float(word) * units)

    def until_semicolon(start):
        end = words.index(";", start)
        return words[start:end], end + 1

    while i < len(words):
        word = words[i]
        if macro is None:
            if word == "MACRO":
                macro = {"name": words[i + 1], "class": None, "size": None, "pins": {}, "obs": []}
                macros[macro["name"]] = macro
                i += 2
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                i = until_semicolon(i)[1]
            elif word == "UNITS":
                i += 1
            elif word == "END" and words[i + 1] in ("UNITS", "LIBRARY"):
                i += 2
            else:
                raise ReadError(f"LEF: cannot read {word!r} outside a macro")
        elif word == "END" and shapes is not None and (pin is None or words[i + 1] != pin["name"]):
            shapes = layer = None  # end of a PORT or of OBS
            i += 1
        elif word == "LAYER" and shapes is not None:
            layer = words[i + 1]
            i = until_semicolon(i)[1]
        elif word == "RECT" and layer is not None:
            values, i = until_semicolon(i + 1)
            if len(values) != 4:
                raise ReadError(f"LEF {macro['name']}: RECT {' '.join(values)} is not four numbers")
            shapes.append((layer, tuple(length(v) for v in values)))
        elif shapes is not None:
            raise ReadError(f"LEF {macro['name']}: cannot read {word!r} in a port or OBS")
        elif word == "PIN":
            pin = {"name": words[i + 1], "direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
            macro["pins"][pin["name"]] = pin
            i += 2
        elif word == "PORT" and pin is not None:
            shapes = pin["shapes"]
            i += 1
        elif word == "OBS" and pin is None:
            shapes = macro["obs"]
            i += 1
        elif word in ("DIRECTION", "USE") and pin is not None:
            pin[word.lower()] = words[i + 1]
            i = until_semicolon(i)[1]
        elif word == "CLASS" and pin is None:
            macro["class"] = " ".join(until_semicolon(i + 1)[0])
            i = until_semicolon(i)[1]
        elif word == "SIZE" and pin is None:
            values, i = until_semicolon(i + 1)
            if len(values) != 3 or values[1] != "BY":
                raise ReadError(f"LEF {macro['name']}: SIZE {' '.join(values)}")
            macro["size"] = (length(values[0]), length(values[2]))
        elif word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
            values, i = until_semicolon(i + 1)
            if len(values) not in (1, 3) or (len(values) == 3 and values[1] != "LAYER"):
                raise ReadError(f"LEF {macro['name']} pin {pin['name']}: {word} {' '.join(values)}")
            pin["antenna"].append((word, float(values[0]), values[2] if len(values) == 3 else None))
        elif word.startswith("ANTENNA") or word in ("SHAPE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            i = until_semicolon(i)[1]
        elif word == "END" and pin is not None and words[i + 1] == pin["name"]:
            pin = None
            i += 2
        elif word == "END" and pin is None and words[i + 1] == macro["name"]:
            macro = None
            i += 2
        else:
            raise ReadError(f"LEF {macro['name']}: cannot read {word!r}")
    return macros


# VERILOG NETLIST

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")


def read_netlist(path, top):
    """Ports (bit names with directions, in order) and nets of the module top."""
    ports = {}
    nets = set()
    modules = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                modules.append(stripped.split()[1].split("(")[0])
                continue
            if modules != [top] or not stripped.startswith(("input", "output", "inout", "wire")):
                continue
            match = DECLARATION.match(line)
            if not match:
                raise ReadError(f"netlist: cannot read declaration {stripped!r}")
            kind, msb, lsb, name = match.groups()
            name = plain(name)
            bits = [name]
            if msb is not None:
                step = 1 if int(lsb) >= int(msb) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
            for bit in bits:
                nets.add(bit)
                if kind != "wire":
                    ports[bit] = kind
    if modules != [top]:
        raise ReadError(f"netlist: modules {modules}, expected only {top}")
    return ports, nets


# SPEF

def read_spef(path):
    """Design name and the nets that have a *D_NET, by name."""
    design = None
    names = {}
    nets = set()
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise ReadError(f"SPEF: cannot read {line.strip()!r}")
                nets.add(plain(names.get(words[1], words[1])))
            elif in_map and re.match(r"\*\d", line):
                words = line.split()
                if len(words) != 2:
                    raise ReadError(f"SPEF name map: cannot read {line.strip()!r}")
                names[words[0]] = words[1]
            elif in_map and line.strip():
                in_map = False  # the next section
    if design is None:
        raise ReadError("SPEF has no *DESIGN")
    return design, nets


def read_cell_antennas(paths):
    """Gate and diffusion areas of the cells' pins in the cell and macro LEFs: macro to pin to
    (gate, diffusion), each the largest of the layers that a pin lists, in um2."""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    areas.setdefault(macro, {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    areas[macro].setdefault(pin, (0.0, 0.0))
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                    try:
                        value = float(words[1])
                    except (IndexError, ValueError):
                        raise ReadError(f"{path}: cannot read {line.strip()!r}") from None
                    gate, diffusion = areas[macro][pin]
                    if words[0] == "ANTENNAGATEAREA":
                        gate = max(gate, value)
                    else:
                        diffusion = max(diffusion, value)
                    areas[macro][pin] = (gate, diffusion)
    if not areas:
        raise ReadError("no macro in the cell LEFs")
    return areas
