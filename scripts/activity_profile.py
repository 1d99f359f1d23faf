#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# activity_profile.py  SRAM and register activity of the workload run
# ----------------------------------------------------------------------------
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

WRAPPER = "bfr_profile_top"
BENCH_INSTANCE = "tb"
DUT_INSTANCE = "dut"
REPORT_BANKS = "u_rbuf.g_bank[{}].u_sram.u_macro"
MAP_BANKS = "u_pmap.g_bank[{}].u_sram.u_macro"
USERS = 8
TOP_GROUPS = 15
RUN_LIMIT_S = 600
ELEMENT = re.compile(r"(\[\d+\])+$")
X_OR_Z = str.maketrans("xXzZ", "0000")
TIME_UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL activity profile: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Register list from the elaborated RTL
# ----------------------------------------------------------------------------
def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


def elaborate(design, models, work):
    """Flip-flop groups of the RTL with their clocks, from a Yosys elaboration."""
    blackboxes = [name for model in models for name in module_names(model)]
    netlist = work / "registers.json"
    words = ["read_slang", "--ignore-assertions", "--no-implicit-memories", "--top", design["top"]]
    for name in blackboxes:
        words += ["--blackboxed-module", name]
    for folder in design["inc"]:
        words += ["-I", folder]
    for define in design.get("defines") or []:
        words += ["-D", define]
    words += [str(model) for model in models] + design["files"]
    script = f"{' '.join(shlex.quote(word) for word in words)}; proc; write_json {netlist}"
    with open(work / "elaborate.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"elaboration of the RTL failed, see {work / 'elaborate.log'}")

    module = json.loads(netlist.read_text())["modules"][design["top"]]
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for offset, bit in enumerate(net["bits"]):
            names[bit].append((name, offset))

    def public(bit):
        return [name for name, _ in names.get(bit, []) if "$" not in name]

    # Port connections are buffers, which a clock is followed through
    through = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$buf", "$pos"):
            for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                through[sink] = source

    def source_of(bit):
        while bit in through:
            bit = through[bit]
        return bit

    # Clock sources: top clock ports and the outputs of clock gate cells
    clock_of = {}
    for clock in design["clocks"]:
        for bit in module["ports"][clock["port"]]["bits"]:
            clock_of[bit] = (clock["port"], "")
    macros = set(design.get("macros") or [])
    for cell in module["cells"].values():
        if cell["type"] in blackboxes and cell["type"] not in macros:
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        gated = [name for name in public(bit) if not name.endswith("." + port)]
                        clock_of[bit] = ((gated or public(bit))[0], "gated")

    # Loads, to set aside the blocking temporaries of unnamed blocks
    loaded = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") == "input":
                loaded.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] == "output":
            loaded.update(port["bits"])

    registers = {}
    temporaries = 0
    for cell in module["cells"].values():
        if not re.match(r"\$_?(a|s|al|ad|sd)?dff", cell["type"]):
            continue
        if not cell["parameters"].get("CLK_POLARITY", "1").endswith("1"):
            fail(f"a flip-flop of {public(cell['connections']['Q'][0])} samples on the falling edge")
        clock_bit = source_of(cell["connections"]["CLK"][0])
        if clock_bit not in clock_of:
            fail(f"clock of {public(cell['connections']['Q'][0]) or 'an unnamed register'} "
                 f"is neither a clock port nor a clock gate output")
        for bit in cell["connections"]["Q"]:
            owners = public(bit)
            if not owners:
                if bit in loaded:
                    fail(f"flip-flop {names.get(bit)} has no name of the RTL and is read")
                temporaries += 1
                continue
            name = owners[0]
            entry = registers.setdefault(name, {"bits": 0, "clock": clock_of[clock_bit],
                                                "width": len(module["netnames"][name]["bits"])})
            if entry["clock"] != clock_of[clock_bit]:
                fail(f"register {name} has flip-flops on two clocks")
            entry["bits"] += 1
    # Storage that the profile does not count
    for cell in module["cells"].values():
        kind = cell["type"]
        clocked_read = kind.startswith("$memrd") and int(cell["parameters"].get("CLK_ENABLE", "0"), 2)
        if "latch" in kind or kind in ("$sr", "$mem", "$mem_v2") or kind.startswith("$memwr") or clocked_read:
            fail(f"the RTL holds a {kind} ({cell.get('attributes', {}).get('src', 'no source')}), "
                 f"which the profile does not count")

    for name, entry in registers.items():
        if entry["bits"] != entry["width"]:
            fail(f"register {name}: {entry['bits']} of its {entry['width']} bits are flip-flops")
    others = {name for name in module["netnames"] if "$" not in name and name not in registers}
    return registers, others, temporaries


