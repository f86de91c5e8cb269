"""Holds the routed wires of a DEF fixed while the router works on a few nets, and splices its routes back."""

import argparse
import re
import sys
from pathlib import Path

GRID = 5
PIN_LAYERS = ("li1", "met1")


def read_sections(path):
    lines = Path(path).read_text().splitlines()
    sections = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            start = (match.group(1), index)
        elif start and line == f"END {start[0]}":
            sections[start[0]] = (start[1], index)
            start = None
    for name in ("SPECIALNETS", "NETS"):
        if name not in sections:
            raise SystemExit(f"held_wires: {path} has no {name} section")
    return lines, sections


def entries(lines, first, last):
    """net name and its text lines, in file order"""
    result = []
    current = None
    for line in lines[first + 1:last]:
        if line.startswith("    - "):
            if current is not None:
                raise SystemExit(f"held_wires: net {current[0]} has no closing ';'")
            current = (line.split()[1], [line])
        elif current is None:
            raise SystemExit(f"held_wires: line outside a net: {line}")
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"held_wires: net {current[0]} has no closing ';'")
    return result


def layer_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def layer_spacings(tech_lef):
    """each routing layer's spacing at the narrowest width and shortest run"""
    spacings = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and layer not in spacings and len(words) >= 3 and words[:2] == ["WIDTH", "0"]:
            spacings[layer] = round(float(words[2]) * 1000)
    return spacings


def rule_spacings(lines):
    rules = {}
    current = None
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside and words[:1] == ["-"]:
            current = rules.setdefault(words[1], {})
        elif inside and words[:2] == ["+", "LAYER"] and "SPACING" in words:
            current[words[2]] = int(words[words.index("SPACING") + 1])
    return rules


