#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Builds and runs the scan shift simulation
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
VT_TAGS = ("R", "L", "SL")


def fail(message):
    print(f"FAIL scan flush: {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain lengths and members
# ----------------------------------------------------------------------------
def chains_from_report(path):
    lengths = {}
    members = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)", line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = int(match.group(2))
            members[chain] = []
        elif chain is not None and line.strip():
            members[chain].append(line.split()[0].replace("\\", ""))
    return lengths, members


def chains_from_def(path):
    text = Path(path).read_text()
    section = re.search(r"^SCANCHAINS\s+\d+\s*;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        return {}, {}
    lengths = {}
    members = {}
    for order, chain in enumerate(re.findall(r"^\s*-\s+(.*?);", section.group(1), re.S | re.M)):
        start = re.search(r"\+\s*START\s+PIN\s+scan_in\\?\[(\d+)\\?\]", chain)
        index = int(start.group(1)) if start else order
        members[index] = []
        for part in re.findall(r"\+\s*(?:FLOATING|ORDERED)(.*?)(?=\+|$)", chain, re.S):
            members[index] += [name.replace("\\", "") for name in re.findall(r"(\S+)(?:\s*\([^)]*\))+", part)]
        lengths[index] = len(members[index])
    return lengths, members


# The chain list must come from the simulated netlist. A list of another
# layout gives lengths that fail as a short or long chain, far from the cause.
def check_members(netlist, lengths, members, source):
    flops = {name.lstrip("\\") for name in
             re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M)}
    for chain in sorted(members):
        if len(members[chain]) != lengths[chain]:
            fail(f"chain {chain} of {source} has length {lengths[chain]} and {len(members[chain])} flip-flops")
    listed = [name for chain in sorted(members) for name in members[chain]]
    absent = [name for name in listed if name not in flops]
    if absent:
        fail(f"{len(absent)} of {len(listed)} flip-flops in {source} not in the netlist {netlist}, "
             f"first {absent[0]}")
    unlisted = flops - set(listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flip-flops of the netlist {netlist} in no chain of {source}, "
             f"first {sorted(unlisted)[0]}")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Models come from the typical Liberty through Yosys, because the kit's UDP
# models let a bit race through several flip-flops on one edge at zero delay
LIBERTY_GROUPS = ("INVBUF_{vt}VT_TT_nldm_220122.lib.gz", "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
                  "AO_{vt}VT_TT_nldm_211120.lib.gz", "OA_{vt}VT_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}VT_TT_nldm_220123.lib")


def prepare_models(work, lib_dir, project, netlist):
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

    used = {}
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", netlist.read_text(), re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        used[master] = used.get(master, False) or bool(body.strip())

    # The clock gate has no function in Liberty. Repair can upsize it, so
    # every size in the netlist gets the model of ICGx1.
    gate = (project / "rtl/models/ICGx1_ASAP7_75t_R.sv").read_text()
    gates = {f"ICGx1_ASAP7_75t_{vt}" for vt in VT_TAGS}
    gates.update(master for master in used if re.fullmatch(r"ICG\w+_ASAP7_75t_(?:R|L|SL)", master))
    for master in sorted(gates):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="scan chain report of the flow")
    parser.add_argument("--def", dest="def_file", help="DEF with SCANCHAINS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--project", default=".")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--models-only", action="store_true", help="write the cell models and their list")
    args = parser.parse_args()

    project = Path(args.project).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} missing")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = prepare_models(work, Path(flow_home) / "platforms/asap7/lib/NLDM", project, netlist)
    if args.models_only:
        (work / "models.f").write_text("".join(f"{model}\n" for model in models))
        return

    # Lengths
    lengths = {}
    members = {}
    if args.report and Path(args.report).is_file():
        lengths, members = chains_from_report(args.report)
        source = args.report
    elif args.def_file and Path(args.def_file).is_file():
        lengths, members = chains_from_def(args.def_file)
        source = args.def_file
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"no length for every chain (report {args.report}, DEF {args.def_file})")
    check_members(netlist, lengths, members, source)
    print(f"chain lengths from {source}: " + " ".join(str(lengths[c]) for c in range(CHAINS)))
    length_file = work / "lengths.hex"
    length_file.write_text("".join(f"{lengths[c]:x}\n" for c in range(CHAINS)))

    # Build
    sources = [project / "tb/scan_flush_tb.sv", netlist.resolve(),
               project / "rtl/models/fakeram_256x64.sv", project / "rtl/models/fakeram_256x128.sv"]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "scan_flush_tb", "--Mdir", str(work / "obj"),
             "-j", str(args.threads), "--build-jobs", str(args.threads), "-CFLAGS", "-O1",
             *map(str, sources), *map(str, models)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"simulation build failed, see {work / 'build.log'}")

    # Run
    run = [str(work / "obj/Vscan_flush_tb"), f"+lengths={length_file}", "+verilator+rand+reset+2",
           "+verilator+seed+7"]
    result = subprocess.run(run, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    print("\n".join(lines))
    if result.returncode != 0 or "SCAN FLUSH PASS" not in lines or any(l.startswith("FAIL") for l in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
