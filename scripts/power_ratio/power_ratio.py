#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RUNS = ("sustained", "partial", "idle")
CALIBRATION = "cal_idle"
CHANNELS = 8
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Sustained, partial and idle power of the block, and the idle and partial "
        "standard-cell power against sustained, from the testbench's runs on the routed netlists")
    parser.add_argument("--design", required=True, help="design file naming the testbench and its cases")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef")
    parser.add_argument("--tile-lib", required=True,
                        help="the tile's typical timing view, which the top links against")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="pin capacitance only, for netlists written from placed databases")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of sustained")
    parser.add_argument("--partial-limit", type=float, default=58.0, help="percent of sustained")
    parser.add_argument("--calibration", action="store_true",
                        help="also the idle run's calibration window, between its cal_idle_start_ns and "
                        "cal_idle_end_ns figures, against the idle window")
    parser.add_argument("--cal-limit", type=float, default=1.0, help="percent above the idle window")
    parser.add_argument("--reference", action="append", default=[], metavar="RUN=MW",
                        help="standard-cell power of an earlier release, printed beside this run's")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="percent of cell pins that must get activity from simulation")
    parser.add_argument("--settle", type=int, default=64,
                        help="samples of each vector case skipped before the window opens")
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=FILE",
                        help="use this windowed SAIF for a run instead of simulating it")
    parser.add_argument("--sram-mw", type=float, default=3.0,
                        help="power counted for each fakeram_256x64, whose model has no power data")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if not args.no_spef and not (args.tile_spef and args.top_spef):
        parser.error("--tile-spef and --top-spef are needed unless --no-spef is given")
    return args


def sha1(paths, extra=""):
    digest = hashlib.sha1(extra.encode())
    for path in paths:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def run(command, log, cwd=ROOT):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({log}):\n  " + "\n  ".join(tail))


