#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELLS = PDK / "libs.ref/sky130_fd_sc_hd"
MACROS = PDK / "libs.ref/sky130_sram_macros"
RC_RULES = PDK / "libs.tech/openlane"

SLOW_LIB = CELLS / "lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = MACROS / f"lib/{SRAM}_TT_1p8V_25C.lib"
SRAM_LEF = MACROS / f"lef/{SRAM}.lef"
CELL_LEF = CELLS / "lef/sky130_fd_sc_hd.lef"
DIODE = "sky130_fd_sc_hd__diode_2"

# The SRAM view characterizes its input pins only up to 0.04 ns of slew and limits its address and mask
# buses to that figure, which no cell meets. The copy holds every input pin, the two clocks included, to
# this limit instead. A buf_16 or buf_12 next to a pin drives its 6.9 fF over the 15 to 20 um of wire that pin
# access needs at 0.06 to 0.08 ns at ss_100C_1v60, for any input slew up to the design's 0.75 ns. The limit
# is about twice that, so that repair_design meets it with the buffer sizes and the distances from the
# pin that placement leaves, and on placement and global-route estimates that read extraction up to 15%
# low. The SRAM's setup, hold and clock-to-output tables are then extrapolated 3.75 times past their last
# point (they are flat in slew), where the view dropped to 0.75 ns asked for almost 19 times.
SRAM_PIN_SLEW = 0.15

CLOCK_LAYERS = ["met3", "met4"]

# one layer each way for signal wires before routing
ESTIMATE_LAYERS = ["met2", "met3"]

# routing layers as the extraction rules number them
RULE_LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}
VIA_LAYERS = ["mcon", "via", "via2", "via3", "via4"]

# The pitch model puts a neighbour on either side of every wire. Routed nets of this block have fewer,
# and the model read them 10 to 16% high on met1 to met3 against extraction with the max rules. Each
# factor was then fitted on the routed block so that the median error of the nets carried mostly by its
# layer is zero. Those nets on met4 also carry lower-layer wire, which the smaller factors read low, so
# met4 ends above 1. Resistance is the rules' own and is not scaled.
CAPACITANCE_FIT = {"met1": 0.846, "met2": 0.919, "met3": 0.882, "met4": 1.081}

# spacing for a rule on long nets, at which whether a neighbour runs beside a wire moves its capacitance by
# about a tenth at most
RULE_LAYERS_LONG = ["met2", "met3", "met4"]
RULE_SPREAD = 0.125

# cell classes
# and2_0 breaks npc.2 against the cell above or below it in the next row, which DRC found twice
# on the first routed blocks
BARRED = [r"lpflow_", r"probe", r"and2_0$"]
ANTENNA = [r"diode_"]
HOLD = [r"dlygate", r"dlymetal", r"clkdlybuf"]
CLOCK = [r"clkbuf_", r"clkinv_", r"clkinvlp_"]


def library_cells(path):
    names = []
    for line in path.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if found:
            names.append(found.group(1))
    return sorted(set(names))


def matching(names, patterns):
    return [name for name in names if any(re.search(rf"__{pattern}", name) for pattern in patterns)]


def write_list(path, names):
    path.write_text("".join(f"{name}\n" for name in names))


def write_cell_lists(out):
    names = library_cells(SLOW_LIB)
    barred = matching(names, BARRED)
    antenna = matching(names, ANTENNA)
    hold = matching(names, HOLD)
    clock = matching(names, CLOCK)
    if not (barred and antenna and hold and clock):
        sys.exit(f"setup: a cell class is empty in {SLOW_LIB}")

    # signal logic never uses any of these; each later step frees only its own class
    write_list(out / "dont_use.txt", barred + antenna + hold + clock)
    write_list(out / "antenna_cells.txt", antenna)
    write_list(out / "hold_cells.txt", hold)
    write_list(out / "clock_cells.txt", clock)
    return barred + antenna + hold + clock


def write_sram_lib(out):
    # The address and mask buses' 0.04 ns limit becomes SRAM_PIN_SLEW, and the other inputs, which the
    # view leaves to the design's limit, gain the same. For the clock pins this is a tightening that the
    # clock tree must meet.
    text = SRAM_LIB.read_text().splitlines(keepends=True)
    kept = []
    group = None
    replaced = added = 0
    for line in text:
        opened = re.match(r"\s*(bus|pin)\s*\(\s*(\w+)\s*\)", line)
        if opened:
            # a bus or a lone pin; the bit pins inside a bus, such as pin(din0[31:0]), don't match
            group = opened.group(2)
        if group and re.match(r"(addr|wmask)\d$", group) and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            kept.append(re.sub(r"0\.04", f"{SRAM_PIN_SLEW}", line))
            replaced += 1
            continue
        kept.append(line)
        if group and re.match(r"(din|csb|web|clk)\d$", group) and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            kept.append(f"{indent}max_transition : {SRAM_PIN_SLEW};\n")
            added += 1
    if replaced != 3:
        sys.exit(f"setup: expected 3 slew limits on address and mask buses in {SRAM_LIB}, found {replaced}")
    if added != 6:
        sys.exit(f"setup: expected 6 data, control and clock inputs without a slew limit in {SRAM_LIB}, found {added}")
    path = out / SRAM_LIB.name
    path.write_text("".join(kept))
    return path


