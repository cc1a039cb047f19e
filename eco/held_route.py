#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)')


class EcoRouteError(Exception):
    pass


# TECHNOLOGY
def read_lef_layers(paths):
    """Routing layers' default widths and each via's bottom and top metal, in microns."""
    widths = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        via_layers = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if line.startswith("LAYER ") and via is None and layer is None:
                    layer = words[1]
                elif key == "END" and layer is not None and len(words) >= 2 and words[1] == layer:
                    layer = None
                elif layer is not None and key == "WIDTH" and len(words) >= 2 and words[-1] == ";" and len(words) == 3:
                    widths.setdefault(layer, float(words[1]))
                elif line[:4].upper() == "VIA " and len(words) >= 2 and layer is None:
                    via = words[1]
                    via_layers = []
                elif via is not None and key == "LAYER":
                    via_layers.append(words[1])
                elif via is not None and key == "END" and len(words) >= 2 and words[1] == via:
                    metals = [name for name in via_layers if not name.upper().startswith(("VIA", "TOPVIA", "CONT"))]
                    if len(metals) == 2:
                        vias[via] = (metals[0], metals[-1])
                    via = None
    return widths, vias


# DEF
class Def:
    """A DEF as lines, with each net's statement located in the NETS section."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.units = None
        self.nets = {}          # name -> (first line, last line) of its statement
        self.order = []
        self.components = {}    # name -> (master, x, y, orient)
        self.ndr_widths = {}    # rule -> layer -> width in DEF units
        self.def_vias = {}      # via name -> (bottom, top)
        self.nets_begin = self.nets_end = None
        self.special_end = None
        section = None
        current = None
        ndr = None
        def_via = None
        for index, line in enumerate(self.lines):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(text.split()[3])
            if re.match(r'^(NETS|SPECIALNETS|COMPONENTS|NONDEFAULTRULES|VIAS)\s+\d+\s*;', text):
                section = text.split()[0]
                if section == "NETS":
                    self.nets_begin = index
                continue
            if text.startswith("END ") and section and text.split()[1] == section:
                if section == "NETS":
                    self.nets_end = index
                if section == "SPECIALNETS":
                    self.special_end = index
                section = None
                continue
            if section == "NETS":
                if text.startswith("- "):
                    current = text.split()[1]
                    self.nets[current] = [index, index]
                    self.order.append(current)
                elif current is not None:
                    self.nets[current][1] = index
            elif section == "COMPONENTS" and text.startswith("- "):
                match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name] = (master, int(x), int(y), orient)
                else:
                    self.components[text.split()[1]] = (text.split()[2], None, None, None)
            elif section == "NONDEFAULTRULES":
                if text.startswith("- "):
                    ndr = text.split()[1]
                    self.ndr_widths[ndr] = {}
                match = re.search(r'\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)', text)
                if match and ndr:
                    self.ndr_widths[ndr][match.group(1)] = int(match.group(2))
            elif section == "VIAS":
                if text.startswith("- "):
                    def_via = text.split()[1]
                match = re.search(r'\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)', text)
                if match and def_via:
                    self.def_vias[def_via] = (match.group(1), match.group(2))
        if self.units is None or self.nets_begin is None or self.nets_end is None:
            raise EcoRouteError(f"{path}: no units or no NETS section")

    def statement(self, net):
        first, last = self.nets[net]
        return " ".join(line.strip() for line in self.lines[first:last + 1])


def split_statement(text):
    """Header (name and connections), routing text and the other options of a net statement."""
    text = text.strip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    match = re.search(r'\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b', text)
    if not match:
        return text, "", ""
    head = text[:match.start()].rstrip()
    rest = text[match.start():]
    # Options after the routing start with '+' outside of the wiring keywords
    tail_match = re.search(r'\s\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)(USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|PATTERN|ESTCAP|ORIGINAL|XTALK|FREQUENCY)\b', rest)
    if tail_match:
        return head, rest[:tail_match.start()].rstrip(), rest[tail_match.start():].strip()
    return head, rest, ""


def connections(header):
    return set(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header))


def options(header):
    # USE and NONDEFAULTRULE of a net, wherever they stand
    use = re.search(r'\+\s+USE\s+(\S+)', header)
    ndr = re.search(r'\+\s+NONDEFAULTRULE\s+(\S+)', header)
    return (use.group(1) if use else None), (ndr.group(1) if ndr else None)


# WIRING
class Wiring:
    """A regular net's wiring as segments, vias and patches, in DEF units."""

    def __init__(self, text, net):
        self.segments = []   # [layer, (x1, y1), (x2, y2), taper, ext1, ext2]
        self.vias = []       # [layer, (x, y), name]
        self.patches = []    # [layer, (x, y), (dx1, dy1, dx2, dy2)]
        self.net = net
        if not text:
            return
        body = re.sub(r'^\+\s+ROUTED\s+', '', text.strip())
        if body == text.strip():
            raise EcoRouteError(f"net {net}: wiring is not ROUTED: {text[:60]}")
        for part in re.split(r'\s+NEW\s+', body):
            self.parse(part.strip())

    def parse(self, part):
        tokens = re.findall(r'\([^)]*\)|\S+', part)
        if not tokens:
            raise EcoRouteError(f"net {self.net}: empty wiring element")
        layer = tokens[0]
        index = 1
        taper = False
        if index < len(tokens) and tokens[index] == "TAPER":
            taper = True
            index += 1
        if index < len(tokens) and tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
            raise EcoRouteError(f"net {self.net}: wiring keyword {tokens[index]} is not handled")
        last = None
        last_ext = None
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    raise EcoRouteError(f"net {self.net}: unread point {token}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                ext = int(match.group(3)) if match.group(3) is not None else None
                if last is not None:
                    self.segments.append([layer, last, (x, y), taper, last_ext, ext])
                last = (x, y)
                last_ext = ext
                index += 1
            elif token == "RECT":
                if last is None or index + 1 >= len(tokens):
                    raise EcoRouteError(f"net {self.net}: RECT without a point")
                values = tokens[index + 1].strip("()").split()
                if len(values) != 4:
                    raise EcoRouteError(f"net {self.net}: unread RECT {tokens[index + 1]}")
                self.patches.append([layer, last, tuple(int(value) for value in values)])
                index += 2
            elif token == "VIRTUAL":
                raise EcoRouteError(f"net {self.net}: VIRTUAL points are not handled")
            else:
                # A via at the last point; the path goes on in its other layer
                if last is None:
                    raise EcoRouteError(f"net {self.net}: via {token} without a point")
                self.vias.append([layer, last, token])
                index += 1

    def text(self):
        # Regular wiring statement: + ROUTED first element, NEW for the rest
        parts = []
        for layer, start, end, taper, ext1, ext2 in self.segments:
            taper_text = " TAPER" if taper else ""
            first = f"( {start[0]} {start[1]}{'' if ext1 is None else ' ' + str(ext1)} )"
            second = f"( {end[0]} {end[1]}{'' if ext2 is None else ' ' + str(ext2)} )"
            parts.append(f"{layer}{taper_text} {first} {second}")
        for layer, point, rect in self.patches:
            parts.append(f"{layer} ( {point[0]} {point[1]} ) RECT ( {rect[0]} {rect[1]} {rect[2]} {rect[3]} )")
        for layer, point, name in self.vias:
            parts.append(f"{layer} ( {point[0]} {point[1]} ) {name}")
        if not parts:
            return ""
        return "+ ROUTED " + "\n      NEW ".join(parts)


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment[1], segment[2]
    x, y = point
    if x1 == x2 == x:
        return min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) <= x <= max(x1, x2)
    return False