# ----------------------------------------------------------------------------
# Simulation with a waveform dump
# ----------------------------------------------------------------------------
def write_wrapper(work, registers, others, kept):
    """Dump wrapper around the bench, and the trace exclusions of the simulator."""
    wrapper = work / "profile_top.sv"
    wrapper.write_text(
        "// Generated by scripts/activity_profile.py\n"
        f"module {WRAPPER};\n"
        f"  bfr_tb {BENCH_INSTANCE} ();\n"
        "  string path;\n"
        "  initial begin\n"
        "    if (!$value$plusargs(\"profile_vcd=%s\", path))\n"
        "      path = \"activity.vcd\";\n"
        "    $dumpfile(path);\n"
        f"    $dumpvars(0, {BENCH_INSTANCE}.{DUT_INSTANCE});\n"
        "  end\n"
        "endmodule\n")

    # Nets that are neither registers, clocks nor resets are left out of the dump
    scope = f"{WRAPPER}.{BENCH_INSTANCE}.{DUT_INSTANCE}"
    keep = set(registers) | set(kept)
    lines = ["`verilator_config", "// Generated by scripts/activity_profile.py"]
    lines += [f'tracing_off -scope "{scope}.{name}"' for name in sorted(others - keep)]
    exclusions = work / "profile_top.vlt"
    exclusions.write_text("\n".join(lines) + "\n")
    return wrapper, exclusions


def simulate(design, models, work, verilate, threads, dump):
    registers, others, temporaries = elaborate(design, models, work)
    kept = {entry["clock"][0] for entry in registers.values()} | {c["port"] for c in design["clocks"]}
    kept |= {reset["port"] for reset in [design["reset"]] + (design.get("more_resets") or [])}
    wrapper, exclusions = write_wrapper(work, registers, others, kept)

    bench = design["bench"]
    build = shlex.split(verilate) + [
        "--binary", "--timing", "--trace", "--trace-max-width", "4096", "--trace-max-array", "64",
        "-Wno-fatal", "--top-module", WRAPPER, "--timescale", bench.get("timescale") or "1ns/1ps",
        "--Mdir", str(work / "obj"), "-o", "bfr_profile", "-j", str(threads)]
    for folder in design["inc"] + bench.get("inc", []):
        build.append(f"-I{folder}")
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        build.append(f"-D{define}")
    build += [str(exclusions)] + [str(model) for model in models] + design["files"] + bench["files"]
    build.append(str(wrapper))
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"simulation build failed, see {work / 'build.log'}")

    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        fail("the bench has no single workload run")
    period = design["clocks"][0]["period_ns"]
    run = [str(work / "obj/bfr_profile"), f"+profile_vcd={dump}", *workload[0].split(), f"+period_ns={period}"]
    if dump.exists():
        dump.unlink()
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"the workload run took over {RUN_LIMIT_S} s")
    log = work / "bench.log"
    log.write_text(" ".join(run) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the workload run ended with exit {result.returncode}, see {log}")
    return registers, temporaries, log


def check_bench(log):
    lines = [line for line in Path(log).read_text().splitlines()[1:] if line and not line.startswith("- ")]
    if any(line.startswith("BENCH FAIL") for line in lines) or not lines or lines[-1] != "BENCH PASS":
        fail(f"the bench did not end with BENCH PASS, see {log}")


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
def read_header(dump):
    """Variables of the dump below the design instance: name -> (code, width)."""
    variables = {}
    scopes = []
    prefix = f"{WRAPPER}.{BENCH_INSTANCE}.{DUT_INSTANCE}."
    timescale = []
    with open(dump, "rb") as handle:
        while raw := handle.readline():
            words = raw.decode().split()
            if not words:
                continue
            if words[0] == "$timescale" or timescale and timescale[-1] != "$end":
                timescale += words
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                path = ".".join(scopes + [words[4]])
                if path.startswith(prefix):
                    variables[path[len(prefix):]] = (words[3], int(words[2]))
            elif words[0] == "$enddefinitions":
                match = re.fullmatch(r"\$timescale\s*(1|10|100)\s*(s|ms|us|ns|ps|fs)\s*\$end", " ".join(timescale))
                if not match:
                    fail(f"dump {dump} has no timescale that can be read")
                tick_ns = int(match.group(1)) * TIME_UNIT_NS[match.group(2)]
                return variables, handle.tell(), tick_ns
    fail(f"dump {dump} has no end of definitions")


def map_groups(registers, variables):
    """Each register becomes one group, or one group per unpacked element."""
    groups = []
    elements = defaultdict(list)
    for name in variables:
        match = ELEMENT.search(name)
        if match:
            elements[name[:match.start()]].append(name)
    for name, entry in sorted(registers.items()):
        if name in variables:
            members = [name]
        else:
            members = sorted(elements.get(name, []),
                             key=lambda member: [int(i) for i in re.findall(r"\d+", member[len(name):])])
        if not members:
            fail(f"register {name} is not in the dump")
        width = sum(variables[member][1] for member in members)
        if width != entry["width"]:
            fail(f"register {name} has {entry['width']} bits in the RTL and {width} in the dump")
        for member in members:
            groups.append({"name": member, "code": variables[member][0], "width": variables[member][1],
                           "clock": entry["clock"][0], "gated": entry["clock"][1] == "gated"})
    return groups


def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top)"


