#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tkinter
from collections import defaultdict


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    return {name: tcl.eval(f"set {name}") for name in tcl.eval("info vars").split() if tcl.eval(f"array exists {name}") == "0"}, tcl


def read_lef(path, sizes, directions):
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2:
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[(macro, pin)] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def manufacturing_grid(path):
    for line in open(path):
        found = re.match(r"\s*MANUFACTURINGGRID\s+([\d.]+)", line)
        if found:
            return float(found.group(1))
    return 0.005


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / dbu, int(y) / dbu, site, int(count_x), int(count_y), int(step_x) / dbu)
                      for site, x, y, orient, count_x, count_y, step_x, step_y in rows]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        status = place.group(1) if place else "UNPLACED"
        x, y = (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else (None, None)
        orient = place.group(4) if place else None
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    pins = {}
    for entry in parts["PINS"].split(";\n"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        shapes = []
        for port in re.split(r"\+ PORT", rest):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
            if layer and place:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                px, py = int(place.group(2)), int(place.group(3))
                shapes.append((layer.group(1), (px + x0) / dbu, (py + y0) / dbu, (px + x1) / dbu, (py + y1) / dbu))
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name] = {"net": net, "shapes": shapes,
                      "direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    blockages = []
    for entry in parts["BLOCKAGES"].split(";"):
        if "PLACEMENT" not in entry:
            continue
        soft = "+ SOFT" in entry
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append((soft, [int(value) / dbu for value in box]))
    design["blockages"] = blockages

    nets = {}
    routed_layers = defaultdict(set)
    for entry in parts["NETS"].split(";\n"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", rest):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


class Check:
    def __init__(self, shown=10):
        self.failures = []
        self.shown = shown
        self.counts = defaultdict(int)

    def fail(self, item, message):
        self.failures.append((item, message))
        self.counts[item] += 1
        if self.counts[item] <= self.shown:
            print(f"check_floorplan: FAIL {item}: {message}")
        elif self.counts[item] == self.shown + 1:
            print(f"check_floorplan: FAIL {item}: further failures of this kind are counted only")

    def note(self, message):
        print(f"check_floorplan: {message}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    settings, tcl = read_settings(arguments.settings)
    sizes = {}
    directions = {}
    for lef in (settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]):
        read_lef(lef, sizes, directions)
    grid = manufacturing_grid(settings["tech_lef"])
    design = read_def(arguments.def_file)
    check = Check()
    components = design["components"]
    die_left, die_bottom, die_right, die_top = design["die"]
    tolerance = 1e-6

    # outline
    aspect = (die_right - die_left) / (die_top - die_bottom)
    target_aspect = float(settings["die_aspect"])
    check.note(f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, aspect {aspect:.4f}")
    if abs(aspect - target_aspect) > 0.005 * target_aspect:
        check.fail("outline", f"die aspect {aspect:.4f}, not {target_aspect}")
    if not design["rows"]:
        check.fail("outline", "no rows")
        return finish(check)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[3] * row[5] for row in design["rows"]),
            max(row[1] + sizes[row[2]][1] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        check.fail("utilization", f"no LEF size for {', '.join(missing[:5])}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if c["master"] in sizes and "__fill" not in c["master"] and "__decap" not in c["master"])
    utilization = 100.0 * used / core_area
    check.note(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, utilization {utilization:.2f}%")
    low = float(settings["utilization"]) - 0.5
    high = float(settings["placed_utilization_max"])
    if not low <= utilization <= high:
        check.fail("utilization", f"{utilization:.2f}% is outside {low:.1f}% to {high:.1f}%")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        check.fail("placement", f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
        return finish(check)

    # macros
    sram = settings["sram_master"]
    macros = sorted((name for name, c in components.items() if c["master"] == sram), key=natural)
    source = [name for name in macros if fnmatch.fnmatchcase(name, settings["source_bank_pattern"])]
    accum = [name for name in macros if fnmatch.fnmatchcase(name, settings["accum_bank_pattern"])]
    if len(source) != 8 or len(accum) != 2:
        check.fail("macros", f"{len(source)} source and {len(accum)} accumulation banks, not 8 and 2")
    expected = dict(zip(source, ["N"] * 4 + ["FS"] * 4))
    expected.update(zip(accum, ["FS", "N"]))
    pitch = float(settings["macro_top_pitch"])
    offset = float(settings["macro_top_offset"])
    boxes = {}
    for name in macros:
        component = components[name]
        box = box_of(component, sizes)
        boxes[name] = box
        check.note(f"macro {name} {component['orient']} at {box[0]:.2f} {box[1]:.2f}")
        if name in expected and component["orient"] != expected[name]:
            check.fail("orientation", f"{name} is {component['orient']}, not {expected[name]}")
        if component["status"] != "FIXED":
            check.fail("macros", f"{name} is {component['status']}, not FIXED")
        for value in box[:2]:
            if abs(value / grid - round(value / grid)) > tolerance:
                check.fail("macros", f"{name} at {box[0]} {box[1]} is off the {grid} um grid")
        remainder = (box[3] - offset) % pitch
        if min(remainder, pitch - remainder) > 0.01:
            check.fail("macros", f"{name} top edge {box[3]:.2f} is not {offset} um above a multiple of {pitch} um")
        if box[0] < core[0] - tolerance or box[1] < core[1] - tolerance or box[2] > core[2] + tolerance or box[3] > core[3] + tolerance:
            check.fail("macros", f"{name} leaves the core")
    for first in macros:
        for second in macros:
            if first < second and overlap(boxes[first], boxes[second]):
                check.fail("macros", f"{first} overlaps {second}")

    # channels between banks, with soft blockages over them
    channel = float(settings["macro_channel"])
    site = design["rows"][0][5]
    channels = []
    for row in (source[:4], source[4:]):
        for left, right in zip(row, row[1:]):
            channels.append((boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3]))
    if len(accum) == 2:
        low_box, high_box = sorted((boxes[name] for name in accum), key=lambda box: box[1])
        channels.append((low_box[0], low_box[3], low_box[2], high_box[1]))
    for box in channels:
        width = min(box[2] - box[0], box[3] - box[1])
        if width < channel - tolerance or width > channel + pitch + site:
            check.fail("channels", f"channel at {box[0]:.2f} {box[1]:.2f} is {width:.2f} um, not {channel} um")
        covered = any(soft and blockage[0] <= box[0] + tolerance and blockage[1] <= box[1] + tolerance
                      and blockage[2] >= box[2] - tolerance and blockage[3] >= box[3] - tolerance
                      for soft, blockage in design["blockages"])
        if not covered:
            check.fail("keep-out", f"channel at {box[0]:.2f} {box[1]:.2f} has no soft placement blockage")

    # halos
    halo = float(settings["macro_halo"])
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = [name for name, c in components.items()
                 if c["master"] != sram and c["master"] in sizes
                 and any(overlap(box_of(c, sizes), keepout) for keepout in keepouts)]
    if intruders:
        check.fail("keep-out", f"{len(intruders)} cells inside a macro halo, such as {intruders[0]}")

    # pin sides
    pins = design["pins"]
    group_list = tcl.splitlist(settings["pin_groups"])
    grouped = set()
    top_row_east = max((boxes[name][2] for name in source[4:]), default=die_right) + halo
    bottom = sorted((boxes[name] for name in source[:4]), key=lambda box: box[0])
    centre = (bottom[1][2] + halo, bottom[2][0] - halo) if len(bottom) == 4 else (die_left, die_right)
    sides = {
        "west": lambda x, y: abs(x - die_left) < tolerance,
        "east": lambda x, y: abs(x - die_right) < tolerance,
        "north_east": lambda x, y: abs(y - die_top) < tolerance and x >= top_row_east - tolerance,
        "south_centre": lambda x, y: abs(y - die_bottom) < tolerance and centre[0] - tolerance <= x <= centre[1] + tolerance,
    }
    ordered_groups = tcl.splitlist(settings["ordered_pin_groups"])
    for index in range(0, len(group_list), 3):
        group, side, patterns = group_list[index], group_list[index + 1], tcl.splitlist(group_list[index + 2])
        members = [name for name in pins if pins[name]["use"] not in ("POWER", "GROUND") and matches(name, patterns)]
        if group in ordered_groups:
            check_order(check, group, side, patterns, members, pins)
        if not members:
            check.fail("pin side", f"the {group} group has no pin")
        if side not in sides:
            check.fail("pin side", f"the {group} group names no known side ({side})")
            continue
        for name in members:
            grouped.add(name)
            for layer, x0, y0, x1, y1 in pins[name]["shapes"] or [(None, None, None, None, None)]:
                if layer is None:
                    check.fail("pin side", f"{name} is not placed")
                    continue
                edge_x = x0 if abs(x0 - die_left) < tolerance else x1
                edge_y = y0 if abs(y0 - die_bottom) < tolerance else y1
                if not sides[side](edge_x, edge_y):
                    check.fail("pin side", f"{name} of the {group} group is not on the {side} side")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                on_edge = abs(x0 - die_left) < tolerance or abs(x1 - die_right) < tolerance
                if layer != settings["die_strap_layer"] or not on_edge:
                    check.fail("pin side", f"supply pin {name} on {layer} at {x0:.2f} {y0:.2f} is not a west or east strap end")
        elif name not in grouped:
            check.fail("pin side", f"{name} is in no pin group")

    # routing layers
    layer_names = ["met1", "met2", "met3", "met4", "met5"]
    low_layer, high_layer = settings["signal_layers"].split("-")
    if (low_layer, high_layer) != ("met1", "met4"):
        check.fail("routing layers", f"signals route on {settings['signal_layers']}, not met1-met4")
    allowed = layer_names[layer_names.index(low_layer):layer_names.index(high_layer) + 1]
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer, *_ in pin["shapes"]:
                if layer not in allowed:
                    check.fail("routing layers", f"pin {name} is on {layer}")
    for layer, names in design["routed_layers"].items():
        if layer.startswith("met") and layer not in allowed:
            check.fail("routing layers", f"{len(names)} signal nets use {layer}")

    check_scan(check, settings, tcl, design, directions)
    return finish(check)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_order(names):
    single = sorted(name for name in names if not re.search(r"\[\d+\]$", name))
    bits = [re.match(r"(.*)\[(\d+)\]$", name) for name in names]
    bits = sorted((bit.group(1), int(bit.group(2)), bit.group(0)) for bit in bits if bit)
    return single + [name for _, _, name in bits]


# ordered groups run northwards on the west and east edges, eastwards on the others
def check_order(check, group, side, patterns, members, pins):
    expected = []
    for pattern in patterns:
        expected += port_order([name for name in members if fnmatch.fnmatchcase(name, pattern) and name not in expected])
    axis, direction = (1, "north") if side in ("west", "east") else (0, "east")
    position = {}
    for name in expected:
        if pins[name]["shapes"]:
            box = pins[name]["shapes"][0][1:]
            position[name] = (box[axis] + box[axis + 2]) / 2
    placed = [name for name in expected if name in position]
    for before, after in zip(placed, placed[1:]):
        if position[after] <= position[before]:
            check.fail("pin order", f"{after} of the {group} group is not {direction} of {before}")


def check_scan(check, settings, tcl, design, directions):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    loads = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master")
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def is_scan(instance):
        return re.search(r"__s(e)?df", components[instance]["master"]) is not None

    outputs = defaultdict(list)
    for (master, pin), direction in directions.items():
        if direction == "OUTPUT":
            outputs[master].append(pin)

    def inverts(instance):
        master = components[instance]["master"]
        if not re.search(r"__(buf|clkbuf|bufbuf|inv|clkinv|bufinv|dlygate|dlymetal|clkdlybuf)", master):
            return None
        return "inv" in master

    def clock_port(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            following = None
            for name in ("CLK", "A"):
                following = pin_net.get((instance, name))
                if following:
                    break
            if not following:
                return None
            net = following
        return None

    # the gate that holds a scan output at 0 outside test mode
    def gated_by_enable(instance):
        if not re.search(r"__and2_", components[instance]["master"]) or (instance, "X") not in pin_net:
            return False
        return clock_port(pin_net.get((instance, "B"))) == settings["scan_out_enable"]

    # loads reached through buffers and inverters, with the number of inversions on the way
    def next_flops(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    found.append(("PIN", pin, inversions))
                elif pin == "SCD" and is_scan(instance):
                    found.append((instance, pin, inversions))
                elif pin == "A" and inverts(instance) is not None:
                    master = components[instance]["master"]
                    output = pin_net.get((instance, outputs[master][0])) if outputs[master] else None
                    if output:
                        queue.append((output, inversions + inverts(instance)))
                elif pin == "A" and gated_by_enable(instance):
                    queue.append((pin_net[(instance, "X")], inversions))
        return found

    plain_patterns = tcl.splitlist(settings["scan_plain_flops"])
    core_chains = int(settings["scan_core_chains"])
    axi_chain = int(settings["scan_axi_chain"])
    lengths = {}
    chained = set()
    for index in range(axi_chain + 1):
        clock = settings["scan_axi_clock"] if index == axi_chain else settings["scan_core_clock"]
        start = design["pins"].get(f"scan_in[{index}]")
        if start is None:
            check.fail("chains", f"no port scan_in[{index}]")
            continue
        net = start["net"]
        chain = []
        while True:
            following = [entry for entry in next_flops(net) if entry[0] != "PIN" or entry[1].startswith("scan_out")]
            if len(following) != 1:
                check.fail("chains", f"chain {index} branches or stops after {len(chain)} flops, at {following[:3]}")
                break
            instance, pin, inversions = following[0]
            if inversions % 2:
                check.fail("chains", f"chain {index} inverts ahead of {pin if instance == 'PIN' else instance}")
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    check.fail("chains", f"chain {index} ends at {pin}")
                break
            if instance in chained or len(chain) > len(components):
                check.fail("chains", f"chain {index} loops at {instance}")
                break
            chain.append(instance)
            chained.add(instance)
            port = clock_port(pin_net.get((instance, "CLK")))
            if port != clock:
                check.fail("chains", f"chain {index} holds {instance}, clocked from {port}, not {clock}")
                break
            net = pin_net.get((instance, "Q"))
            if net is None:
                check.fail("chains", f"chain {index} stops at {instance}, whose Q is open")
                break
        lengths[index] = len(chain)
        if chain and matches(chain[-1], plain_patterns):
            check.fail("chains", f"chain {index} ends on the synchronizer stage {chain[-1]}")
        if not chain:
            check.fail("chains", f"chain {index} is empty")
    check.note("chain lengths " + " ".join(f"{index}:{length}" for index, length in sorted(lengths.items())))
    core = [lengths.get(index, 0) for index in range(core_chains)]
    if core and max(core) - min(core) > 1:
        check.fail("chains", f"core chains range from {min(core)} to {max(core)} flops")
    if lengths.get(axi_chain, 0) > max(core, default=0):
        check.fail("chains", f"the axi chain ({lengths.get(axi_chain)}) is longer than the core chains")

    flops = [name for name, c in components.items() if re.search(r"__s?e?df", c["master"])]
    for name in flops:
        if matches(name, plain_patterns):
            if is_scan(name):
                check.fail("chains", f"synchronizer stage {name} is a scan flop")
        elif not is_scan(name):
            check.fail("chains", f"{name} is not a scan flop")
        elif name not in chained:
            check.fail("chains", f"scan flop {name} is in no chain")


def finish(check):
    if check.failures:
        counts = ", ".join(f"{item} {count}" for item, count in check.counts.items())
        print(f"check_floorplan: {len(check.failures)} failures ({counts})")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
