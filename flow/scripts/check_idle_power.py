#!/usr/bin/env python3
"""Idle standard-cell power against full load, for the tile and the top, from a gate-level run of
the bench's workload on the final netlists (Verilator, SAIF windows, OpenSTA)."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(SCRIPTS))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
OPENROAD = os.environ.get("OPENROAD", "openroad")
VERILATOR = os.environ.get("VERILATOR", "verilator")
YOSYS = os.environ.get("YOSYS", "yosys")
THREADS = 2


class Miss(Exception):
    """A figure that cannot be had: a missing file, a failed tool, a failed bench or an unread line."""


def read_text(path):
    with open(path) as file:
        return file.read()


def need_file(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    return os.path.abspath(path)


def run(command, log, timeout, env=None):
    """Runs a tool from the project's root and keeps its output in log."""
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"{os.path.basename(command[0])} took over {timeout} s, see {log}")
    except OSError as error:
        raise Miss(f"{command[0]}: {error}")
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-12:])
        raise Miss(f"{os.path.basename(command[0])} ended with {result.returncode}, see {log}\n{tail}")
    return result.stdout


def openroad(script, log, timeout, **variables):
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, **variables)
    return run([OPENROAD, "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script], log, timeout, env)


# Netlists
# The tile's netlist module is renamed, and only the measured tile of the top's netlist uses it,
# so the other tiles run as RTL. The top's cells see the same port activity either way.
def write_netlist(database, out, log):
    output = openroad(os.path.join(SCRIPTS, "power_netlist.tcl"), log, 1200, NETLIST_DB=database, NETLIST_OUT=out)
    if "netlist written" not in output.splitlines():
        raise Miss(f"power_netlist.tcl stopped early, see {log}")
    renamed = {}
    for line in output.splitlines():
        if line.startswith("renamed "):
            match = re.match(r"renamed (net|instance) (\d+) ", line)
            if not match:
                raise Miss(f"unread line in {log}: {line}")
            start = match.end()
            original = line[start:start + int(match.group(2))]
            plain = line[start + int(match.group(2)):].strip()
            if match.group(1) == "instance":
                renamed[plain] = original
    return renamed


def rename_module(path, old, new):
    with open(path) as file:
        text = file.read()
    text, count = re.subn(rf"^module {re.escape(old)} \(", f"module {new} (", text, flags=re.M)
    if count != 1:
        raise Miss(f"{path} defines module {old} {count} times")
    with open(path, "w") as file:
        file.write(text)


def use_module(path, instance, old, new):
    with open(path) as file:
        text = file.read()
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance + " "
    text, count = re.subn(rf"^(\s*){re.escape(old)}(\s+{re.escape(escaped)})",
                          lambda match: match.group(1) + new + match.group(2), text, flags=re.M)
    if count != 1:
        raise Miss(f"{path} has {count} instances {instance} of {old}")
    with open(path, "w") as file:
        file.write(text)


def untraced_lines(path, module, netlist):
    """Lines of a module's own nets, which the trace leaves out: those after its ports and before
    its first instance in a netlist, and all those after its port list in RTL."""
    with open(path) as file:
        lines = file.read().splitlines()
    start = next((number for number, line in enumerate(lines, 1)
                  if re.match(rf"^\s*module\s+{re.escape(module)}\b", line)), None)
    if start is None:
        raise Miss(f"{path} does not define {module}")
    header_end = next((number for number in range(start, len(lines) + 1) if ");" in lines[number - 1]), None)
    if header_end is None:
        raise Miss(f"{path}: the port list of {module} does not end")
    first = header_end + 1
    while first <= len(lines) and re.match(r"^\s*(input|output|inout)\b", lines[first - 1]):
        first += 1
    last = len(lines)
    for number in range(first, len(lines) + 1 if netlist else first):
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", lines[number - 1])
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            last = number - 1
            break
    return first, last


def cell_types(path):
    types = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                types.add(match.group(1))
    return types


# Cell models
# Yosys builds them from the typical Liberty functions. The integrated clock gates carry no
# function there, so their latch is written here. Only the ports of a model are traced: they are
# the pins that OpenSTA looks up.
def typical_libraries():
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(NLDM, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise Miss(f"expected one typical {group} {flavour} Liberty file in {NLDM}, found {len(found)}")
            libraries.append(found[0])
    return libraries


def trace_ports_only(text):
    lines = []
    ports = set()
    in_ports = False
    for line in text.splitlines():
        header = re.match(r"^module (\S+)\((.*)\);$", line)
        if header:
            ports = {port.strip() for port in header.group(2).split(",")}
            lines += [line, "  /* verilator tracing_on */"]
            in_ports = True
            continue
        if in_ports:
            declaration = re.match(r"^\s*(input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);$", line)
            if not (declaration and declaration.group(2) in ports):
                lines.append("  /* verilator tracing_off */")
                in_ports = False
        lines.append(line)
    return "\n".join(lines) + "\n"


def build_models(libraries, gates, out, log):
    raw = out + ".raw"
    reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run([YOSYS, "-q", "-p", f"{reads} opt -purge; write_verilog -noattr {raw}"], log, 600)
    with open(raw) as file:
        text = trace_ports_only(file.read())
    models = set(re.findall(r"^module (\S+)\(", text, flags=re.M))
    for gate in sorted(gates | {"ICGx1_ASAP7_75t_L"}):
        if gate in models:
            continue
        text += (f"module {gate}(CLK, ENA, SE, GCLK);\n"
                 "  /* verilator tracing_on */\n"
                 "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
                 "  /* verilator tracing_off */\n"
                 "  reg enabled;\n"
                 "  always @*\n    if (!CLK) enabled = ENA | SE;\n"
                 "  assign GCLK = CLK & enabled;\n"
                 "endmodule\n")
        models.add(gate)
    with open(out, "w") as file:
        file.write(text)
    return models


# The platform's model lets rd_out go unknown in cycles without a read. A two-state simulator
# would draw a value for it each time and count toggles that no macro makes, so this model holds
# the last word read.
BANK_MODEL = """module fakeram_256x64(rd_out, addr_in, we_in, wd_in, clk, ce_in);
  /* verilator tracing_on */
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  /* verilator tracing_off */
  reg [63:0] words [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end
endmodule
"""


# SAIF
# Verilator counts a rise for every bit that is high when a trace opens. A snapshot taken at the
# window's start gives those bits, and one toggle is taken off each of them.
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


def read_saif(path):
    root = {"children": {}, "pins": {}}
    stack = [root]
    duration = None
    with open(need_file(path)) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(INSTANCE "):
                node = {"children": {}, "pins": {}}
                stack[-1]["children"][line[len("(INSTANCE "):].strip()] = node
                stack.append(node)
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if len(stack) > 1:
                    stack.pop()
            elif line.startswith("(DURATION "):
                duration = int(line[len("(DURATION "):-1])
            elif line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER",
                                  "(TIMESCALE")):
                if line.startswith("(TIMESCALE") and line != "(TIMESCALE 1ps)":
                    raise Miss(f"{path}: {line}, the windows are in ps")
            else:
                match = NET_LINE.match(line)
                if not match or stack[-1] is not None:
                    raise Miss(f"{path} line {number} is not read: {line[:80]}")
                stack[-2]["pins"][match.group(1)] = [int(match.group(3)), int(match.group(4))]
    if duration is None or len(stack) != 1:
        raise Miss(f"{path} is cut short")
    return duration, root


def scope(tree, path, source):
    node = tree
    for name in path:
        if name not in node["children"]:
            raise Miss(f"{source} has no scope {'/'.join(path)}")
        node = node["children"][name]
    return node


def write_saif(path, design, duration, ports, cells, renamed):
    def quoted(name):
        return '"' + renamed.get(name, name).replace("\\", "\\\\").replace('"', '\\"') + '"'

    def nets(pins, indent):
        return ([indent + "(NET"]
                + [f"{indent} ({pin} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"
                   for pin, (high, toggles) in sorted(pins.items())]
                + [indent + ")"])

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})", f"(INSTANCE {design}"]
    if ports:
        lines += nets(ports, " ")
    for name, pins in sorted(cells.items()):
        lines += [f" (INSTANCE {quoted(name)} x"] + nets(pins, "  ") + [" )"]
    lines += [")", ")"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def corrected(pins, initial, where):
    """Toggles of each pin with the opening rise taken off."""
    result = {}
    for pin, (high, toggles) in pins.items():
        if pin not in initial:
            raise Miss(f"{where}/{pin} has no start snapshot")
        toggles -= initial[pin][1]
        if toggles < 0:
            raise Miss(f"{where}/{pin} toggles fewer times than it starts high")
        result[pin] = (high, toggles)
    return result


def window_pins(window_tree, start_tree, path, source, leaves):
    """Ports of the scope at path and pins of the instances in it. With leaves set, only instances
    without instances of their own count (the tile's cells); otherwise every instance counts with
    its own ports (the top's cells, banks and tiles)."""
    node = scope(window_tree, path, source)
    start = scope(start_tree, path, source)
    ports = corrected(node["pins"], start["pins"], f"{source}: {'/'.join(path)}")
    cells = {}
    for name, child in node["children"].items():
        if leaves and child["children"]:
            continue
        if name not in start["children"]:
            raise Miss(f"{source}: {name} has no start snapshot")
        pins = corrected(child["pins"], start["children"][name]["pins"], f"{source}: {name}")
        if pins:
            cells[name] = pins
    return ports, cells


# Macro views
# OpenSTA puts activity on a pin only when its propagation reaches it, and it starts from pins
# without arcs into them and never passes a macro's clock-to-output arcs. The tiles and banks are
# therefore read from copies of their Liberty views without timing groups: their pins keep their
# capacitance, and their outputs start the propagation with their simulated activity.
def arcless_liberty(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as file:
        text = file.read()
    kept = []
    position = 0
    groups = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise Miss(f"{source}: a timing group does not end")
        kept.append(text[position:match.start()])
        position = index + 1
        groups += 1
    kept.append(text[position:])
    if groups == 0:
        raise Miss(f"{source} has no timing groups")
    with open(target, "w") as file:
        file.write("".join(kept))
    return target


# Bench
def bench_settings():
    with open(os.path.join(ROOT, "designs", "vmu_top.json")) as file:
        top = json.load(file)
    with open(os.path.join(ROOT, "designs", "vmu_tile.json")) as file:
        tile = json.load(file)
    bench = top["bench"]
    plusargs = bench["plusargs"]["test=workload"].split()
    period = top["clocks"][0]["period_ns"]
    return {"top": bench["top"], "files": [need_file(os.path.join(ROOT, name)) for name in bench["files"]],
            "tile_rtl": [need_file(os.path.join(ROOT, name)) for name in tile["files"]],
            "plusargs": plusargs + [f"+period_ns={period}"], "period_ns": period}


FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


def simulate(binary, plusargs, log, timeout, snapshot=False):
    output = run([binary] + plusargs, log, timeout)
    lines = output.splitlines()
    failures = [line for line in lines
                if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line]
    if failures:
        raise Miss(f"the bench fails on the netlists: {failures[0]}")
    if not snapshot and "BENCH PASS" not in lines:
        raise Miss(f"the bench did not pass on the netlists, see {log}")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    windows = [line for line in lines if line.startswith("SAIF window")]
    if any("cut short" in line for line in windows):
        raise Miss(f"the run ended inside its window, see {log}")
    return figures, windows


def power_figures(path):
    with open(need_file(path)) as file:
        report = json.load(file)
    try:
        total = report["Total"]
        macro = report["Macro"]
        pad = report["Pad"]
        standard = {key: total[key] - macro[key] - pad[key] for key in ("internal", "switching", "leakage", "total")}
    except (KeyError, TypeError):
        raise Miss(f"{path} lacks the Total, Macro or Pad group")
    return standard, macro["total"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tile-spef", default="", help="parasitics of the tile; without it they are estimated")
    parser.add_argument("--top-spef", default="", help="parasitics of the top; without it they are estimated")
    parser.add_argument("--tile-lib", required=True, help="typical Liberty view of the tile, for the top")
    parser.add_argument("--tile-instance", default="lanes[0].tile")
    parser.add_argument("--limit", type=float, default=15.0, help="idle over load, percent")
    parser.add_argument("--coverage", type=float, default=99.0, help="standard-cell pins with activity, percent")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "targets", "power"))
    arguments = parser.parse_args()

    started = time.time()
    try:
        passed = measure(arguments)
    except Miss as miss:
        print(f"error: {miss}")
        passed = False
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        passed = False
    print(f"run time {time.time() - started:.0f} s")
    print(f"TARGET idle_power {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def measure(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    tile_odb = need_file(arguments.tile_odb)
    top_odb = need_file(arguments.top_odb)
    tile_spef = need_file(arguments.tile_spef) if arguments.tile_spef else ""
    top_spef = need_file(arguments.top_spef) if arguments.top_spef else ""
    tile_lib = need_file(arguments.tile_lib)
    bank_lib = need_file(os.path.join(NLDM, "fakeram_256x64.lib"))
    bench = bench_settings()

    # Netlists and models
    tile_netlist = os.path.join(out, "tile.v")
    top_netlist = os.path.join(out, "top.v")
    tile_renamed = write_netlist(tile_odb, tile_netlist, os.path.join(out, "tile_netlist.log"))
    top_renamed = write_netlist(top_odb, top_netlist, os.path.join(out, "top_netlist.log"))
    rename_module(tile_netlist, "vmu_tile", "vmu_tile_gates")
    use_module(top_netlist, arguments.tile_instance, "vmu_tile", "vmu_tile_gates")
    used = cell_types(tile_netlist) | cell_types(top_netlist)
    gates = {cell for cell in used if cell.startswith("ICG")}
    libraries = typical_libraries()
    models_path = os.path.join(out, "cells.v")
    models = build_models(libraries, gates, models_path, os.path.join(out, "cells.log"))
    bank_path = os.path.join(out, "fakeram_256x64.v")
    with open(bank_path, "w") as file:
        file.write(BANK_MODEL)
    missing = sorted(used - models - {"vmu_tile", "vmu_tile_gates", "fakeram_256x64"})
    if missing:
        raise Miss(f"no simulation model for {len(missing)} cells: {', '.join(missing[:6])}")

    # Trace selection
    # A module whose tracing is off hides the instances below it too, so the bench's top module
    # stays traced. The netlists and the tile's RTL keep their ports traced, and the netlists
    # their cells' ports, but none of their own nets.
    bench_top = [path for path in bench["files"]
                 if re.search(rf"^\s*module\s+{re.escape(bench['top'])}\b", read_text(path), flags=re.M)]
    if len(bench_top) != 1:
        raise Miss(f"{len(bench_top)} bench files define {bench['top']}")
    tile_rtl = [path for path in bench["tile_rtl"] if os.path.basename(path) == "vmu_tile.sv"]
    if len(tile_rtl) != 1:
        raise Miss("the tile's RTL has no vmu_tile.sv")
    partly = {tile_netlist: "vmu_tile_gates", top_netlist: "vmu_top", tile_rtl[0]: "vmu_tile"}
    traced = [models_path, bank_path] + list(partly) + bench_top
    untraced = [path for path in bench["tile_rtl"] + bench["files"] if path not in traced]
    control = os.path.join(out, "trace.vlt")
    with open(control, "w") as file:
        file.write("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in untraced))
        for path, module in partly.items():
            first, last = untraced_lines(path, module, path != tile_rtl[0])
            file.write(f'tracing_off -file "{path}" -lines {first}-{last}\n')
    # Simulation model, rebuilt only when a source or the command changes
    # The model's C++ is large, so it is compiled with little optimization: that saves more time
    # in the build than it costs in the runs.
    main_source = need_file(os.path.join(SCRIPTS, "idle_power_main.cpp"))
    objects = os.path.join(out, "obj")
    command = [VERILATOR, "--cc", "--exe", "--build", "-j", str(THREADS), "--timing", "--trace-saif",
               "--trace-underscore", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench", "--Mdir", objects,
               control, main_source, models_path, bank_path, tile_netlist, top_netlist]
    command += bench["tile_rtl"] + bench["files"]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [control, main_source] + traced + untraced:
        with open(path, "rb") as file:
            digest.update(file.read())
    stamp = os.path.join(objects, "sources.sha256")
    binary = os.path.join(objects, "bench")
    if os.path.isfile(binary) and os.path.isfile(stamp) and read_text(stamp) == digest.hexdigest():
        print("simulation model up to date")
    else:
        if os.path.isfile(stamp):
            os.remove(stamp)
        building = time.time()
        run(command, os.path.join(out, "build.log"), 5400)
        with open(stamp, "w") as file:
            file.write(digest.hexdigest())
        print(f"simulation model built in {time.time() - building:.0f} s")

    # Windows from a plain run of the workload
    figures, _ = simulate(binary, bench["plusargs"], os.path.join(out, "run.log"), 900)
    windows = {}
    for window in ("load", "idle"):
        try:
            start = float(figures[f"{window}_start_ns"])
            end = float(figures[f"{window}_end_ns"])
        except (KeyError, ValueError):
            raise Miss(f"the bench printed no {window} window, see {out}/run.log")
        if end - start < 10 * bench["period_ns"]:
            raise Miss(f"the {window} window {start} to {end} ns is empty")
        windows[window] = (start, end)
    print(f"bench passed on the netlists, {figures.get('ops_per_cycle', '?')} operations per cycle")

    # Activity of each window, one run for its start and one for the window
    saif_root = ["TOP", bench["top"], "dut"]
    for window, (start, end) in windows.items():
        raw_start = os.path.join(out, f"{window}.start.raw.saif")
        raw = os.path.join(out, f"{window}.raw.saif")
        for path in (raw_start, raw):
            if os.path.exists(path):
                os.remove(path)
        simulate(binary, bench["plusargs"] + [f"+saif={raw_start}", f"+saif_from_ns={start}", f"+saif_to_ns={start}"],
                 os.path.join(out, f"{window}.start.log"), 900, snapshot=True)
        repeat, spans = simulate(binary, bench["plusargs"] + [f"+saif={raw}", f"+saif_from_ns={start}",
                                                              f"+saif_to_ns={end}"],
                                 os.path.join(out, f"{window}.log"), 900)
        if repeat != figures or len(spans) != 1:
            raise Miss(f"the {window} run differs from the plain run, see {out}/{window}.log")
        start_duration, start_tree = read_saif(raw_start)
        duration, tree = read_saif(raw)
        if start_duration != 0 or duration <= 0:
            raise Miss(f"the {window} traces have durations {start_duration} and {duration} ps")
        tile_ports, tile_cells = window_pins(tree, start_tree, saif_root + [arguments.tile_instance], raw, True)
        top_ports, top_cells = window_pins(tree, start_tree, saif_root, raw, False)
        if not tile_cells or not top_cells:
            raise Miss(f"the {window} trace holds {len(tile_cells)} tile cells and {len(top_cells)} top cells")
        for level, ports, cells, renamed in (("tile", tile_ports, tile_cells, tile_renamed),
                                             ("top", top_ports, top_cells, top_renamed)):
            os.makedirs(os.path.join(out, level), exist_ok=True)
            write_saif(os.path.join(out, level, f"{window}.saif"), f"vmu_{level}", duration, ports, cells, renamed)
        print(f"{window} window {spans[0].split()[2]} to {spans[0].split()[3]} ns: "
              f"{len(tile_cells)} tile cells and {len(top_cells)} top instances traced")

    # Power at the typical corner
    std_libraries = " ".join(libraries)
    levels = {
        "tile": (tile_odb, tile_spef, std_libraries, os.path.join(ROOT, "constraints", "vmu_tile_func.sdc")),
        "top": (top_odb, top_spef, " ".join([std_libraries] + [arcless_liberty(library, os.path.join(out, name))
                                                                for library, name in ((bank_lib, "bank.lib"),
                                                                                      (tile_lib, "tile.lib"))]),
                os.path.join(ROOT, "constraints", "vmu_top_func.sdc")),
    }
    passed = True
    for level, (database, spef, level_libraries, sdc) in levels.items():
        directory = os.path.join(out, level)
        log = os.path.join(out, f"{level}_power.log")
        output = openroad(os.path.join(SCRIPTS, "idle_power.tcl"), log, 3600, POWER_DB=database, POWER_SPEF=spef,
                          POWER_LIBS=level_libraries, POWER_SDC=need_file(sdc), POWER_SCOPE=f"vmu_{level}",
                          POWER_DIR=directory, POWER_WINDOWS="load idle")
        session = {"annotated": {}, "unannotated": [], "ended": False}
        for line in output.splitlines():
            if not line.startswith("figure "):
                continue
            words = line.split()
            if words[1] == "parasitics" and len(words) == 3:
                session["parasitics"] = words[2]
            elif words[1] == "cells" and len(words) == 5:
                session["cells"], session["pins"] = int(words[2]), int(words[4])
            elif words[1] == "annotated" and len(words) == 5:
                session["annotated"][words[2]] = (int(words[3]), int(words[4]))
            elif words[1] == "unannotated" and len(words) >= 4:
                session["unannotated"].append(line.split(None, 3)[3])
            elif words[1] == "power" and len(words) == 4:
                pass
            elif words[1] == "end" and len(words) == 2:
                session["ended"] = True
            else:
                raise Miss(f"unread line in {log}: {line}")
        if not session["ended"] or "cells" not in session or set(session["annotated"]) != {"load", "idle"}:
            raise Miss(f"idle_power.tcl stopped early, see {log}")
        load, load_macro = power_figures(os.path.join(directory, "load.power.json"))
        idle, idle_macro = power_figures(os.path.join(directory, "idle.power.json"))
        share = 100.0 * idle["total"] / load["total"] if load["total"] > 0 else float("inf")
        print(f"{level}: {session['cells']} standard cells, {session['pins']} pins, "
              f"parasitics {'extracted' if session['parasitics'] == 'extracted' else 'estimated from placement'}")
        for window, figures_ in (("load", load), ("idle", idle)):
            annotated, clocked = session["annotated"][window]
            coverage = 100.0 * (annotated + clocked) / max(session["pins"], 1)
            print(f"  {window:5s} {figures_['total'] * 1e3:9.4f} mW  (internal {figures_['internal'] * 1e3:.4f}, "
                  f"switching {figures_['switching'] * 1e3:.4f}, leakage {figures_['leakage'] * 1e3:.4f} mW), "
                  f"activity on {coverage:.2f}% of the pins ({clocked} on the ungated clock)")
            if coverage < arguments.coverage:
                print(f"  {window} activity covers under {arguments.coverage:g}% of the pins, "
                      f"{', '.join(session['unannotated'][:3])} among those left")
                passed = False
        if level == "top":
            print(f"  macros (tiles and banks, not counted): load {load_macro * 1e3:.4f} mW, "
                  f"idle {idle_macro * 1e3:.4f} mW")
        print(f"  idle is {share:.2f}% of load (at most {arguments.limit:g}%)")
        passed = passed and share <= arguments.limit
    return passed


if __name__ == "__main__":
    sys.exit(main())