def replay(dump, offset, watched, plan):
    """Counts edges, changes and SRAM accesses from the last reset release on.

    watched maps a dump code to its index. The plan gives the indices of the
    clocks, the reset, the groups and the macro pins.
    """
    values = [0] * len(watched)
    pending = {}
    clock_slot = plan["clock_slot"]
    reset_index = plan["reset_index"]
    by_index = plan["by_index"]
    group_slot = plan["group_slot"]
    macros = plan["macros"]
    core_slot = plan["core_slot"]
    state = {"start": None}

    def restart(moment):
        state.update(start=moment, edges=[0] * len(plan["clock_names"]), changes=[0] * len(group_slot),
                     toggles=[0] * len(group_slot), off_edge=[0] * len(group_slot),
                     accessed=[0] * len(macros), writes=[0] * len(macros),
                     most={"report": 0, "map": 0}, cycles_at_most={"report": 0, "map": 0})

    def close(moment):
        rising = {clock_slot[index] for index, (old, new) in pending.items()
                  if index in clock_slot and old == 0 and new == 1}
        if reset_index in pending and pending[reset_index][1] == plan["reset_inactive"]:
            restart(moment)
        elif state["start"] is not None:
            for slot in rising:
                state["edges"][slot] += 1
            for index, (old, new) in pending.items():
                for number in by_index.get(index, ()):
                    if group_slot[number] in rising:
                        state["changes"][number] += 1
                        state["toggles"][number] += bin(old ^ new).count("1")
                    else:
                        state["off_edge"][number] += 1

            # Macro pins as sampled by the edge, before this moment's changes
            if core_slot in rising:
                counts = {"report": 0, "map": 0}
                for number, (kind, ce_index, we_index) in enumerate(macros):
                    if values[ce_index]:
                        state["accessed"][number] += 1
                        counts[kind] += 1
                        if values[we_index]:
                            state["writes"][number] += 1
                for kind, count in counts.items():
                    if count > state["most"][kind]:
                        state["most"][kind] = count
                        state["cycles_at_most"][kind] = 0
                    if count == state["most"][kind]:
                        state["cycles_at_most"][kind] += 1
        for index, (old, new) in pending.items():
            values[index] = new
        pending.clear()

    moment = 0
    with open(dump, "rb") as handle:
        handle.seek(offset)
        for raw in handle:
            first = raw[0]
            if first == 35:
                if pending:
                    close(moment)
                moment = int(raw[1:])
                continue
            if first == 98:
                text, code = raw[1:].split()
            elif first == 114 or first == 36 or first == 10:
                continue
            else:
                text, code = raw[:1], raw[1:].strip()
            index = watched.get(code)
            if index is None:
                continue
            value = int(text.decode().translate(X_OR_Z), 2)
            if index in pending:
                pending[index] = (pending[index][0], value)
            elif value != values[index]:
                pending[index] = (values[index], value)
        if pending:
            close(moment)
    if state["start"] is None:
        fail("the core reset is never released in the dump")
    if values[reset_index] != plan["reset_inactive"]:
        fail("the core reset is asserted at the end of the dump")
    state["end"] = moment
    return state


