#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "compounder"
CLOCKS = ["clk", "axi_clk"]
SCAN_OUTPUTS = "scan_out"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_LIB = PDK / "libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
SRAM_LEF = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
CELL_DIR = PDK / "libs.ref/sky130_fd_sc_hd"


def netlist_of(layout, folder):
    # a placed database comes as DEF, which OpenROAD writes out as Verilog
    script = folder / "write_netlist.tcl"
    netlist = folder / "layout.v"
    script.write_text("\n".join([
        f"read_lef {CELL_DIR}/techlef/sky130_fd_sc_hd__nom.tlef",
        f"read_lef {CELL_DIR}/lef/sky130_fd_sc_hd.lef",
        f"read_lef {os.path.realpath(SRAM_LEF)}",
        f"read_def {layout}",
        f"write_verilog {netlist}",
    ]) + "\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        sys.exit(f"eqcheck: no netlist written from {layout}")
    return netlist


def without_port(text, port):
    # The port stays as a wire inside, so the logic that drove it is still compared where it is read.
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck: no module {TOP} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declared = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){port}\s*;", re.M)
    if not declared.search(text):
        sys.exit(f"eqcheck: no output declaration of {port}")
    return declared.sub(rf"\1wire\2{port};", text, count=1)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to the RTL. Only exit 0 passes.")
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--stages", default="build/synth/stages")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--design", default="design.json")
    options = parser.parse_args()

    # eqcheck refuses paths through links, so everything is named by its real path
    root = Path.cwd().resolve()
    work = Path(os.path.realpath(options.work))
    netlist = Path(os.path.realpath(options.netlist))
    sram_lib = Path(os.path.realpath(SRAM_LIB))
    design_file = root / options.design
    for path in (netlist, sram_lib, CELL_LIB, design_file):
        if not path.is_file():
            sys.exit(f"eqcheck: {path} is missing")

    # only an earlier job's folder is emptied
    if work.exists() and any(work.iterdir()):
        if not (work / "job.yaml").is_file():
            sys.exit(f"eqcheck: {work} holds other files; name an empty or earlier work folder")
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    design = json.loads(design_file.read_text())
    sources = [str(root / name) for name in design["files"]]
    includes = [word for folder in design.get("inc") or [] for word in ("-I", str(root / folder))]

    # reference without the scan outputs, which only the netlist drives
    reference = subprocess.run(
        ["gatesyn", "ref", "--top", TOP, "--lib", str(CELL_LIB), "--lib", str(sram_lib),
         "--remove-port", SCAN_OUTPUTS, "--findings", str(inputs / "ref.findings"),
         "-o", str(inputs / "ref.v"), *includes, *sources],
        cwd=work)
    if reference.returncode != 0:
        print(f"eqcheck: the reference was not written (exit {reference.returncode})")
        return 5

    # An x of the RTL (a read past an array's end, say) may take any value in the netlist.
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if open_values:
        print(f"eqcheck: the reference has {', '.join(open_values)}; x of the RTL is taken as free")

    if netlist.suffix == ".def":
        netlist = netlist_of(netlist, work)
    (inputs / "net.v").write_text(without_port(netlist.read_text(), SCAN_OUTPUTS))

    hints = []
    stages = Path(os.path.realpath(options.stages))
    if stages.is_dir():
        shutil.copytree(stages, inputs / "stages")
        hints = ["in/stages"]

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {TOP}",
        f"verilog_design2_top: {TOP}",
        f"liberty_files: ['{CELL_LIB}', '{sram_lib}']",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(CLOCKS)}]",
        # two related clocks: their crossings and pulses are left to timing and the crossing check
        "control_rule: off",
        # scan muxes pass functional data only with the enable low
        "constants: {scan_en: 0}",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "threads: 4",
        f"budget_wall_s: {options.wall}",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck: exit {result.returncode} ({'equal' if result.returncode == 0 else 'not proved'})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
