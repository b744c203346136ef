"""Removes the stubs of lost pins from the nets that keep their wiring, and places the point where
each gained pin's branch meets that wiring.

usage: prune_def.py PATCH.def PATCH_NETS PINS PRUNED.def ANCHORS
"""
import re
import sys

LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}
BRANCH_LAYERS = ("Metal2", "Metal3")
ANCHOR_HALF_LENGTH = 500

# The segment that a branch joins is held alone in the route session, so it must pass the
# minimum area of Metal2 and Metal3 (0.144 um2 at 0.2 um) on its own.
ANCHOR_MIN_LENGTH = 1000
WIRE_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200}

# A patch lies beside the wire or via pad that it widens, so it meets a centre line or a via
# centre within this distance.
PATCH_REACH = 200


def fail(message):
    sys.exit(f"eco2 prune: {message}")


def via_layers(name, layer):
    match = re.match(r"(Top)?Via(\d)", name)
    if not match:
        fail(f"via {name} of unknown layers")
    number = int(match.group(2))
    if match.group(1):
        pair = ("Metal5", "TopMetal1") if number == 1 else ("TopMetal1", "TopMetal2")
    else:
        pair = (f"Metal{number}", f"Metal{number + 1}")
    if layer not in pair:
        fail(f"via {name} on {layer}")
    return pair


# ROUTING ELEMENTS
# Each element is a segment, a via or a patch, so that one can be removed or trimmed alone.
class Element:
    def __init__(self, kind, layers, points, via=None, rect=None, ext=None):
        self.kind = kind
        self.layers = layers
        self.points = points
        self.via = via
        self.rect = rect
        self.ext = ext or [None, None]
        self.alive = True
        self.original = None

    def box(self):
        if self.kind == "rect":
            return self.rect
        xs = [p[0] for p in self.points]
        ys = [p[1] for p in self.points]
        return (min(xs), min(ys), max(xs), max(ys))

    def text(self):
        if self.original:
            return self.original
        layer = self.layers[0]
        if self.kind == "seg":
            (x1, y1), (x2, y2) = self.points
            first = f"( {x1} {y1}{'' if self.ext[0] is None else ' ' + str(self.ext[0])} )"
            second = f"( {x2} {y2}{'' if self.ext[1] is None else ' ' + str(self.ext[1])} )"
            return f"{layer} {first} {second}"
        x, y = self.points[0]
        if self.kind == "via":
            return f"{layer} ( {x} {y} ) {self.via}"
        return f"{layer} ( {x} {y} ) RECT ( {' '.join(str(v) for v in self.rect_offsets)} )"