# ----------------------------------------------------------------------------
# Profile
# ----------------------------------------------------------------------------
def profile(args, design, registers, temporaries):
    dump = Path(args.vcd)
    if not dump.is_file() or dump.stat().st_size == 0:
        fail(f"dump {dump} is missing or empty")
    variables, offset, tick_ns = read_header(dump)
    if not variables:
        fail(f"dump {dump} has no variables of the design")

    groups = map_groups(registers, variables)
    units = sorted({unit_of(group["name"]) for group in groups})
    for unit in sorted({unit_of(name) for name in registers}):
        if unit not in units:
            fail(f"unit {unit} is not in the dump")

    macros = []
    for kind, pattern in (("report", REPORT_BANKS), ("map", MAP_BANKS)):
        for user in range(USERS):
            path = pattern.format(user)
            for pin in ("ce_in", "we_in", "clk"):
                if f"{path}.{pin}" not in variables:
                    fail(f"macro {path} is not in the dump (no {pin})")
            macros.append({"kind": kind, "path": path, "ce": variables[f"{path}.ce_in"][0],
                           "we": variables[f"{path}.we_in"][0], "clk": variables[f"{path}.clk"][0]})

    core = design["clocks"][0]["port"]
    reset = design["reset"]
    clock_names = sorted({group["clock"] for group in groups} | {core})
    for name in clock_names + [reset["port"]]:
        if name not in variables:
            fail(f"signal {name} is not in the dump")
    for macro in macros:
        if macro["clk"] != variables[core][0]:
            fail(f"macro {macro['path']} is not on {core}")

    # Codes to watch
    watched = {}

    def watch(name_or_code):
        return watched.setdefault(name_or_code.encode(), len(watched))

    slot_of = {name: slot for slot, name in enumerate(clock_names)}
    by_index = defaultdict(list)
    for number, group in enumerate(groups):
        by_index[watch(group["code"])].append(number)
    plan = {"clock_names": clock_names, "core_slot": slot_of[core],
            "clock_slot": {watch(variables[name][0]): slot for name, slot in slot_of.items()},
            "reset_index": watch(variables[reset["port"]][0]),
            "reset_inactive": 1 if reset["active"] == "low" else 0,
            "by_index": by_index, "group_slot": [slot_of[group["clock"]] for group in groups],
            "macros": [(m["kind"], watch(m["ce"]), watch(m["we"])) for m in macros]}
    state = replay(dump, offset, watched, plan)
    state.update(groups=groups, units=units, macros=macros, clock_names=clock_names, core=core,
                 reset=reset["port"], temporaries=temporaries, group_slot=plan["group_slot"], tick_ns=tick_ns)
    if state["end"] <= state["start"]:
        fail("the dump ends where the reset is released")
    return state


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()
    return [line(header), rule] + [line(row) for row in rows] + [""]


