#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
SRAM_LEF = ROOT / "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
SRAM_MODELS = sorted((ROOT / "tb/models").glob("*.v"))
TESTBENCH = ROOT / "checks/scan_shift_tb.sv"
CHAINS = 9

SCAN_FLOP = re.compile(r"__s\w*df\w*_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w*_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
OUTPUT_GATE = re.compile(r"__and2_\d+$")
PHYSICAL = ["sky130_fd_sc_hd__tap*", "sky130_fd_sc_hd__fill_*", "sky130_fd_sc_hd__decap_*", "sky130_ef_sc_hd__decap_*"]

WRITE_NETLIST = """
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef {sram_lef}
read_def {def_file}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    foreach pattern {{{physical}}} {{
      if {{[string match $pattern [$master getName]]}} {{ lappend physical [$master getName] }}
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def netlist_from_def(def_file, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST.format(sram_lef=SRAM_LEF, def_file=def_file.resolve(), netlist=netlist,
                                           physical=" ".join(PHYSICAL)))
    log = work / "write_netlist.log"
    with log.open("w") as stream:
        done = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)],
                              stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write a netlist from {def_file}; see {log}")
    return netlist


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = re.search(r"\bmodule\s+compounder\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} has no module compounder")
    cells = {}
    aliases = {}
    ports = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in re.split(r"\s*,\s*", declared.group(5).strip()):
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declared.group(1)
                else:
                    ports[name] = declared.group(1)
            continue
        if words[0] in ("wire", "reg", "module"):
            continue
        if words[0] == "assign":
            assigned = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|\S+)", statement + " ")
            if not assigned:
                fail(f"cannot read '{statement[:80]}'")
            aliases[assigned.group(1).strip()] = assigned.group(2).strip()
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"cannot read '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", instance.group(3)):
            if net.strip():
                pins[pin] = net.strip()
        cells[instance.group(2).strip()] = (instance.group(1), pins)
    return cells, aliases, ports


def shown(name):
    return name.lstrip("\\")


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace_chains(cells, aliases, ports):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM"):
                continue
            loads[resolve(net, aliases)].append((name, pin))
    port_nets = defaultdict(list)
    for port, direction in ports.items():
        if direction == "output":
            port_nets[resolve(port, aliases)].append(port)

    def next_stop(net, chain):
        # buffers, delay cells and inverters may sit between one flop and the next
        found = []
        stack = [(resolve(net, aliases), 0, [])]
        visited = set()
        while stack:
            net, inverted, path = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if f"scan_out[{chain}]" in port_nets.get(net, []):
                found.append(("port", f"scan_out[{chain}]", inverted, path))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SCD" and SCAN_FLOP.search(master):
                    found.append(("flop", name, inverted, path))
                elif pin in ("A", "B") and OUTPUT_GATE.search(master):
                    # the gate that holds a scan output at 0 outside test mode; the simulation,
                    # with test_mode at 1, shows whether its other input lets the chain through
                    output = pins.get("X")
                    if output:
                        stack.append((resolve(output, aliases), inverted, path + [name]))
                elif pin == "A" and (BUFFER.search(master) or INVERTER.search(master)):
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        stack.append((resolve(output, aliases), inverted ^ bool(INVERTER.search(master)), path + [name]))
        return found

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.search(master)}
    chains = []
    used = set()
    for chain in range(CHAINS):
        if f"scan_in[{chain}]" not in ports:
            fail(f"the netlist has no port scan_in[{chain}]")
        net = f"scan_in[{chain}]"
        inverted = 0
        flops = []
        inserted = 0
        while True:
            stops = next_stop(net, chain)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
                fail(f"chain {chain}: after {where} the chain reaches {what}")
            kind, name, parity, path = stops[0]
            inverted ^= parity
            inserted += len(path)
            if kind == "port":
                break
            if name in used:
                fail(f"chain {chain}: {name} is reached twice")
            used.add(name)
            flops.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no Q connection")
        chains.append({"flops": flops, "inverted": inverted, "inserted": inserted})
    stray = sorted(scan_flops - used)
    if stray:
        fail(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")
    return chains


def clock_of(chain_index):
    return "axi_clk" if chain_index == CHAINS - 1 else "clk"


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a netlist")
    parser.add_argument("layout", type=Path, help="DEF or Verilog netlist written by the flow")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files} is the file list and {top} the testbench")
    parser.add_argument("--unit-delay", default="",
                        help="value of UNIT_DELAY in the cell models")
    args = parser.parse_args()

    if not args.layout.is_file():
        fail(f"{args.layout} does not exist")
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_from_def(args.layout, args.work) if args.layout.suffix == ".def" else args.layout
    cells, aliases, ports = read_netlist(netlist)
    chains = trace_chains(cells, aliases, ports)

    # chain order for the record
    with (args.work / "chains.txt").open("w") as stream:
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                stream.write(f"{index} {position} {shown(flop)}\n")

    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+inverted{index}={chain['inverted']}"]
    files = args.work / "files.f"
    files.write_text("\n".join([
        "-DFUNCTIONAL", f"-DUNIT_DELAY={args.unit_delay}",
        str(KIT / "verilog/primitives.v"), str(KIT / "verilog/sky130_fd_sc_hd.v"),
        *map(str, SRAM_MODELS), str(netlist.resolve()), str(TESTBENCH), *plusargs]) + "\n")

    command = [word.format(files=files.resolve(), top="scan_shift_tb") for word in shlex.split(args.simulate)]
    log = args.work / "simulation.log"
    with log.open("w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=args.work)
    text = log.read_text(errors="replace")

    results = {}
    for index, checked, errors, unknown in re.findall(r"^chain (\d+) checked (\d+) errors (\d+) unknown (\d+)$", text, re.M):
        results[int(index)] = (int(checked), int(errors), int(unknown))

    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverted':>8} {'buffers':>7} {'bits':>6} {'wrong':>6} {'unknown':>7}")
    failed = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        checked, errors, unknown = results.get(index, (0, 0, 0))
        print(f"{index:>5} {clock_of(index):>8} {length:>6} {chain['inverted']:>8} {chain['inserted']:>7} "
              f"{checked:>6} {errors:>6} {unknown:>7}")
        expected = 4 * length + 2
        if index not in results:
            failed.append(f"chain {index} reported nothing")
        elif errors or unknown or checked != expected:
            failed.append(f"chain {index}: {errors} wrong and {unknown} unknown of {checked} bits, {expected} expected")
    plain = sorted(name for name, (master, _) in cells.items() if PLAIN_FLOP.search(master))
    print(f"total {sum(len(chain['flops']) for chain in chains)} scan flops in {len(chains)} chains, "
          f"{len(plain)} flops outside them")
    for name in plain:
        print(f"  outside: {shown(name)}")
    if done.returncode != 0:
        failed.append(f"the simulator exited with {done.returncode}; see {log}")
    if "SCAN SHIFT PASS" not in text:
        failed.append(f"the testbench gave no pass; see {log}")
    for message in failed:
        print(f"scan_shift: FAIL {message}")
    if failed:
        sys.exit(1)
    print("scan_shift: pass")


if __name__ == "__main__":
    main()
