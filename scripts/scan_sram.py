#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sram.py  SRAM clock edges during scan shift
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CHAINS, LIBERTY_GROUPS, VT_TAGS, chains_from_def, chains_from_report

MACROS = 16
TIME_LIMIT = 600
PROBE_LINE = re.compile(r"SRAM scan_sram_tb\.dut\.\\?(\S+?) ?\.u_scan_probe edges (\d+) high (\d+) unknown (\d+) "
                        r"cycles high (\d+) unknown (\d+)")


def fail(message):
    print(f"FAIL scan sram: {message}")
    print("SCAN SRAM FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def prepare_models(work, lib_dir, project, netlist_text):
    cell_dir = work / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for vt in VT_TAGS:
        target = cell_dir / f"cells_{vt}.v"
        reads = "; ".join(f"read_liberty -ignore_miss_func {lib_dir}/asap7sc7p5t_{group.format(vt=vt)}"
                          for group in LIBERTY_GROUPS)
        result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {target}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"no cell models from Liberty: {result.stderr.strip()[:200]}")
        files.append(target)

    # The clock gate has no function in Liberty. Repair can upsize it, so
    # every size and Vt in the netlist gets the model of ICGx1.
    gate = (project / "rtl/models/ICGx1_ASAP7_75t_R.sv").read_text()
    used = {}
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        used[master] = used.get(master, False) or bool(body.strip())
    for master in sorted(used):
        if re.fullmatch(r"ICG\w+_ASAP7_75t_(?:R|L|SL)", master):
            gate_file = cell_dir / f"{master}.sv"
            gate_file.write_text(re.sub(r"\bICGx1_ASAP7_75t_R\b", master, gate))
            files.append(gate_file)

    defined = set()
    for model in files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))

    # Physical cells (taps, fill, decap) have no model and no connections
    stubs = []
    missing = []
    for master, connected in sorted(used.items()):
        if master in defined or master.startswith("fakeram_") or master == "bfr":
            continue
        if connected:
            missing.append(master)
        else:
            stubs.append(f"module {master} ();\nendmodule\n")
    if missing:
        fail("no model for " + ", ".join(missing))
    stub_file = cell_dir / "physical_cells.v"
    stub_file.write_text("".join(stubs))
    files.append(stub_file)
    return files


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def read_probes(lines):
    probes = {}
    for line in lines:
        if not line.startswith("SRAM "):
            continue
        match = PROBE_LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line '{line.strip()}'")
        name = match.group(1)
        if name in probes:
            fail(f"two reports for {name}")
        probes[name] = tuple(int(value) for value in match.groups()[1:])
    return probes


def print_table(macros, probes):
    headings = ("Edges", "Edges ce_in 1", "Edges ce_in X", "Cycles ce_in 1", "Cycles ce_in X")
    width = max(len(name) for name in macros)
    rule = "  ".join(["-" * width] + ["-" * len(heading) for heading in headings])
    print(rule)
    print("  ".join([f"{'Macro':<{width}}"] + list(headings)))
    print(rule)
    for name in macros:
        print("  ".join([f"{name:<{width}}"] + [f"{value:>{len(heading)}}"
                                                 for value, heading in zip(probes[name], headings)]))
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="scan chain report of the flow")
    parser.add_argument("--def", dest="def_file", help="DEF with SCANCHAINS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--project", default=".")
    parser.add_argument("--simulator", required=True, help="command that runs WORK/files.f")
    args = parser.parse_args()

    project = Path(args.project).resolve()
    work = Path(os.path.abspath(args.work))
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} missing")
    file_list = work / "files.f"
    command = shlex.split(args.simulator)
    if str(file_list) not in command:
        fail(f"the simulator command does not read {file_list}")

    # Macros
    netlist_text = netlist.read_text()
    macros = sorted(name.lstrip("\\") for name in
                    re.findall(r"^\s*fakeram_256x(?:64|128)\s+(\\\S+|\w+)\s*\(", netlist_text, re.M))
    if len(macros) != MACROS:
        fail(f"{len(macros)} SRAM macros in {netlist}, {MACROS} expected")

    # Shift length
    lengths = {}
    source = None
    if args.report and Path(args.report).is_file():
        lengths, _ = chains_from_report(args.report)
        source = args.report
    elif args.def_file and Path(args.def_file).is_file():
        lengths, _ = chains_from_def(args.def_file)
        source = args.def_file
    if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) == 0:
        fail(f"no length for every chain (report {args.report}, DEF {args.def_file})")
    longest = max(lengths.values())

    # Twice the longest chain, so that every flip-flop holds random data for
    # a whole chain length after the X start has been shifted out
    cycles = 2 * longest
    print(f"chain lengths from {source}: longest {longest}, {cycles} shift cycles")

    # Build and run
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = prepare_models(work, Path(flow_home) / "platforms/asap7/lib/NLDM", project, netlist_text)
    sources = [project / "tb/scan_sram_tb.sv", netlist.resolve(),
               project / "rtl/models/fakeram_256x64.sv", project / "rtl/models/fakeram_256x128.sv", *models]
    file_list.write_text("".join(f"{path}\n" for path in sources) + f"+cycles={cycles}\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIME_LIMIT} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}, see {work / 'run.log'}")
    lines = result.stdout.splitlines()
    if f"SCAN SRAM DONE cycles {cycles}" not in lines:
        fail(f"simulation did not finish its {cycles} shift cycles, see {work / 'run.log'}")
    for line in lines:
        if line.startswith("FAIL"):
            fail(line)

    # Results
    probes = read_probes(lines)
    if sorted(probes) != macros:
        fail(f"probes report {len(probes)} macros, not the {MACROS} of the netlist: "
             + ", ".join(sorted(set(macros) ^ set(probes))))
    print_table(macros, probes)
    first_edges = [line for line in lines if line.startswith("  first edge")]
    for line in first_edges[:4]:
        print(line)
    failures = 0
    for name in macros:
        high, unknown = probes[name][1:3]
        if high or unknown:
            print(f"FAIL {name}: {high} clock edges with ce_in high, {unknown} with ce_in unknown in shift")
            failures += 1
    active = [name for name in macros if probes[name][3] > 0]
    print(f"ce_in high in shift on {len(active)} of {len(macros)} macros")
    if not active:
        print("FAIL scan sram: ce_in never high in shift, so the run shows nothing")
        failures += 1
    print("SCAN SRAM PASS" if failures == 0 else "SCAN SRAM FAIL")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