def write_report(path, design_file, run_words, data):
    groups = data["groups"]
    edges = data["edges"]
    core_cycles = edges[data["clock_names"].index(data["core"])]
    tick = data["tick_ns"]
    window_ns = (data["end"] - data["start"]) * tick
    lines = [f"Activity profile of the workload run of {design_file}",
             "Generated by scripts/activity_profile.py", "",
             f"Run: {run_words}", ""]

    lines += ["1. Window", ""]
    rows = [("start, release of " + data["reset"], f"{data['start'] * tick:.3f} ns"),
            ("end of the run", f"{data['end'] * tick:.3f} ns"),
            ("window", f"{window_ns:.3f} ns")]
    rows += [(f"rising edges of {name}", str(count)) for name, count in zip(data["clock_names"], edges)]
    lines += table(("quantity", "value"), rows, "lr")

    lines += ["2. SRAM macros", "",
              "Accessed cycles are clk_core edges with ce_in high. A write also reads the old word,",
              f"and is counted as a write only. The rate is accessed cycles over {core_cycles} cycles.", ""]
    rows = []
    for number, macro in enumerate(data["macros"]):
        accessed = data["accessed"][number]
        writes = data["writes"][number]
        rows.append((macro["path"], accessed, writes, accessed - writes, f"{100.0 * accessed / core_cycles:.2f} %"))
    lines += table(("macro", "ce cycles", "writes", "reads", "access rate"), rows, "lrrrr")
    for kind, label in (("report", "report-buffer"), ("map", "map")):
        lines.append(f"Most {label} macros accessed in one cycle: {data['most'][kind]} "
                     f"(in {data['cycles_at_most'][kind]} cycles)")
    lines.append("")

    # Per group figures
    figures = []
    for number, group in enumerate(groups):
        seen = edges[data["group_slot"][number]]
        changed = data["changes"][number]
        figures.append({"name": group["name"], "width": group["width"], "gated": group["gated"],
                        "clock": group["clock"], "edges": seen, "changes": changed,
                        "toggles": data["toggles"][number], "held": group["width"] * (seen - changed),
                        "rate": changed / seen if seen else 0.0, "off_edge": data["off_edge"][number]})

    lines += ["3. Flip-flops by unit", "",
              "Flip-flop edges count every clock edge at every flip-flop. Changed counts the edges on",
              "which each flip-flop's own value changed. Held counts width times the edges on which",
              "its whole group held.", ""]
    rows = []
    totals = [0, 0, 0, 0]
    for unit in data["units"]:
        members = [f for f in figures if unit_of(f["name"]) == unit]
        flops = sum(f["width"] for f in members)
        clocked = sum(f["width"] * f["edges"] for f in members)
        changed = sum(f["toggles"] for f in members)
        held = sum(f["held"] for f in members)
        gated = sum(f["width"] for f in members if f["gated"])
        for slot, value in enumerate((flops, clocked, changed, held)):
            totals[slot] += value
        rows.append((unit, flops, gated, clocked, changed, f"{100.0 * changed / clocked:.2f} %" if clocked else "-",
                     held, f"{100.0 * held / clocked:.1f} %" if clocked else "-"))
    rows.append(("total", totals[0], sum(f["width"] for f in figures if f["gated"]), totals[1], totals[2],
                 f"{100.0 * totals[2] / totals[1]:.2f} %", totals[3], f"{100.0 * totals[3] / totals[1]:.1f} %"))
    lines += table(("unit", "flops", "gated", "flop edges", "changed", "changed/edges", "held", "held/edges"),
                   rows, "lrrrrrrr")

    lines += [f"4. Register groups with the most edges spent holding (top {TOP_GROUPS})", ""]
    ranked = sorted(figures, key=lambda f: (-f["held"], f["name"]))
    rows = [(f["name"], f["width"], clock_label(f), f["edges"], f["changes"], f"{100.0 * f['rate']:.2f} %", f["held"])
            for f in ranked[:TOP_GROUPS]]
    lines += table(("group", "width", "clock", "edges", "change edges", "change rate", "held"), rows, "lrlrrrr")

    lines += ["5. Every register group", "",
              "Change edges are clock edges on which any bit of the group changed, and toggles the",
              "bits that changed on them.", ""]
    rows = [(f["name"], f["width"], clock_label(f), f["edges"], f["changes"], f["toggles"],
             f"{100.0 * f['rate']:.2f} %", f["held"]) for f in sorted(figures, key=lambda f: f["name"])]
    lines += table(("group", "width", "clock", "edges", "change edges", "toggles", "change rate", "held"), rows,
                   "lrlrrrrr")
    off = [f for f in figures if f["off_edge"]]
    lines.append(f"Changes off a clock edge inside the window: {sum(f['off_edge'] for f in off)}"
                 + (f" ({', '.join(f['name'] for f in off[:5])})" if off else ""))
    lines.append(f"Blocking temporaries of unnamed blocks, not counted: {data['temporaries']} bits")
    Path(path).write_text("\n".join(lines) + "\n")
    return figures


def clock_label(figure):
    return f"gated ({figure['clock']})" if figure["gated"] else figure["clock"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the release")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or kit cell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilate", help="command of the simulator's Verilator front end")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--vcd", help="dump to profile; with --bench-log, no simulation is run")
    parser.add_argument("--bench-log", help="log of the run that wrote --vcd")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    models = [Path(model) for model in args.model]
    for path in [*models, *map(Path, design["files"] + design["bench"]["files"])]:
        if not path.is_file():
            fail(f"source {path} missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    started = time.time()
    if bool(args.vcd) != bool(args.bench_log):
        fail("--vcd and --bench-log go together")
    if args.vcd:
        registers, _, temporaries = elaborate(design, models, work)
        log = Path(args.bench_log)
        if not log.is_file():
            fail(f"bench log {log} missing")
    else:
        if not args.verilate:
            fail("no simulator command (--verilate)")
        args.vcd = str(work / "activity.vcd")
        registers, temporaries, log = simulate(design, models, work, args.verilate, args.threads, Path(args.vcd))
    check_bench(log)
    run_words = Path(log).read_text().splitlines()[0]
    data = profile(args, design, registers, temporaries)

    report = work / "activity.txt"
    figures = write_report(report, args.design, run_words, data)
    core_cycles = data["edges"][data["clock_names"].index(data["core"])]
    print(f"activity profile: {core_cycles} {data['core']} cycles, {len(figures)} register groups, "
          f"{sum(f['width'] for f in figures)} flip-flops, {time.time() - started:.0f} s")
    print(f"PASS activity profile: {report}")


if __name__ == "__main__":
    main()