def via_layers(name, tech_vias, def_vias):
    if name in def_vias:
        return def_vias[name]
    if name in tech_vias:
        return tech_vias[name]
    raise EcoRouteError(f"via {name} is in no LEF or DEF")


def pin_instance(point, components, masters, candidates):
    # The connection whose cell holds the point
    found = []
    for inst, pin in candidates:
        if inst == "PIN":
            continue
        master, x, y, orient = components[inst]
        if x is None:
            continue
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x <= point[0] <= x + width and y <= point[1] <= y + height:
            found.append((inst, pin))
    return found


def trim(wiring, kept, lost, components, masters, tech_vias, def_vias):
    """Take away the wiring that led only to lost pins. Returns the count of elements taken."""
    if len(kept) < 2:
        # A net left with one pin keeps no wiring at all
        removed = len(wiring.segments) + len(wiring.vias) + len(wiring.patches)
        wiring.segments, wiring.vias, wiring.patches = [], [], []
        return removed
    # Pin vias: the first layer of a via that no segment reaches is a pin's
    segment_layers = {segment[0] for segment in wiring.segments}
    removed = 0
    lost_vias = []
    for via in wiring.vias:
        bottom, top = via_layers(via[2], tech_vias, def_vias)
        if bottom == via[0] and bottom not in segment_layers:
            owners = pin_instance(via[1], components, masters, kept | lost)
            if not owners:
                raise EcoRouteError(f"net {wiring.net}: pin via at {via[1]} is on no cell of the net")
            if all(owner in lost for owner in owners):
                lost_vias.append(via)
            elif any(owner in lost for owner in owners):
                raise EcoRouteError(f"net {wiring.net}: via at {via[1]} is on a lost and a kept pin's cell")
    for via in lost_vias:
        wiring.vias.remove(via)
        removed += 1
    if not lost_vias:
        raise EcoRouteError(f"net {wiring.net}: no wiring reaches its lost pins {sorted(lost)}")

    def pin_node(layer, point):
        # A kept pin's via stands here
        for via in wiring.vias:
            bottom, top = via_layers(via[2], tech_vias, def_vias)
            if via[1] == point and bottom == layer and bottom not in segment_layers:
                return True
        return False

    def attachments(layer, point, skip):
        count = 0
        for segment in wiring.segments:
            if segment is not skip and segment[0] == layer and on_segment(point, segment):
                count += 1
        for via in wiring.vias:
            if via is skip or via[1] != point:
                continue
            bottom, top = via_layers(via[2], tech_vias, def_vias)
            if layer in (bottom, top):
                count += 1
        return count

    changed = True
    while changed:
        changed = False
        for via in list(wiring.vias):
            bottom, top = via_layers(via[2], tech_vias, def_vias)
            if bottom == via[0] and bottom not in segment_layers:
                continue  # a kept pin's via
            if attachments(bottom, via[1], via) == 0 or attachments(top, via[1], via) == 0:
                wiring.vias.remove(via)
                removed += 1
                changed = True
        for segment in list(wiring.segments):
            layer, start, end = segment[0], segment[1], segment[2]
            for free, other in ((start, end), (end, start)):
                if attachments(layer, free, segment) > 0:
                    continue
                # The nearest point along the segment where something else attaches
                inner = []
                for item in wiring.segments:
                    if item is segment or item[0] != layer:
                        continue
                    for point in (item[1], item[2]):
                        if on_segment(point, segment) and point != free:
                            inner.append(point)
                    # a crossing segment's interior on this one's line
                    for point in (start, end):
                        if on_segment(point, item) and point != free:
                            inner.append(point)
                for via in wiring.vias:
                    bottom, top = via_layers(via[2], tech_vias, def_vias)
                    if layer in (bottom, top) and on_segment(via[1], segment) and via[1] != free:
                        inner.append(via[1])
                if not inner:
                    wiring.segments.remove(segment)
                else:
                    nearest = min(inner, key=lambda p: abs(p[0] - free[0]) + abs(p[1] - free[1]))
                    if nearest == other:
                        wiring.segments.remove(segment)
                    elif free is start:
                        segment[1] = nearest
                        segment[4] = None
                    else:
                        segment[2] = nearest
                        segment[5] = None
                removed += 1
                changed = True
                break
            if changed:
                break
        # Patches stand at vias: one whose via went goes too
        for patch in list(wiring.patches):
            if not any(via[1] == patch[1] for via in wiring.vias):
                wiring.patches.remove(patch)
                removed += 1
                changed = True
    for via in wiring.vias:
        bottom, top = via_layers(via[2], tech_vias, def_vias)
        if bottom == via[0] and bottom not in segment_layers and not pin_instance(via[1], components, masters, kept):
            raise EcoRouteError(f"net {wiring.net}: a via on a lost pin is left")
    return removed