def write_sram_lef(out):
    # The macro's view states no antenna figures, so repair can't see its gates. Each input pin gets
    # the gate area that lets the flow repair the nets into it.
    lines = SRAM_LEF.read_text().splitlines(keepends=True)
    result = []
    added = 0
    for line in lines:
        result.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            result.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            added += 1
    if added == 0:
        sys.exit(f"setup: no input pins in {SRAM_LEF}")
    path = out / SRAM_LEF.name
    path.write_text("".join(result))
    return path, added


def write_cell_lef(out):
    # The kit's view gives the diode's pin a gate area as large as its diffusion. Antenna checks then
    # count every diode as a gate and read a net's ratio several times too low. The copy keeps the
    # diffusion alone, as the diode has no gate.
    lines = CELL_LEF.read_text().splitlines(keepends=True)
    result = []
    macro = None
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if macro == DIODE and words[:1] == ["ANTENNAGATEAREA"]:
            dropped += 1
            continue
        result.append(line)
    if dropped != 1:
        sys.exit(f"setup: expected one gate area on {DIODE} in {CELL_LEF}, found {dropped}")
    path = out / CELL_LEF.name
    path.write_text("".join(result))
    return path


def parse_rules(path):
    tables = {}
    widths = {}
    key = None
    rows = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) >= 4 and words[3].isdigit():
            key = tuple(words[1:])
            rows = []
        elif words[0] == "DIST" and key:
            widths[key[0]] = float(words[-1])
        elif words[0] == "END" and key:
            tables[key] = rows
            key = None
        elif key and re.match(r"[0-9.]", words[0]):
            rows.append([float(word) for word in words])
    return tables, widths


def interpolate(rows, spacing, column):
    if spacing <= rows[0][0]:
        return rows[0][column]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    return rows[-1][column]


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if named:
            layer = named.group(1)
        found = re.match(r"\s*PITCH\s+([0-9.]+)", line)
        if found and layer in RULE_LAYERS.values():
            pitches[layer] = float(found.group(1))
    return pitches


def layer_rc(rules, pitches):
    # A minimum-width wire between two neighbours at the routing pitch, over the layer below and
    # under the layer above, with both couplings counted to ground. Resistance is the rules' own.
    tables, widths = parse_rules(rules)
    values = {}
    for index, layer in RULE_LAYERS.items():
        stacked = (str(index), "OVER", str(index - 1), "UNDER", str(index + 1))
        plain = (str(index), "OVER", str(index - 1))
        rows = tables.get(stacked) or tables[plain]
        resistance_rows = tables[(str(index), "RESOVER", "0")]
        spacing = pitches[layer] - widths[str(index)]
        coupling = interpolate(rows, spacing, 1)
        fringe = interpolate(rows, spacing, 2)
        values[layer] = ((fringe + 2 * coupling) * CAPACITANCE_FIT.get(layer, 1.0), resistance_rows[0][3])
    return values


def neighbour_cases(rows, spacing):
    # capacitance per um with no neighbour, one neighbour and two at the spacing; the last row of a table is
    # the spacing from which the rules count no coupling
    coupling = interpolate(rows, spacing, 1)
    fringe = interpolate(rows, spacing, 2)
    alone = rows[-1][2]
    return alone, (alone + fringe) / 2 + coupling, fringe + 2 * coupling


def write_long_net_rule(out):
    # The spacing of each layer is the narrowest row of the kit's max rules at which a wire's capacitance
    # changes by at most RULE_SPREAD between no neighbour and one on each side.
    tables, widths = parse_rules(RC_RULES / "rules.openrcx.sky130A.max.calibre")
    lines = [f"{'layer':<6} {'spacing':>8} {'none':>8} {'one':>8} {'both':>8} {'spread':>7}",
             f"{'':<6} {'um':>8} {'aF/um':>8} {'aF/um':>8} {'aF/um':>8} {'':>7}"]
    spacings = {}
    for index, layer in RULE_LAYERS.items():
        if layer not in RULE_LAYERS_LONG:
            continue
        rows = tables[(str(index), "OVER", str(index - 1), "UNDER", str(index + 1))]
        for row in rows[:-1]:
            alone, one, both = neighbour_cases(rows, row[0])
            spread = both / alone - 1
            lines.append(f"{layer:<6} {row[0]:>8.2f} {alone * 1e6:>8.1f} {one * 1e6:>8.1f} {both * 1e6:>8.1f} "
                         f"{spread:>7.1%}")
            if layer not in spacings and spread <= RULE_SPREAD:
                spacings[layer] = row[0]
        if layer not in spacings:
            sys.exit(f"setup: no spacing of the rules keeps {layer} within {RULE_SPREAD:.0%}")
    (out / "long_net_rule.txt").write_text("\n".join(lines) + "\n")
    pairs = " ".join(f"{layer} {spacing:.2f}" for layer, spacing in spacings.items())
    (out / "long_net_rule.tcl").write_text(f"set long_net_rule_spacing {{{pairs}}}\n")
    return spacings