# cell models
# Models come from the typical Liberty files, one module a cell with its
# function, flip-flop or clock-gate latch. The kit's Verilog models hold about
# thirty nets a flop, all of which a trace would carry.
def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in FLAVOURS.values():
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib.gz"))
        files += sorted(folder.glob(f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_2*.lib"))
    if len(files) != 15:
        raise CheckError(f"expected 15 typical Liberty files in {folder}, found {len(files)}")
    return files


def netlist_cells(path):
    used = {}
    pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\S+)[ \t]*\((.)", re.M)
    for cell, _, first in pattern.findall(Path(path).read_text()):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        used.setdefault(cell, set()).add(first)
    return used


def read_cells(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            depth = 0
            group = None
            for line in text:
                line = line.strip()
                if cell is None:
                    found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found and found.group(1) in wanted:
                        cell = {"name": found.group(1), "pins": [], "ff": [], "icg": None}
                        cells[cell["name"]] = cell
                        depth = 0
                if cell is None:
                    continue
                header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
                if header and depth == 1:
                    kind, names = header.group(1), header.group(2).replace('"', "")
                    if kind == "pin":
                        group = {"kind": "pin", "name": names.strip(), "attributes": {}}
                        cell["pins"].append(group)
                    elif kind == "ff":
                        group = {"kind": "ff", "names": [name.strip() for name in names.split(",")],
                                 "attributes": {}}
                        cell["ff"].append(group)
                    elif kind in ("latch", "statetable", "bus", "bundle"):
                        group = {"kind": kind, "attributes": {}}
                        cell.setdefault("other", []).append(kind)
                    else:
                        group = None
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute:
                    if depth == 1 and attribute.group(1) == "clock_gating_integrated_cell":
                        cell["icg"] = attribute.group(2)
                    elif depth == 2 and group is not None:
                        group["attributes"][attribute.group(1)] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth == 1 and line.endswith("}"):
                    group = None
                if depth <= 0 and "}" in line:
                    cell = None
    return cells


def expression(function):
    if re.search(r"[^A-Za-z0-9_ ()!*+^&|]", function) or re.search(r"\w\s+\w", function):
        raise CheckError(f"Liberty function not understood: {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_module(cell):
    pins = [pin for pin in cell["pins"] if pin["attributes"].get("direction") in ("input", "output")]
    ports = ", ".join(f"{pin['attributes']['direction']} {pin['name']}" for pin in pins)
    lines = [f"module {cell['name']} ({ports});"]
    if cell.get("other") and not (cell["icg"] and cell["other"] == ["statetable"]):
        raise CheckError(f"{cell['name']}: {', '.join(cell['other'])} groups have no model here")

    # flip-flops
    for ff in cell["ff"]:
        clock = ff["attributes"]["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        if set(ff["attributes"]) & {"clear", "preset"}:
            raise CheckError(f"{cell['name']}: flip-flop with clear or preset has no model here")
        state, inverse = ff["names"]
        lines.append(f"  reg {state};")
        if any(re.search(rf"\b{inverse}\b", pin["attributes"].get("function", "")) for pin in pins):
            lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= "
                     f"{expression(ff['attributes']['next_state'])};")

    # clock gate
    # The latch is open while the clock is low, so the enable settles behind
    # the rising edge and the gated clock never glitches.
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise CheckError(f"{cell['name']}: clock gate {cell['icg']} has no model here")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if pin["attributes"].get(key) == "true":
                    role[key] = pin["name"]
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg state;")
        lines.append(f"  always_latch if (!{clock}) state = {role['clock_gate_enable_pin']} | "
                     f"{role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & state;")

    # outputs
    for pin in pins:
        if pin["attributes"]["direction"] != "output" or pin["attributes"].get("clock_gate_out_pin"):
            continue
        function = pin["attributes"].get("function")
        if function is None:
            raise CheckError(f"{cell['name']}/{pin['name']} has no function")
        value = {"0": "1'b0", "1": "1'b1"}.get(function) or expression(function)
        lines.append(f"  assign {pin['name']} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlists, path):
    used = {}
    for netlist in netlists:
        for cell, firsts in netlist_cells(netlist).items():
            used.setdefault(cell, set()).update(firsts)
    used.pop("dem_tile", None)
    used.pop("fakeram_256x64", None)
    cells = read_cells(liberty_files(), set(used))
    modules = []
    for name in sorted(used):
        if name in cells:
            modules.append(cell_module(cells[name]))
        elif used[name] == {")"}:
            # physical cells (taps, fillers) have no pins and no Liberty entry
            modules.append(f"module {name} ();\nendmodule")
        else:
            raise CheckError(f"cell {name} is in the netlist but in no typical Liberty file")
    Path(path).write_text("\n\n".join(modules) + "\n")
    return sorted(used)


# activity
# Both files come from one trace, so their lines pair up. The window keeps
# the design's subtree, with the opening toggles of the snapshot taken off.
SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def window_saif(start, window, output, scope):
    stack = []
    kept = None
    duration = None
    nets = 0
    with open(start) as first, open(window) as second, open(output, "w") as result:
        result.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        for line_start, line in zip(first, second):
            text = line.strip()
            if text.startswith("(TIMESCALE "):
                result.write(line)
            elif text.startswith("(DURATION "):
                duration = int(text[10:-1])
                result.write(f"(DURATION {duration})\n")
            elif text.startswith("(INSTANCE "):
                stack.append(text[10:])
                if kept is None and [name for name in stack if name] == scope:
                    kept = len(stack)
                if kept:
                    result.write(line)
            elif text == "(NET":
                stack.append(None)
                if kept:
                    result.write(line)
            elif text == ")":
                if not stack:
                    continue
                if kept:
                    result.write(line)
                if len(stack) == kept:
                    kept = None
                stack.pop()
            elif kept:
                net = SAIF_NET.match(line.rstrip("\n"))
                before = SAIF_NET.match(line_start.rstrip("\n"))
                if net is None or before is None or before.group(2) != net.group(2):
                    raise CheckError(f"{start} and {window} differ: {line.strip()}")
                toggles = int(net.group(5)) - int(before.group(5))
                high = int(net.group(4))
                result.write(f"{net.group(1)}({net.group(2)} (T0 {duration - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
        result.write(")\n")
        if first.readline() or second.readline():
            raise CheckError(f"{start} and {window} differ in length")
    if duration is None or nets == 0:
        raise CheckError(f"{window} holds no activity under {'/'.join(scope)}")
    return duration, nets


# OpenSTA's read_saif -scope stays in its scope once the scope's instance has
# closed, so every later instance of the file is annotated into the design by
# its own names. Cells and nets of the top that share a name with the tile's
# then give their activity to the tile. Each tile copy therefore reads a file
# that holds its own instance alone.
def scope_saif(source, output, scope):
    stack = []
    kept = None
    nets = 0
    with open(source) as saif, open(output, "w") as result:
        for line in saif:
            text = line.strip()
            if not stack and not text.startswith("(INSTANCE "):
                if text != ")":
                    result.write(line)
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text[10:])
                if kept is None and [name for name in stack if name] == scope:
                    kept = len(stack)
                    result.write("".join(f"(INSTANCE {name}\n" for name in scope[:-1]))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise CheckError(f"{source}: unbalanced parenthesis")
                if kept:
                    result.write(line)
                if len(stack) == kept:
                    kept = None
                    result.write(")\n" * (len(scope) - 1))
                stack.pop()
                continue
            elif kept and SAIF_NET.match(line.rstrip("\n")):
                nets += 1
            if kept:
                result.write(line)
        result.write(")\n")
    if stack or nets == 0:
        raise CheckError(f"{source} holds no activity under {'/'.join(scope)}")
    return nets


# simulation
# The testbench reads its cases from tests/cases under the folder where it
# runs, which is the root of the design file's source set.
def case_root(bench):
    for folder in bench.get("data", []):
        path = ROOT / folder
        if path.parts[-2:] == ("tests", "cases"):
            if not path.is_dir():
                raise CheckError(f"missing input: {folder}")
            return path.parents[1]
    raise CheckError("the design file's bench names no tests/cases folder")


def build_bench(args, work, netlists, bench):
    cells = work / "cells.v"
    write_cell_models(netlists, cells)
    files = [ROOT / name for name in bench["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    sources = [cells, ROOT / "scripts/xcheck/fakeram_256x64.v", *netlists, *files, HERE / "power_bench.sv"]
    main = HERE / "power_main.cpp"
    options = ["--cc", "--exe", "--build", "-j", str(args.jobs), "--timing",
               "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--top-module", "power_bench", "-o", "power_bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *[f"-I{ROOT / folder}" for folder in bench["inc"]]]
    binary = work / "obj/power_bench"
    stamp = work / "obj/inputs.sha1"
    digest = sha1([*sources, main], " ".join(options))
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        print("bench binary reused, inputs unchanged")
        return binary
    shutil.rmtree(work / "obj", ignore_errors=True)
    began = time.time()
    run(["verilator", *options, "--Mdir", str(work / "obj"), *map(str, sources), str(main)],
        work / "build.log")
    stamp.write_text(digest)
    print(f"bench built on the netlists in {time.time() - began:.0f} s")
    return binary


def simulate(binary, work, name, settle, period, cases, window=None):
    log = work / f"{name}.sim.log"
    test = "idle" if name == CALIBRATION else name
    command = [str(binary), f"+test={test}", f"+power_settle={settle}", f"+saif={work / name}",
               f"+period_ns={period}"]
    if window is not None:
        command += [f"+window_from_ns={window[0]}", f"+window_to_ns={window[1]}"]
    run(command, log, cwd=cases)
    text = log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text or "POWER ERROR" in text:
        raise CheckError(f"run {name} on the netlists does not pass ({log})")
    found = re.search(r"POWER saif from (\d+) to (\d+)", text)
    if not found:
        raise CheckError(f"run {name} wrote no activity window ({log})")
    window_saif(work / f"{name}.start.saif", work / f"{name}.window.saif", work / f"{name}.saif",
                ["power_bench", "power_bench", "tb", "dut"])
    return int(found.group(1)) / 1000.0, int(found.group(2)) / 1000.0


# power
RESULT_KEYS = ("internal", "switching", "leakage", "total", "sram_internal", "sram_switching",
               "sram_leakage", "srams", "annotated", "pins")
CLOCK_KEYS = ("buffers", "gates", "registers", "clock_pins", "nets", "total", "timer", "buffer_cells",
              "gate_cells", "register_cells", "block_pins", "unclassified", "unreached")
CLOCK_CLASSES = ("buffers", "gates", "registers", "clock_pins", "nets", "total")


def power_session(args, work, name, design, saif):
    top = design == "dem_top"
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = [*liberty_files()]
    if top:
        libraries += [folder / "fakeram_256x64.lib", Path(args.tile_lib)]
    copies = [f"g_channel[{c}].u_tile" for c in range(CHANNELS)]
    copy_saifs = []
    if not top:
        for index, copy in enumerate(copies):
            copy_saifs.append(work / f"{name}.tile{index}.saif")
            scope_saif(saif, copy_saifs[-1], ["dut", copy])
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(map(str, libraries)),
        "POWER_NETLIST": args.top_netlist if top else args.tile_netlist,
        "POWER_DESIGN": design,
        "POWER_SDC": str(ROOT / "constraints" / f"{design}_func.sdc"),
        "POWER_SPEF": "" if args.no_spef else (args.top_spef if top else args.tile_spef),
        "POWER_SAIF": str(saif),
        "POWER_SCOPE": "dut",
        "POWER_COPIES": " ".join(copies),
        "POWER_COPY_SAIFS": " ".join(map(str, copy_saifs)),
    })
    log = work / f"{name}.{design}.sta.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(HERE / "power.tcl")],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"sta on {design} for run {name} failed ({log})")

    # parasitics
    if not args.no_spef:
        found = re.search(r"^PARASITICS missing (\d+) floating (\d+) first (.*)$", text, re.M)
        if not found:
            raise CheckError(f"sta on {design}: no parasitic annotation report ({log})")
        if int(found.group(1)) > 0:
            raise CheckError(f"{found.group(1)} driven nets of {design} get nothing from its SPEF, "
                             f"first {found.group(3).strip()} ({log})")
        if "PARASITICS unparsed" in text:
            raise CheckError(f"sta on {design}: parasitic annotation report not understood ({log})")

    # figures of each copy
    results = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["RESULT"]:
            continue
        values = dict(zip(fields[2::2], fields[3::2]))
        if len(fields) % 2 or tuple(values) != RESULT_KEYS:
            raise CheckError(f"sta on {design}: result line not understood: {line} ({log})")
        results[fields[1]] = {key: float(value) for key, value in values.items()}
    expected = {"top"} if top else {f"g_channel[{c}].u_tile" for c in range(CHANNELS)}
    if set(results) != expected:
        raise CheckError(f"sta on {design} for run {name} gave results for {sorted(results)} ({log})")

    # clock network of each copy
    clocks = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["CLOCK"]:
            continue
        values = dict(zip(fields[2::2], fields[3::2]))
        if len(fields) % 2 or tuple(values) != CLOCK_KEYS:
            raise CheckError(f"sta on {design}: clock line not understood: {line} ({log})")
        clocks[fields[1]] = {key: float(value) for key, value in values.items()}
    if set(clocks) != expected:
        raise CheckError(f"sta on {design} for run {name} gave clock lines for {sorted(clocks)} ({log})")
    for copy, clock in clocks.items():
        if clock["unclassified"] or clock["unreached"]:
            raise CheckError(f"{design} {copy}: {clock['unclassified']:.0f} clock loads of no known class "
                             f"and {clock['unreached']:.0f} registers off the clock tree ({log})")
        if not clock["register_cells"] or not clock["buffer_cells"]:
            raise CheckError(f"{design} {copy}: the clock trace found no tree or no registers ({log})")
        tree = clock["buffers"] + clock["gates"]
        if abs(tree - clock["timer"]) > 1e-3 * max(tree, clock["timer"]):
            raise CheckError(f"{design} {copy}: the traced tree has {1e3 * tree:.4f} mW, the timer's clock "
                             f"network {1e3 * clock['timer']:.4f} mW ({log})")
        results[copy]["clock"] = clock
    return results


def figures(parts, args, names):
    power = {}
    for name in names:
        top = parts[(name, "dem_top")]["top"]
        tiles = parts[(name, "dem_tile")]
        copies = [top, *tiles.values()]
        internal = top["internal"] - top["sram_internal"] + sum(tile["internal"] for tile in tiles.values())
        switching = top["switching"] - top["sram_switching"] + sum(tile["switching"] for tile in tiles.values())
        leakage = top["leakage"] - top["sram_leakage"] + sum(tile["leakage"] for tile in tiles.values())
        cells = 1e3 * (internal + switching + leakage)
        levels = 1e3 * (top["total"] - top["sram_internal"] - top["sram_switching"] - top["sram_leakage"]
                        + sum(tile["total"] for tile in tiles.values()))
        if abs(cells - levels) > 1e-3 * max(levels, 1.0):
            raise CheckError(f"run {name}: power parts add up to {cells:.3f} mW, totals to {levels:.3f} mW")
        srams = int(top["srams"])
        power[name] = {
            "internal": 1e3 * internal,
            "switching": 1e3 * switching,
            "dynamic": 1e3 * (internal + switching),
            "leakage": 1e3 * leakage,
            "cells": cells,
            "srams": srams,
            "sram": srams * args.sram_mw,
            "total": cells + srams * args.sram_mw,
            "top": 1e3 * (top["total"] - top["sram_internal"] - top["sram_switching"] - top["sram_leakage"]),
            "tiles": [1e3 * tiles[key]["total"] for key in sorted(tiles)],
            "annotated": min(100.0 * part["annotated"] / part["pins"] for part in copies),
        }

        # clock network by level
        clock = {"top": {key: 1e3 * top["clock"][key] for key in CLOCK_CLASSES},
                 "tiles": {key: 1e3 * sum(tile["clock"][key] for tile in tiles.values())
                           for key in CLOCK_CLASSES}}
        clock["design"] = {key: clock["top"][key] + clock["tiles"][key] for key in CLOCK_CLASSES}
        clock["top"]["cells"] = power[name]["top"]
        clock["tiles"]["cells"] = sum(power[name]["tiles"])
        clock["design"]["cells"] = cells
        clock["counts"] = {level: {key: int(part["clock"][key])
                                   for key in ("buffer_cells", "gate_cells", "register_cells")}
                           for level, part in (("top", top), ("tile", tiles[min(tiles)]))}
        power[name]["clock"] = clock
    return power


def report(power, windows, args, period, names):
    spef = {"dem_top": args.top_spef, "dem_tile": args.tile_spef}
    netlist = {"dem_top": args.top_netlist, "dem_tile": args.tile_netlist}
    lines = [
        "Written by scripts/power_ratio/power_ratio.py.",
        "",
        "Corner: TT, ASAP7 typical Liberty at 0.70 V and 25 C.",
        "Netlists and parasitics:",
        *[f"  {design:<9} {netlist[design]}\n  {'':<9} {'no SPEF' if args.no_spef else spef[design]}"
          for design in ("dem_top", "dem_tile")],
        f"Testbench and cases: those of {args.design}",
        "Activity: the testbench's sustained, partial and idle runs on these netlists, without cell",
        f"delays (glitches are not counted). Each window runs from sample row {args.settle} of the run's",
        f"vector case to its last row, with clk_core at {period:g} ns. Every tile copy has its own activity.",
        f"SRAMs: {power['sustained']['srams']} fakeram_256x64 at {args.sram_mw:g} mW each. This is an estimate, "
        "because the",
        "SRAM model is typical-only and has no power data. The ratios are on standard-cell power.",
    ]
    if CALIBRATION in names:
        lines.append("cal_idle: the idle run again, with its window from cal_idle_start_ns to cal_idle_end_ns.")
    if args.no_spef:
        lines.append("Estimate: no SPEF was read, so nets carry pin capacitance only.")
    lines.append("")

    # power table
    header = (f"{'run':<10} {'window ns':>17} {'cycles':>6} {'internal':>9} {'switching':>9} "
              f"{'dynamic':>8} {'leakage':>8} {'cells':>8} {'SRAMs':>6} {'total':>8} {'of sust.':>8}")
    lines += ["Power in mW", header, "-" * len(header)]
    sustained = power["sustained"]["cells"]
    for name in names:
        figure = power[name]
        if name in windows:
            start, end = windows[name]
            window = f"{start:.1f}-{end:.1f}"
            cycles = f"{round((end - start) / period):d}"
        else:
            window, cycles = "given", "-"
        share = 100.0 * figure["cells"] / sustained if sustained > 0 else float("nan")
        lines.append(f"{name:<10} {window:>17} {cycles:>6} {figure['internal']:9.3f} "
                     f"{figure['switching']:9.3f} {figure['dynamic']:8.3f} {figure['leakage']:8.3f} "
                     f"{figure['cells']:8.3f} {figure['sram']:6.1f} {figure['total']:8.3f} {share:7.2f}%")
    lines.append("")

    # levels
    lines.append("Standard cells by level in mW: the top's own cells and nets, then tiles 0 to 7")
    for name in names:
        figure = power[name]
        lines.append(f"{name:<10} top {figure['top']:6.3f}  tiles {sum(figure['tiles']):7.3f}: "
                     + " ".join(f"{tile:.3f}" for tile in figure["tiles"]))
    lines.append("")

    # clock network
    counts = power["sustained"]["clock"]["counts"]
    lines += [
        "Clock network in mW: buffers and inverters, clock gates and the registers' internal power, of",
        "which the clock pins' part is found with every other register pin held at its duty. Each clock",
        "net's switching power (wire and clock pins) is counted with its driving buffer or gate, and",
        "shown apart as nets.",
        f"Traced cells: top {counts['top']['buffer_cells']} buffers and inverters, "
        f"{counts['top']['gate_cells']} gates, {counts['top']['register_cells']} registers; "
        f"each tile {counts['tile']['buffer_cells']}, {counts['tile']['gate_cells']} and "
        f"{counts['tile']['register_cells']}.",
    ]
    header = (f"{'run':<10} {'level':<7} {'buffers':>8} {'gates':>7} {'registers':>9} {'clock pins':>10} "
              f"{'nets':>7} {'total':>8} {'cells':>8} {'share':>7}")
    lines += [header, "-" * len(header)]
    for name in names:
        for level in ("top", "tiles", "design"):
            part = power[name]["clock"][level]
            share = 100.0 * part["total"] / part["cells"] if part["cells"] > 0 else float("nan")
            lines.append(f"{name:<10} {level:<7} {part['buffers']:8.3f} {part['gates']:7.3f} "
                         f"{part['registers']:9.3f} {part['clock_pins']:10.3f} {part['nets']:7.3f} "
                         f"{part['total']:8.3f} {part['cells']:8.3f} {share:6.2f}%")
    lines.append("")

    # earlier release
    if args.reference:
        header = f"{'run':<10} {args.reference_name:>12} {'this run':>9} {'difference':>10}"
        lines += [f"Standard cells in mW against {args.reference_name}", header, "-" * len(header)]
        for name, earlier in references(args).items():
            change = 100.0 * (power[name]["cells"] - earlier) / earlier
            lines.append(f"{name:<10} {earlier:12.3f} {power[name]['cells']:9.3f} {change:+9.2f}%")
        lines.append("")
    return lines


def references(args):
    found = {}
    for item in args.reference:
        name, _, value = item.partition("=")
        try:
            found[name] = float(value)
        except ValueError:
            found[name] = float("nan")
        if name not in RUNS or not found[name] > 0.0:
            raise CheckError(f"--reference {item}: no such run or no power")
    return found


# The bench prints each figure once, in ns.
def calibration_window(log, idle_window):
    text = log.read_text()
    bounds = []
    for figure in ("cal_idle_start_ns", "cal_idle_end_ns"):
        found = re.findall(rf"^FIGURE {figure} (\S+)\s*$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"the idle run printed {figure} {len(found)} times, not once ({log})")
        try:
            bounds.append(float(found[0]))
        except ValueError:
            raise CheckError(f"figure {figure} not understood: {found[0]} ({log})") from None
    start, end = bounds
    if not end > start:
        raise CheckError(f"the calibration window runs from {start} to {end} ns ({log})")
    if start < idle_window[1]:
        raise CheckError(f"the calibration window opens at {start} ns, inside the idle window, "
                         f"which closes at {idle_window[1]:.3f} ns ({log})")
    return start, end


def collect(pool, jobs):
    try:
        return {key: job.result() for key, job in jobs.items()}
    except Exception:
        pool.shutdown(cancel_futures=True)
        raise


def main():
    args = arguments()
    os.chdir(ROOT)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    table = work / "power.txt"
    table.unlink(missing_ok=True)
    began = time.time()
    try:
        names = [*RUNS, CALIBRATION] if args.calibration else list(RUNS)
        given = {}
        for item in args.activity:
            name, _, path = item.partition("=")
            if name not in names or not Path(path).is_file():
                raise CheckError(f"--activity {item}: no such run or file")
            given[name] = Path(path).resolve()
        if CALIBRATION in names and CALIBRATION not in given and "idle" in given:
            raise CheckError(f"the {CALIBRATION} window comes from the idle run, so it needs its own --activity "
                             "when the idle run is not simulated")
        references(args)
        needed = [args.design, args.tile_netlist, args.top_netlist, args.tile_lib]
        if not args.no_spef:
            needed += [args.tile_spef, args.top_spef]
        missing = [path for path in needed if not Path(path).is_file()]
        if missing:
            raise CheckError("missing input: " + ", ".join(missing))

        # activity of each run
        activity = dict(given)
        windows = {}
        simulated = [name for name in names if name not in given]
        description = json.loads(Path(args.design).read_text())
        period = description["clocks"][0]["period_ns"]
        if simulated:
            cases = case_root(description["bench"])
            binary = build_bench(args, work, [Path(args.tile_netlist).resolve(),
                                              Path(args.top_netlist).resolve()], description["bench"])
            jobs = {}
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                for name in simulated:
                    if name != CALIBRATION:
                        jobs[name] = pool.submit(simulate, binary, work, name, args.settle, period, cases)
                windows = collect(pool, jobs)
            if CALIBRATION in simulated:
                window = calibration_window(work / "idle.sim.log", windows["idle"])
                windows[CALIBRATION] = simulate(binary, work, CALIBRATION, args.settle, period, cases, window)
            for name in simulated:
                activity[name] = work / f"{name}.saif"

        # power of each part
        jobs = {}
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for name in names:
                for design in ("dem_top", "dem_tile"):
                    jobs[(name, design)] = pool.submit(power_session, args, work, name, design, activity[name])
            parts = collect(pool, jobs)
        power = figures(parts, args, names)
    except Exception as error:
        text = str(error) if isinstance(error, CheckError) else f"the check stopped: {error!r}"
        lines = [f"error: {text}", "POWER FAIL"]
        print("\n".join(lines))
        table.write_text("\n".join(["Written by scripts/power_ratio/power_ratio.py.", "", *lines]) + "\n")
        return 1

    # verdict
    lines = report(power, windows, args, period, names)
    failures = []
    lowest = min(figure["annotated"] for figure in power.values())
    lines.append(f"cell pins with activity: at least {lowest:.2f}% in every part")
    if lowest < args.min_annotated:
        failures.append(f"only {lowest:.1f}% of pins got activity, at least {args.min_annotated:g}% needed")
    if power["sustained"]["srams"] != 4:
        failures.append(f"the top holds {power['sustained']['srams']} fakeram_256x64, not 4")
    sustained = power["sustained"]["cells"]
    if not sustained > 0.0:
        failures.append("the sustained run has no standard-cell power")
        sustained = float("nan")
    for name, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
        ratio = 100.0 * power[name]["cells"] / sustained
        verdict = "pass" if ratio <= limit else "FAIL"
        lines.append(f"{name + ' / sustained':<22} {ratio:6.2f}%   limit {limit:g}%   {verdict}")
        if not ratio <= limit:
            failures.append(f"{name} is {ratio:.2f}% of sustained, above {limit:g}%")
    if CALIBRATION in names:
        idle = power["idle"]["cells"]
        ratio = 100.0 * power[CALIBRATION]["cells"] / idle if idle > 0.0 else float("nan")
        verdict = "pass" if ratio <= 100.0 + args.cal_limit else "FAIL"
        lines.append(f"{CALIBRATION + ' / idle':<22} {ratio:6.2f}%   limit {100.0 + args.cal_limit:g}%   {verdict}")
        if not ratio <= 100.0 + args.cal_limit:
            failures.append(f"{CALIBRATION} is {ratio:.2f}% of idle, more than {args.cal_limit:g}% above it")
    lines.append(f"run folder {work}, run time {time.time() - began:.0f} s")
    lines += [f"error: {failure}" for failure in failures]
    lines.append("POWER FAIL" if failures else "POWER PASS")
    print("\n".join(lines))
    table.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