def parse_path(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    position = 1
    last = None
    elements = []
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if last is not None and last_kind == "point":
                elements.append(Element("seg", [layer], [last, (x, y)], ext=[last_ext, ext]))
            last, last_ext, last_kind = (x, y), ext, "point"
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            offsets = [int(v) for v in tokens[position + 2:end]]
            x, y = last
            element = Element("rect", [layer], [last],
                              rect=(x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            element.rect_offsets = offsets
            elements.append(element)
            last_kind = "rect"
            position = end + 1
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            fail(f"unsupported routing keyword {token}")
        else:
            pair = via_layers(token, layer)
            elements.append(Element("via", list(pair), [last], via=token))
            layer = pair[1] if pair[0] == layer else pair[0]
            last_kind = "point"
            position += 1
    if not elements and last is not None:
        fail(f"routing path without a segment: {text}")
    return elements


# GEOMETRY
def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment.points
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def boxes_meet(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def contact(a, b):
    """Points where two elements meet, or None"""
    shared = set(a.layers) & set(b.layers)
    if not shared:
        return None
    if a.kind == "seg" and b.kind == "seg":
        if not boxes_meet(a.box(), b.box()):
            return None
        box_a, box_b = a.box(), b.box()
        low = (max(box_a[0], box_b[0]), max(box_a[1], box_b[1]))
        high = (min(box_a[2], box_b[2]), min(box_a[3], box_b[3]))
        return [low, high]
    if a.kind == "via" and b.kind == "via":
        return [a.points[0]] if a.points[0] == b.points[0] else None
    if a.kind == "via" or b.kind == "via":
        via, other = (a, b) if a.kind == "via" else (b, a)
        if other.kind == "seg":
            return [via.points[0]] if on_segment(via.points[0], other) else None
        x, y = via.points[0]
        return [via.points[0]] if boxes_meet((x, y, x, y), grown(other.rect, PATCH_REACH)) else None
    rect, other = (a, b) if a.kind == "rect" else (b, a)
    reach = grown(rect.rect, PATCH_REACH)
    if other.kind == "rect":
        return [rect.points[0]] if boxes_meet(reach, other.rect) else None
    if not boxes_meet(reach, other.box()):
        return None
    (x1, y1), (x2, y2) = other.points
    if x1 == x2:
        return [(x1, max(min(y1, y2), reach[1])), (x1, min(max(y1, y2), reach[3]))]
    return [(max(min(x1, x2), reach[0]), y1), (min(max(x1, x2), reach[2]), y1)]


def touches_pin(element, pin):
    layer, box = pin
    if layer not in element.layers:
        return False
    if element.kind == "via":
        x, y = element.points[0]
        return boxes_meet((x, y, x, y), box)
    return boxes_meet(element.box(), box)


# NETS
def read_pins(path):
    pins = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        net, kind, pin, layer = fields[:4]
        box = tuple(int(v) for v in fields[4:8])
        pins.setdefault(net, {"kept": {}, "lost": {}, "gained": {}})[kind].setdefault(pin, []).append((layer, box))
    return pins


def prune(net, elements, pins):
    kept_pins = [shape for shapes in pins["kept"].values() for shape in shapes]
    removed = 0
    trimmed = 0
    changed = True
    while changed:
        changed = False
        alive = [e for e in elements if e.alive]
        for element in alive:
            if any(touches_pin(element, pin) for pin in kept_pins):
                continue
            neighbours = []
            for other in alive:
                if other is element or not other.alive:
                    continue
                points = contact(element, other)
                if points:
                    neighbours.append((other, points))
            # A patch only widens a via pad or a wire end, so it never holds a via in place.
            wired = [(other, points) for other, points in neighbours if other.kind != "rect"]
            if element.kind == "via":
                layers = {layer for other, _ in wired for layer in set(other.layers) & set(element.layers)}
                if len(layers) <= 1:
                    element.alive = False
            elif element.kind == "rect":
                if not wired:
                    element.alive = False
            else:
                (x1, y1), (x2, y2) = element.points
                vertical = x1 == x2
                along = sorted({(p[1] if vertical else p[0]) for _, points in neighbours for p in points})
                if len(along) <= 1:
                    element.alive = False
                else:
                    low, high = sorted((y1, y2) if vertical else (x1, x2))
                    if along[0] > low or along[-1] < high:
                        first = (x1, along[0]) if vertical else (along[0], y1)
                        last = (x1, along[-1]) if vertical else (along[-1], y1)
                        element.points = [first, last]
                        element.ext = [None, None]
                        element.original = None
                        trimmed += 1
                        changed = True
                    continue
            if not element.alive:
                if not set(element.layers) <= LOW_LAYERS:
                    fail(f"{net}: the stub reaches {element.text()}, above Metal3")
                removed += 1
                changed = True

    # CHECKS
    alive = [e for e in elements if e.alive]
    for pin, shapes in pins["kept"].items():
        if not any(touches_pin(e, shape) for e in alive for shape in shapes):
            fail(f"{net}: kept pin {pin} is no longer reached")
    for pin, shapes in pins["lost"].items():
        for e in alive:
            if any(touches_pin(e, shape) for shape in shapes):
                fail(f"{net}: {e.text()} still touches lost pin {pin}")
    groups = list(range(len(alive)))

    def root(i):
        while groups[i] != i:
            groups[i] = groups[groups[i]]
            i = groups[i]
        return i

    for i, a in enumerate(alive):
        for j in range(i + 1, len(alive)):
            if contact(a, alive[j]):
                groups[root(i)] = root(j)
    if len({root(i) for i in range(len(alive))}) != 1:
        fail(f"{net}: the wiring falls apart after the stub removal")
    return removed, trimmed


def anchor(net, elements, pins):
    shapes = [shape for shapes in pins["gained"].values() for shape in shapes]
    xs = [(box[0] + box[2]) / 2 for _, box in shapes]
    ys = [(box[1] + box[3]) / 2 for _, box in shapes]
    target = (sum(xs) / len(xs), sum(ys) / len(ys))
    best = None
    for element in elements:
        if not element.alive or element.kind != "seg" or element.layers[0] not in BRANCH_LAYERS:
            continue
        (x1, y1), (x2, y2) = element.points
        if abs(x2 - x1) + abs(y2 - y1) < ANCHOR_MIN_LENGTH:
            continue
        if x1 == x2:
            low, high = sorted((y1, y2))
            y = min(max(round(target[1] / 10) * 10, low), high)
            point = (x1, y)
            box = (x1 - WIRE_WIDTH[element.layers[0]] // 2, max(low, y - ANCHOR_HALF_LENGTH),
                   x1 + WIRE_WIDTH[element.layers[0]] // 2, min(high, y + ANCHOR_HALF_LENGTH))
        else:
            low, high = sorted((x1, x2))
            x = min(max(round(target[0] / 10) * 10, low), high)
            point = (x, y1)
            box = (max(low, x - ANCHOR_HALF_LENGTH), y1 - WIRE_WIDTH[element.layers[0]] // 2,
                   min(high, x + ANCHOR_HALF_LENGTH), y1 + WIRE_WIDTH[element.layers[0]] // 2)
        distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
        if best is None or distance < best[0]:
            best = (distance, element.layers[0], box)
    if best is None:
        fail(f"{net}: no wiring on {' or '.join(BRANCH_LAYERS)} to branch from")
    return best


# DEF
def main():
    patch_def, patch_nets, pins_path, pruned_def, anchors_path = sys.argv[1:]
    kept = [line.split()[1] for line in open(patch_nets) if line.startswith("kept ")]
    pins = read_pins(pins_path)
    lines = open(patch_def).read().split("\n")
    out = []
    anchors = []
    index = 0
    in_nets = False
    found = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = re.match(r"\s+- (\S+) ", line) if in_nets else None
        if not match or match.group(1) not in kept:
            out.append(line)
            index += 1
            continue
        net = match.group(1)
        found.add(net)
        statement = []
        while True:
            statement.append(lines[index])
            if lines[index].rstrip().endswith(";"):
                break
            index += 1
        index += 1
        body = "\n".join(statement).rstrip().rstrip(";")
        head, _, routing = body.partition("+ ROUTED")
        if not routing:
            fail(f"{net} has no routing")
        paths = re.split(r"\bNEW\b", routing)
        elements = []
        for path in paths:
            if not path.strip():
                continue
            parsed = parse_path(path.strip())
            if len(parsed) == 1:
                parsed[0].original = path.strip()
            elements.extend(parsed)
        net_pins = pins.get(net)
        if net_pins is None:
            fail(f"{net} has no pins in {pins_path}")
        removed = trimmed = 0
        if net_pins["lost"]:
            removed, trimmed = prune(net, elements, net_pins)
        else:
            out.extend(statement)
        if net_pins["gained"]:
            distance, layer, box = anchor(net, elements, net_pins)
            anchors.append(f"{net} {layer} {' '.join(str(v) for v in box)}")
            print(f"eco2 prune: {net}: branch from {layer} at {box}, {distance / 1000:.1f} um from its gained pins")
        print(f"eco2 prune: {net}: {len(elements)} routing elements, {removed} removed, {trimmed} trimmed")
        if not net_pins["lost"]:
            continue
        alive = [e.text() for e in elements if e.alive]
        out.append(head.rstrip())
        out.append("      + ROUTED " + alive[0])
        out.extend("      NEW " + text for text in alive[1:])
        out[-1] += " ;"
    missing = set(kept) - found
    if missing:
        fail(f"nets not in {patch_def}: {', '.join(sorted(missing))}")
    open(pruned_def, "w").write("\n".join(out))
    open(anchors_path, "w").write("\n".join(anchors) + "\n")


main()