def special_text(name, header, wiring, widths, units, ndr_widths):
    """The net as a special net: its connections, wires and patches as rectangles, its vias in place."""
    use, ndr = options(header)
    conns = re.findall(r'\(\s*\S+\s+\S+\s*\)', header.split("+")[0])
    lines = [f"    - {name} " + " ".join(conns)]
    rects = []
    for layer, start, end, taper, ext1, ext2 in wiring.segments:
        if ndr and not taper and layer in ndr_widths.get(ndr, {}):
            width = ndr_widths[ndr][layer]
        elif layer in widths:
            width = round(widths[layer] * units)
        else:
            raise EcoRouteError(f"net {name}: no width for {layer}")
        half = width // 2
        first = half if ext1 is None else ext1
        second = half if ext2 is None else ext2
        (x1, y1), (x2, y2) = start, end
        if x1 == x2:
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            ext_low, ext_high = (first, second) if y1 <= y2 else (second, first)
            rects.append((layer, x1 - half, low - ext_low, x1 + half, high + ext_high))
        elif y1 == y2:
            low, high = (x1, x2) if x1 <= x2 else (x2, x1)
            ext_low, ext_high = (first, second) if x1 <= x2 else (second, first)
            rects.append((layer, low - ext_low, y1 - half, high + ext_high, y1 + half))
        else:
            raise EcoRouteError(f"net {name}: diagonal segment {start} {end}")
    for layer, (x, y), (dx1, dy1, dx2, dy2) in wiring.patches:
        rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    routed = [f"{layer} 0 ( {x} {y} ) {via}" for layer, (x, y), via in wiring.vias]
    if routed:
        lines.append("      + ROUTED " + "\n      NEW ".join(routed))
    for layer, llx, lly, urx, ury in rects:
        if (urx - llx) % 2 and (ury - lly) % 2:
            # The DEF reader wants one side even: two overlapping
            # rectangles one unit narrower cover the same shape
            lines.append(f"      + RECT {layer} ( {llx} {lly} ) ( {urx - 1} {ury} )")
            lines.append(f"      + RECT {layer} ( {llx + 1} {lly} ) ( {urx} {ury} )")
        else:
            lines.append(f"      + RECT {layer} ( {llx} {lly} ) ( {urx} {ury} )")
    if use:
        lines.append(f"      + USE {use}")
    lines[-1] += " ;"
    return lines