def rule_widths(lines):
    rules = {}
    current = None
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside and words[:1] == ["-"]:
            current = rules.setdefault(words[1], {})
        elif inside and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            current[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def cell_sizes(cell_lef):
    sizes = {}
    master = None
    for line in Path(cell_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def cell_boxes(lines, names, sizes):
    boxes = []
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            words = line.split()
            if words[1] not in names:
                continue
            place = words.index("(")
            x, y = int(words[place + 1]), int(words[place + 2])
            width, height = sizes[words[2]]
            if words[place + 4] not in ("N", "S", "FN", "FS"):
                raise SystemExit(f"held_wires: cell {words[1]} has orientation {words[place + 4]}")
            boxes.append((x, y, x + width, y + height))
    if len(boxes) != len(names):
        raise SystemExit(f"held_wires: {len(names) - len(boxes)} cells to free are not placed in the DEF")
    return boxes


class ShapeIndex:
    """other nets' wiring, the supply wiring and the macros on one layer, for the room beside a wire"""

    def __init__(self, bucket=20000):
        self.bucket = bucket
        self.cells = {}

    def add(self, layer, box, net, grows=False):
        for i in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for j in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                self.cells.setdefault((layer, i, j), []).append((box, net, grows))

    def growth(self, layer, box, net, margin, spacing):
        """How far the box may grow, up to margin, and keep spacing from every other net's shape. Where that
        shape may grow too, each takes half the room."""
        growth = margin
        limit = margin * 2 + spacing
        grown = (box[0] - limit, box[1] - limit, box[2] + limit, box[3] + limit)
        seen = set()
        for i in range(grown[0] // self.bucket, grown[2] // self.bucket + 1):
            for j in range(grown[1] // self.bucket, grown[3] // self.bucket + 1):
                for other, owner, grows in self.cells.get((layer, i, j), ()):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    # The net's own shapes need no room: in release 1.3's layout a trunk's parallel jogs
                    # stand 0.38 um apart, and counting them held the ends of its wires narrow.
                    if owner == net:
                        continue
                    gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3], 0)
                    room = gap - spacing
                    growth = min(growth, room // 2 if grows else room)
        return max(growth, 0)


VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"), "M3M4": ("met3", "met4")}
VIA_HALF = 200
WIDEN_PIECE = 5000


class BoxIndex:
    def __init__(self, boxes, bucket=10000):
        self.bucket = bucket
        self.cells = {}
        for box in boxes:
            for key in self.keys(box):
                self.cells.setdefault(key, []).append(box)

    def keys(self, box):
        for i in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for j in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                yield (i, j)

    def overlaps(self, box):
        for key in self.keys(box):
            for other in self.cells.get(key, ()):
                if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                    return True
        return False


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s()]+", text)


def replace_sections(lines, sections, bodies):
    """the DEF with each named section's entries replaced and its count renewed"""
    output = []
    position = 0
    for name, (first, last) in sorted(sections.items(), key=lambda item: item[1][0]):
        if name not in bodies:
            continue
        count, body = bodies[name]
        output.extend(lines[position:first])
        output.append(f"{name} {count} ;")
        output.extend(body)
        position = last
    output.extend(lines[position:])
    return output


class Converter:
    def __init__(self, widths, rules, spacings=None, rule_spacings=None):
        self.widths = widths
        self.rules = rules
        self.spacings = spacings or {}
        self.rule_spacings = rule_spacings or {}
        self.widened = 0
        self.index = None
        self.trunks = set()

    def special(self, name, text):
        """the special net of the same name, connections and shapes"""
        words = tokens(" ".join(text))
        position = 2
        connections = []
        while words[position] == "(":
            close = words.index(")", position)
            connections.append(" ".join(words[position:close + 1]))
            position = close + 1
        use = None
        rule = None
        wiring = []
        while words[position] != ";":
            if words[position] != "+":
                raise SystemExit(f"held_wires: net {name}: unexpected '{words[position]}'")
            keyword = words[position + 1]
            if keyword == "USE":
                use = words[position + 2]
                position += 3
            elif keyword == "NONDEFAULTRULE":
                rule = words[position + 2]
                position += 3
            elif keyword == "ROUTED":
                position = self.wiring(name, words, position + 2, wiring)
            else:
                raise SystemExit(f"held_wires: net {name}: option {keyword} is not read")
        paths = []
        rects = []
        for segment in wiring:
            self.segment(name, segment, rule, paths, rects)
        lines = [f"    - {name} " + " ".join(connections)]
        for index, path in enumerate(paths):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        for layer, box in rects:
            lines.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
        if use:
            lines.append(f"      + USE {use}")
        lines[-1] += " ;"
        return lines, len(paths) + len(rects)

    def wiring(self, name, words, position, wiring):
        """segments of one ROUTED statement, up to the next option"""
        while True:
            layer = words[position]
            position += 1
            taper = False
            if words[position] == "TAPER":
                taper = True
                position += 1
            elements = []
            while words[position] not in ("NEW", "+", ";"):
                if words[position] == "(":
                    close = words.index(")", position)
                    elements.append(("point", words[position + 1:close]))
                    position = close + 1
                elif words[position] == "RECT":
                    close = words.index(")", position)
                    elements.append(("rect", [int(value) for value in words[position + 2:close]]))
                    position = close + 1
                elif re.match(r"^[A-Za-z]", words[position]):
                    elements.append(("via", words[position]))
                    position += 1
                else:
                    raise SystemExit(f"held_wires: net {name}: unexpected '{words[position]}' in wiring")
            wiring.append((layer, taper, elements))
            if words[position] != "NEW":
                return position
            position += 1

    def shapes(self, text, layers):
        """boxes of the wires and vias of a net's regular wiring on the given layers"""
        words = tokens(" ".join(text))
        if "ROUTED" not in words:
            return []
        position = words.index("ROUTED") + 1
        wiring = []
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        while position < len(words) and words[position] != ";":
            if words[position] == "+" and words[position + 1] == "ROUTED":
                position += 2
            elif words[position] == "+":
                position += 3
            else:
                position = self.wiring("", words, position, wiring)
        boxes = []
        for layer, taper, elements in wiring:
            width = self.widths[layer]
            if rule and not taper:
                width = self.rules[rule].get(layer, width)
            half = width // 2
            previous = None
            for kind, value in elements:
                if kind == "point":
                    x = previous[0] if value[0] == "*" else int(value[0])
                    y = previous[1] if value[1] == "*" else int(value[1])
                    if previous is not None and layer in layers:
                        boxes.append((layer, (min(previous[0], x) - half, min(previous[1], y) - half,
                                              max(previous[0], x) + half, max(previous[1], y) + half)))
                    previous = (x, y)
                elif kind == "via":
                    for via_layer in VIA_LAYERS.get(value[:4], ()):
                        if via_layer in layers:
                            x, y = previous
                            boxes.append((via_layer, (x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)))
                elif layer in layers:
                    x, y = previous
                    boxes.append((layer, (x + value[0], y + value[1], x + value[2], y + value[3])))
        return boxes

    def low_boxes(self, text):
        """boxes of the wires, vias and patches on the layers of the cells' pins"""
        words = tokens(" ".join(text))
        if "ROUTED" not in words:
            return []
        position = words.index("ROUTED") + 1
        wiring = []
        while position < len(words) and words[position] != ";":
            if words[position] == "+" and words[position + 1] == "ROUTED":
                position += 2
            elif words[position] == "+":
                position += 3
            else:
                position = self.wiring("", words, position, wiring)
        boxes = []
        for layer, taper, elements in wiring:
            if layer not in PIN_LAYERS:
                continue
            half = self.widths[layer] // 2
            previous = None
            for kind, value in elements:
                if kind == "point":
                    x = previous[0] if value[0] == "*" else int(value[0])
                    y = previous[1] if value[1] == "*" else int(value[1])
                    start = previous or (x, y)
                    boxes.append((min(start[0], x) - half, min(start[1], y) - half,
                                  max(start[0], x) + half, max(start[1], y) + half))
                    previous = (x, y)
                elif kind == "rect":
                    x, y = previous
                    boxes.append((x + value[0], y + value[1], x + value[2], y + value[3]))
        return boxes

    def widen(self, name, layer, start, end, width, margin, paths):
        """The wire's widening, in pieces along it, each as wide as the room beside that piece allows, so that
        one shape close by narrows only the piece beside it."""
        axis = 0 if start[1] == end[1] else 1
        low, high = sorted((start[axis], end[axis]))
        half = width // 2
        low -= half
        high += half
        position = low
        while position < high:
            stop = min(position + WIDEN_PIECE, high)
            if axis == 0:
                box = (position, start[1] - half, stop, start[1] + half)
            else:
                box = (start[0] - half, position, start[0] + half, stop)
            grow = self.index.growth(layer, box, name, margin, self.spacings[layer]) // GRID * GRID
            if grow > 0:
                self.widened += 1
                if axis == 0:
                    paths.append(f"{layer} {width + 2 * grow} ( {position} {start[1]} 0 ) ( {stop} {start[1]} 0 )")
                else:
                    paths.append(f"{layer} {width + 2 * grow} ( {start[0]} {position} 0 ) ( {start[0]} {stop} 0 )")
            position = stop

    def segment(self, name, segment, rule, paths, rects):
        layer, taper, elements = segment
        width = self.widths[layer]
        margin = 0
        if rule and not taper:
            width = self.rules[rule].get(layer, width)
        # The router keeps only the layer's own spacing from fixed wiring, so a trunk wire under a rule with
        # wider spacing is held that much wider on each side, as far as the start routing left room.
        if rule and not taper and name in self.trunks:
            margin = self.rule_spacings.get(rule, {}).get(layer, 0) - self.spacings.get(layer, 0)
        extension = width // 2
        if width % 2:
            raise SystemExit(f"held_wires: net {name}: odd width {width} on {layer}")
        previous = None
        for kind, value in elements:
            if kind == "point":
                if len(value) != 2:
                    raise SystemExit(f"held_wires: net {name}: point with extension or mask is not read")
                x = previous[0] if value[0] == "*" else int(value[0])
                y = previous[1] if value[1] == "*" else int(value[1])
                if previous is not None:
                    paths.append(f"{layer} {width} ( {previous[0]} {previous[1]} {extension} ) ( {x} {y} {extension} )")
                    if margin > 0:
                        self.widen(name, layer, previous, (x, y), width, margin, paths)
                previous = (x, y)
            elif kind == "via":
                paths.append(f"{layer} 0 ( {previous[0]} {previous[1]} ) {value}")
            else:
                x, y = previous
                box = [x + value[0], y + value[1], x + value[2], y + value[3]]
                # The reader refuses a special rectangle whose sides are both odd. It grows by one step of
                # the manufacturing grid toward its wire, which keeps it on the grid and leaves no notch.
                if (box[2] - box[0]) % 2 and (box[3] - box[1]) % 2:
                    if abs(box[1] - y) < abs(box[3] - y):
                        box[1] -= GRID
                    else:
                        box[3] += GRID
                rects.append((layer, tuple(box)))


def hold(arguments):
    """Every net that is not to be routed moves to SPECIALNETS with the same shapes, which the router takes as
    fixed, so that it neither moves nor reroutes them."""
    lines, sections = read_sections(arguments.def_file)
    route = set(Path(arguments.route).read_text().split())
    converter = Converter(layer_widths(arguments.tech_lef), rule_widths(lines), layer_spacings(arguments.tech_lef),
                          rule_spacings(lines))
    special_first, special_last = sections["SPECIALNETS"]
    nets_first, nets_last = sections["NETS"]
    nets = entries(lines, nets_first, nets_last)
    names = {name for name, _ in nets}
    missing = sorted(route - names)
    if missing:
        raise SystemExit(f"held_wires: {len(missing)} nets to route are not in the DEF, first {missing[0]}")
    # The new cells' pins lie under the start wiring on li1 and met1 wherever that crosses them, and the
    # router can't reach them past held wire. The nets that cross them there are routed again.
    freed = set()
    if arguments.free_cells:
        free_cells = set(Path(arguments.free_cells).read_text().split())
        index = BoxIndex(cell_boxes(lines, free_cells, cell_sizes(arguments.cell_lef)))
        for name, text in nets:
            if name not in route and any(index.overlaps(box) for box in converter.low_boxes(text)):
                freed.add(name)
        route |= freed
        Path(arguments.freed).write_text("".join(f"{name}\n" for name in sorted(freed)))
        clocks = sorted(name for name, text in nets if name in freed and "CLOCK" in " ".join(text).split())
        if clocks:
            raise SystemExit(f"held_wires: new cells lie under the wiring of {len(clocks)} clock nets, first {clocks[0]}")
        print(f"held_wires: {len(freed)} nets over new cells freed")
    # Room beside the wires whose rule asks for more than the layer's spacing, on the clock tree's nets above
    # the leaves. Held so on the leaves as well, the wiring left the change in the register table unroutable.
    rule_layers = {layer for rule in converter.rule_spacings.values() for layer in rule}
    masters = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            masters[line.split()[1]] = line.split()[2]
    converter.trunks = set()
    for name, text in nets:
        words = tokens(" ".join(text))
        words = words[:words.index("+")] if "+" in words else words
        cells = [words[index + 1] for index, word in enumerate(words) if word == "(" and words[index + 1] != "PIN"]
        if cells and all(re.search(r"__(clkbuf|clkinv|s?dlclkp)", masters.get(cell, "")) for cell in cells):
            converter.trunks.add(name)
    print(f"held_wires: {len(converter.trunks)} clock nets above the leaves")
    converter.index = ShapeIndex()
    for name, text in nets:
        grows = name not in route and "NONDEFAULTRULE" in " ".join(text).split()
        for layer, box in converter.shapes(text, rule_layers):
            converter.index.add(layer, box, name, grows)
    for line in lines[special_first + 1:special_last]:
        match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
        if match and match.group(1) in rule_layers:
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            half = int(match.group(2)) // 2
            converter.index.add(match.group(1), (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                                 max(y1, y2) + half), "supply")
    macro_sizes = cell_sizes(arguments.macro_lef) if arguments.macro_lef else {}
    macros = [line.split()[1] for line in lines if line.startswith("    - ") and len(line.split()) > 2
              and line.split()[2] in macro_sizes]
    for box in cell_boxes(lines, set(macros), macro_sizes):
        for layer in rule_layers:
            converter.index.add(layer, box, None)

    kept = []
    held = []
    shapes = 0
    for name, text in nets:
        if name in route:
            kept.extend(text)
        else:
            special, count = converter.special(name, text)
            held.extend(special)
            shapes += count
    supplies = lines[special_first + 1:special_last]
    output = replace_sections(lines, sections, {
        "SPECIALNETS": (len(entries(lines, special_first, special_last)) + len(nets) - len(route), supplies + held),
        "NETS": (len(route), kept),
    })
    Path(arguments.output).write_text("\n".join(output) + "\n")
    print(f"held_wires: {len(nets) - len(route)} nets held with {shapes} shapes, {len(route)} nets to route,"
          f" {converter.widened} pieces of wire widened for the spacing of their non-default rule")


def splice(arguments):
    """the placed DEF with the routed nets and the cells that routing added"""
    placed_lines, placed_sections = read_sections(arguments.placed)
    routed_lines, routed_sections = read_sections(arguments.routed)
    for name in ("COMPONENTS", "NETS"):
        if name not in placed_sections or name not in routed_sections:
            raise SystemExit(f"held_wires: both DEFs need a {name} section")
    original = entries(placed_lines, *placed_sections["NETS"])
    routed = dict(entries(routed_lines, *routed_sections["NETS"]))
    original_names = {name for name, _ in original}
    unknown = sorted(set(routed) - original_names)
    if unknown:
        raise SystemExit(f"held_wires: routed net {unknown[0]} is not in {arguments.placed}")
    nets = []
    for name, text in original:
        nets.extend(routed.get(name, text))

    # cells as placed, with the antenna diodes that routing added
    placed_cells = entries(placed_lines, *placed_sections["COMPONENTS"])
    placed_names = {name for name, _ in placed_cells}
    cells = [line for _, text in placed_cells for line in text]
    added = 0
    for name, text in entries(routed_lines, *routed_sections["COMPONENTS"]):
        if name not in placed_names:
            cells.extend(line.replace("+ LOCKED", "+ PLACED").replace("+ FIXED", "+ PLACED") for line in text)
            added += 1
    output = replace_sections(placed_lines, placed_sections, {
        "COMPONENTS": (len(placed_cells) + added, cells),
        "NETS": (len(original), nets),
    })
    Path(arguments.output).write_text("\n".join(output) + "\n")
    print(f"held_wires: {len(routed)} routed nets spliced among {len(original)}, {added} cells added by routing")


def compare(arguments):
    """Every net of the start DEF that was neither routed nor removed must keep its connections and wiring."""
    start_lines, start_sections = read_sections(arguments.start)
    changed_lines, changed_sections = read_sections(arguments.changed)
    route = set(Path(arguments.route).read_text().split())
    removed = set(Path(arguments.removed).read_text().split())
    changed = dict(entries(changed_lines, *changed_sections["NETS"]))
    same = 0
    gone = 0
    moved = []
    for name, text in entries(start_lines, *start_sections["NETS"]):
        if name in route:
            continue
        if name not in changed:
            if name not in removed:
                gone += 1
                moved.append(f"{name} is gone")
        elif changed[name] == text:
            same += 1
        else:
            moved.append(f"{name} differs")
    print(f"held_wires: {same} unchanged nets kept their connections and wiring, {len(route)} listed to route,"
          f" {len(removed)} removed")
    if moved:
        for line in moved[:20]:
            print(f"held_wires: {line}")
        raise SystemExit(f"held_wires: {len(moved)} nets that were not listed to route changed ({gone} gone)")


def keepout(arguments):
    """the clock nets' wiring on the pin layers, where a new cell's pins could be reached only by moving it"""
    lines, sections = read_sections(arguments.def_file)
    converter = Converter(layer_widths(arguments.tech_lef), rule_widths(lines))
    boxes = []
    for name, text in entries(lines, *sections["NETS"]):
        if "CLOCK" in " ".join(text).split():
            boxes.extend(converter.low_boxes(text))
    with open(arguments.output, "w") as stream:
        stream.write("set clock_keepout {\n")
        for box in boxes:
            stream.write("  {%d %d %d %d}\n" % box)
        stream.write("}\n")
    print(f"held_wires: {len(boxes)} boxes of clock wiring on {' and '.join(PIN_LAYERS)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("route")
    hold_parser.add_argument("tech_lef")
    hold_parser.add_argument("output")
    hold_parser.add_argument("--free-cells", help="cells whose pins the router must reach")
    hold_parser.add_argument("--cell-lef")
    hold_parser.add_argument("--freed", help="file for the nets freed over those cells")
    hold_parser.add_argument("--macro-lef", help="macros, which wires under a rule keep their spacing from")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("placed")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("output")
    keepout_parser = commands.add_parser("keepout")
    keepout_parser.add_argument("def_file")
    keepout_parser.add_argument("tech_lef")
    keepout_parser.add_argument("output")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("start")
    compare_parser.add_argument("changed")
    compare_parser.add_argument("route")
    compare_parser.add_argument("removed")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "keepout": keepout, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