def write_clock_rule(out):
    # Clock nets keep one free track beside them on their layers. The estimate takes the kit's capacitance of a
    # wire with a neighbour at that spacing on each side, averaged over the layers as the flow's own estimate
    # averages them, for each corner's rules.
    pitches = layer_pitches(CELLS / "techlef/sky130_fd_sc_hd__nom.tlef")
    spacings = {}
    lines = []
    for corner in ("max", "min"):
        tables, widths = parse_rules(RC_RULES / f"rules.openrcx.sky130A.{corner}.calibre")
        capacitances = []
        resistances = []
        for index, layer in RULE_LAYERS.items():
            if layer not in CLOCK_LAYERS:
                continue
            spacing = round(2 * pitches[layer] - widths[str(index)], 2)
            spacings[layer] = spacing
            rows = tables[(str(index), "OVER", str(index - 1), "UNDER", str(index + 1))]
            capacitances.append(neighbour_cases(rows, spacing)[2])
            resistances.append(tables[(str(index), "RESOVER", "0")][0][3])
        lines.append(f"dict set clock_rule_rc {corner} {{{sum(capacitances) / len(capacitances):.5e} "
                     f"{sum(resistances) / len(resistances):.5e}}}")
    pairs = " ".join(f"{layer} {spacing:.2f}" for layer, spacing in spacings.items())
    (out / "clock_rule.tcl").write_text(f"set clock_rule_spacing {{{pairs}}}\nset clock_rule_rc {{}}\n"
                                        + "\n".join(lines) + "\n")
    return spacings


def via_resistance(tech_lef):
    values = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if named:
            layer = named.group(1)
        found = re.match(r"\s*RESISTANCE\s+([0-9.eE+-]+)\s*;", line)
        if found and layer in VIA_LAYERS:
            values[layer] = float(found.group(1))
    return values


def write_rc(out):
    # cap in pF/um, resistance in kohm/um, as the Liberty units
    files = {}
    for corner in ("min", "nom", "max"):
        tech_lef = CELLS / f"techlef/sky130_fd_sc_hd__{corner}.tlef"
        values = layer_rc(RC_RULES / f"rules.openrcx.sky130A.{corner}.calibre", layer_pitches(tech_lef))
        vias = via_resistance(tech_lef)
        lines = []
        for layer, (capacitance, resistance) in values.items():
            lines.append(f"set_layer_rc -layer {layer} -capacitance {capacitance:.5e} -resistance {resistance:.5e}")
        for via in VIA_LAYERS:
            lines.append(f"set_layer_rc -via {via} -resistance {vias[via] / 1000:.5e}")
        lines.append(f"set_wire_rc -signal -layers {{{' '.join(ESTIMATE_LAYERS)}}}")
        lines.append(f"set_wire_rc -clock -layers {{{' '.join(CLOCK_LAYERS)}}}")
        path = out / f"rc_{corner}.tcl"
        path.write_text("\n".join(lines) + "\n")
        files[corner] = (path, values, vias)

    # the flow's own session, with the slow corner alone, and one with its slow and fast corners
    (out / "layer_rc.tcl").write_text(files["max"][0].read_text())
    lines = []
    for name, corner in (("slow", "max"), ("fast", "min")):
        _, values, vias = files[corner]
        for layer, (capacitance, resistance) in values.items():
            lines.append(f"set_layer_rc -corner {name} -layer {layer} -capacitance {capacitance:.5e} -resistance {resistance:.5e}")
        for via in VIA_LAYERS:
            lines.append(f"set_layer_rc -corner {name} -via {via} -resistance {vias[via] / 1000:.5e}")
        lines.append(f"set_wire_rc -corner {name} -signal -layers {{{' '.join(ESTIMATE_LAYERS)}}}")
        lines.append(f"set_wire_rc -corner {name} -clock -layers {{{' '.join(CLOCK_LAYERS)}}}")
    (out / "layer_rc_corners.tcl").write_text("\n".join(lines) + "\n")

    # Extraction takes each cut's resistance from the technology layers, which the platform's view leaves at 0.
    # The kit's figures go onto them, as sign-off puts them, so that the flow's extracted clock arrivals agree.
    lines = [f"[[ord::get_db_tech] findLayer {via}] setResistance {files['nom'][2][via]}" for via in VIA_LAYERS]
    (out / "cut_resistance.tcl").write_text("\n".join(lines) + "\n")
    return files


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: python3 flow/tech/setup.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    for path in (SLOW_LIB, SRAM_LIB, SRAM_LEF, CELL_LEF):
        if not path.is_file():
            sys.exit(f"setup: {path} is missing")

    barred = write_cell_lists(out)
    write_sram_lib(out)
    write_cell_lef(out)
    _, pins = write_sram_lef(out)
    write_rc(out)
    spacings = write_long_net_rule(out)
    write_clock_rule(out)
    print(f"setup: {len(barred)} cells barred from signal logic, {pins} macro input pins with gate area, in {out}")


if __name__ == "__main__":
    main()