def pin_shapes_of(paths):
    """Each cell pin's shapes: master -> pin -> [(layer, x1, y1, x2, y2)] in microns."""
    shapes = defaultdict(lambda: defaultdict(list))
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and layer:
                    values = [float(value) for value in words[1:5]]
                    shapes[macro][pin].append((layer, *values))
                elif macro and pin and words[0] == "POLYGON" and layer:
                    values = [float(value) for value in words[1:-1]]
                    xs, ys = values[0::2], values[1::2]
                    shapes[macro][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = layer = None
                    elif words[1] == macro:
                        macro = pin = layer = None
    return shapes


def via_shapes_of(paths):
    """Each via's metal shapes: via -> [(layer, x1, y1, x2, y2)] in microns."""
    shapes = defaultdict(list)
    for path in paths:
        via = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line[:4].upper() == "VIA " and len(words) >= 2:
                    via = words[1]
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and words[0] == "RECT" and layer:
                    shapes[via].append((layer, *[float(value) for value in words[1:5]]))
                elif via and words[0] == "END" and len(words) >= 2 and words[1] == via:
                    via = layer = None
    return shapes


def placed_rect(component, masters, rect, units):
    # A cell's rectangle in DEF units, for the orientations of rows
    master, x, y, orient = component
    width, height = masters[master]
    x1, y1, x2, y2 = (round(value * units) for value in rect)
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    raise EcoRouteError(f"orientation {orient} is not handled")


def wiring_shapes(wiring, widths, units, via_shapes):
    # Metal shapes of a wiring: segments at the default width, patches, vias
    for layer, start, end, taper, ext1, ext2 in wiring.segments:
        half = round(widths[layer] * units) // 2
        (x1, y1), (x2, y2) = start, end
        yield (layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    for layer, (x, y), (dx1, dy1, dx2, dy2) in wiring.patches:
        yield (layer, x + dx1, y + dy1, x + dx2, y + dy2)
    for layer, (x, y), name in wiring.vias:
        for via_layer, x1, y1, x2, y2 in via_shapes.get(name, []):
            yield (via_layer, x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))


def masters_of(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def trim_all(eco, trimmed, widths, masters, tech_vias):
    wirings = {}
    count = 0
    for net, (kept, lost) in trimmed.items():
        _, wiring_text, _ = split_statement(eco.statement(net))
        wiring = Wiring(wiring_text, net)
        count += trim(wiring, kept, lost, eco.components, masters, tech_vias, eco.def_vias)
        wirings[net] = wiring
    return wirings, count


def classify(start, eco):
    """Nets to route (new or with a new pin) and to trim (pins lost only), with their pins."""
    route = []
    trimmed = {}
    for net in eco.order:
        now = connections(split_statement(eco.statement(net))[0])
        if net not in start.nets:
            route.append(net)
            continue
        before = connections(split_statement(start.statement(net))[0])
        if now - before:
            route.append(net)
        elif before - now:
            trimmed[net] = (now, before - now)
    gone = [net for net in start.nets if net not in eco.nets]
    if gone:
        raise EcoRouteError(f"nets gone in the ECO: {gone[:5]}")
    return route, trimmed


def route_pin_regions(eco, route, pins, masters, margin):
    # The shapes of every pin of the nets to route, grown by the margin
    regions = []
    for net in route:
        for inst, pin in connections(split_statement(eco.statement(net))[0]):
            if inst == "PIN":
                continue
            component = eco.components[inst]
            for layer, *rect in pins[component[0]][pin]:
                x1, y1, x2, y2 = placed_rect(component, masters, rect, eco.units)
                regions.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return regions


def free_pin_access(eco, route, trimmed, args, widths, masters, trimmed_wiring=None):
    """Nets whose metal lies over or beside a pin of a net to route are routed too.

    The ECO's cells stand where fill stood, often under other nets' wires,
    and the router needs room to reach their pins."""
    if args.pin_margin is None:
        return route, []
    pins = pin_shapes_of(args.lef)
    vias = via_shapes_of(args.lef)
    margin = round(args.pin_margin * eco.units)
    layers = set(args.pin_layers)
    route_set = set(route)
    regions = route_pin_regions(eco, route, pins, masters, margin)
    freed = []
    keep = set()
    if args.paths:
        keep |= path_nets(args.paths)
    for net in eco.order:
        if net in route_set or net in keep:
            continue
        if net in trimmed:
            # What is left of a trimmed net can still stand over a pin it lost
            wiring = trimmed_wiring[net]
        else:
            _, wiring_text, _ = split_statement(eco.statement(net))
            if not wiring_text:
                continue
            wiring = Wiring(wiring_text, net)
        hit = False
        for layer, x1, y1, x2, y2 in wiring_shapes(wiring, widths, eco.units, vias):
            if layer not in layers:
                continue
            for rx1, ry1, rx2, ry2 in regions:
                if x1 < rx2 and rx1 < x2 and y1 < ry2 and ry1 < y2:
                    hit = True
                    break
            if hit:
                break
        if hit:
            freed.append(net)
    return route + freed, freed


def scratch(args):
    start = Def(args.start)
    eco = Def(args.eco)
    widths, tech_vias = read_lef_layers(args.lef)
    masters = {name: (round(w * eco.units), round(h * eco.units)) for name, (w, h) in masters_of(args.lef).items()}
    route, trimmed = classify(start, eco)
    trimmed_wiring, trimmed_count = trim_all(eco, trimmed, widths, masters, tech_vias)
    route, freed = free_pin_access(eco, route, trimmed, args, widths, masters, trimmed_wiring)
    route_set = set(route)
    out = eco.lines[:]
    special = []
    regular = []
    for net in eco.order:
        header, wiring_text, tail = split_statement(eco.statement(net))
        if net in route_set:
            regular.append(f"    {header} {tail} ;".replace("  ", " "))
            continue
        wiring = trimmed_wiring[net] if net in trimmed else Wiring(wiring_text, net)
        special.extend(special_text(net, header + " " + tail, wiring, widths, eco.units, eco.ndr_widths))
    # New NETS section holds only the nets to route; the others join SPECIALNETS
    nets_section = [f"NETS {len(regular)} ;"] + regular + ["END NETS"]
    special_count = None
    for index, line in enumerate(out):
        match = re.match(r'^SPECIALNETS\s+(\d+)\s*;', line.strip())
        if match:
            special_count = int(match.group(1))
            out[index] = f"SPECIALNETS {special_count + len(eco.order) - len(regular)} ;"
    if special_count is None:
        raise EcoRouteError(f"{args.eco}: no SPECIALNETS section")
    result = out[:eco.special_end] + special + out[eco.special_end:eco.nets_begin] + nets_section + out[eco.nets_end + 1:]
    with open(args.out, "w") as file:
        file.write("\n".join(result))
    with open(args.nets, "w") as file:
        file.write("\n".join(route) + "\n")
    print(f"held-route: {len(route)} nets to route ({len(freed)} of them for pin access), {len(trimmed)} trimmed"
          f" ({trimmed_count} wiring elements taken), {len(eco.order) - len(regular)} held")


def splice(args):
    start = Def(args.start)
    eco = Def(args.eco)
    routed = Def(args.routed)
    widths, tech_vias = read_lef_layers(args.lef)
    masters = {name: (round(w * eco.units), round(h * eco.units)) for name, (w, h) in masters_of(args.lef).items()}
    route, trimmed = classify(start, eco)
    trimmed_wiring, _ = trim_all(eco, trimmed, widths, masters, tech_vias)
    route, freed = free_pin_access(eco, route, trimmed, args, widths, masters, trimmed_wiring)
    replace = {}
    for net in route:
        if net not in routed.nets:
            raise EcoRouteError(f"net {net} is not in the routed DEF")
        header, wiring_text, tail = split_statement(routed.statement(net))
        if not wiring_text and len(connections(header)) > 1:
            raise EcoRouteError(f"net {net} has no wiring in the routed DEF")
        eco_header, _, eco_tail = split_statement(eco.statement(net))
        if connections(header) != connections(eco_header):
            raise EcoRouteError(f"net {net}: the routed DEF connects other pins")
        replace[net] = (eco_header, Wiring(wiring_text, net).text(), eco_tail)
    for net in trimmed:
        if net in replace:
            continue  # freed for pin access and routed again
        header, _, tail = split_statement(eco.statement(net))
        replace[net] = (header, trimmed_wiring[net].text(), tail)
    out = []
    index = 0
    starts = {eco.nets[net][0]: net for net in replace}
    while index < len(eco.lines):
        if index in starts:
            net = starts[index]
            header, wiring_text, tail = replace[net]
            text = f"    {header}"
            if wiring_text:
                text += f"\n      {wiring_text}"
            if tail:
                text += f" {tail}"
            out.append(text + " ;")
            index = eco.nets[net][1] + 1
            continue
        out.append(eco.lines[index])
        index += 1
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"held-route: {len(route)} routed nets and {len(trimmed)} trimmed nets spliced, the rest as they were")


def path_nets(report):
    # Nets named in a path report, spelled as the DEF spells them
    names = set()
    with open(report) as file:
        for line in file:
            match = re.match(r'^\s+(\S+) \(net\)\s*$', line)
            if match:
                names.add(re.sub(r'(?<!\\)([\[\]])', r'\\\1', match.group(1)))
    if not names:
        raise EcoRouteError(f"{report}: no nets in the path report")
    return names


def spef_caps(path):
    # Total capacitance of each net, in the file's units
    names = {}
    caps = {}
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r'^(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if not caps:
        raise EcoRouteError(f"{path}: no nets")
    return caps


def compare(args):
    def_nets = path_nets(args.paths)
    nets = {net.replace("\\", "") for net in def_nets}
    before = spef_caps(args.before)
    missing = [net for net in nets if net not in before]
    if missing:
        raise EcoRouteError(f"port-path nets not in {args.before}: {missing[:5]}")
    for entry in args.after:
        name, path = entry.split("=", 1)
        after = spef_caps(path)
        changes = sorted(((after[net] - before[net]) * 1000, net) for net in nets
                         if net in after and after[net] != before[net])
        changes.sort(key=lambda item: -abs(item[0]))
        largest = ", ".join(f"{net} {delta:+.2f} fF" for delta, net in changes[:5])
        print(f"held-route: {name}: {len(changes)} of {len(nets)} port-path nets changed"
              f"{': ' + largest if changes else ''}")
    if args.start and args.eco:
        start = Def(args.start)
        eco = Def(args.eco)
        widths, _ = read_lef_layers(args.lef)
        masters = {name: (round(w * eco.units), round(h * eco.units)) for name, (w, h) in masters_of(args.lef).items()}
        route, _ = classify(start, eco)
        vias = via_shapes_of(args.lef)
        pins = pin_shapes_of(args.lef)
        reach = round(args.reach * eco.units)
        shapes = []
        for net in def_nets:
            if net in eco.nets:
                _, wiring_text, _ = split_statement(eco.statement(net))
                shapes.extend(shape for shape in wiring_shapes(Wiring(wiring_text, net), widths, eco.units, vias)
                              if shape[0] in args.reach_layers)
        near = 0
        total = 0
        for net in route:
            for inst, pin in connections(split_statement(eco.statement(net))[0]):
                if inst == "PIN":
                    continue
                total += 1
                component = eco.components[inst]
                boxes = [placed_rect(component, masters, rect, eco.units) for layer, *rect in pins[component[0]][pin]]
                if any(x1 - reach < shape[3] and shape[1] < x2 + reach and y1 - reach < shape[4] and shape[2] < y2 + reach
                       for x1, y1, x2, y2 in boxes for shape in shapes):
                    near += 1
        print(f"held-route: {near} of the {total} pins of the ECO's nets lie within {args.reach} um of a port-path wire"
              f" on {' '.join(args.reach_layers)}")


def main():
    parser = argparse.ArgumentParser(description="Route an ECO's nets with every other wire held, and compare "
                                     "the ports' path nets of the layouts")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--paths", required=True, help="path report of the ports, with nets")
    command.add_argument("--before", required=True, help="SPEF of the release")
    command.add_argument("--after", nargs="+", required=True, help="NAME=SPEF of each layout to compare")
    command.add_argument("--start")
    command.add_argument("--eco")
    command.add_argument("--lef", nargs="+")
    command.add_argument("--reach", type=float, default=4.8, help="um, the extraction's reach of ten tracks")
    command.add_argument("--reach-layers", nargs="+", default=["Metal2", "Metal3"])
    for name in ("scratch", "splice"):
        command = commands.add_parser(name)
        command.add_argument("--start", required=True, help="the routed DEF before the ECO")
        command.add_argument("--eco", required=True, help="the ECO's DEF: new cells placed, old wiring in place")
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--out", required=True)
    for name in ("scratch", "splice"):
        command = commands.choices[name]
        command.add_argument("--pin-margin", type=float, help="um around the pins of the nets to route that are freed")
        command.add_argument("--pin-layers", nargs="+", default=["Metal1", "Metal2"])
        command.add_argument("--paths", help="path report of the ports: their nets are never freed")
    commands.choices["scratch"].add_argument("--nets", required=True, help="list of the nets to route")
    commands.choices["splice"].add_argument("--routed", required=True, help="the router's DEF")
    args = parser.parse_args()
    try:
        {"scratch": scratch, "splice": splice, "compare": compare}[args.command](args)
    except EcoRouteError as error:
        print(f"held-route: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
