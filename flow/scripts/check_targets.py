#!/usr/bin/env python3
"""Customer targets that sign-off does not judge, measured on the flows' databases."""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(SCRIPTS))
OPENROAD = os.environ.get("OPENROAD", "openroad")
THREADS = "2"
TIMEOUT_S = 900


class Miss(Exception):
    """A target that cannot be judged: a missing file, a failed tool or an unread line."""


def run_openroad(script, environment, log_name):
    env = dict(os.environ, **environment)
    env.setdefault("VMU_ROOT", ROOT)
    command = [OPENROAD, "-no_init", "-no_splash", "-threads", THREADS, "-exit", script]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Miss(f"{log_name}: OpenROAD took over {TIMEOUT_S} s")
    except OSError as error:
        raise Miss(f"{log_name}: {error}")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Miss(f"{log_name}: OpenROAD ended with {result.returncode}\n{tail}")
    return result.stdout


def need_file(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} does not exist")
    return path


def read_figures(database):
    """Die, core, cell areas and macros of a database, from target_figures.tcl."""
    output = run_openroad(os.path.join(SCRIPTS, "target_figures.tcl"),
                          {"TARGET_DB": os.path.abspath(need_file(database))}, os.path.basename(database))
    figures = {"macros": [], "unplaced": [], "area": {}}
    ended = False
    for line in output.splitlines():
        if not line.startswith("figure "):
            continue
        words = line.split()
        kind = words[1]
        try:
            if kind in ("die", "core") and len(words) == 6:
                figures[kind] = tuple(float(word) for word in words[2:6])
            elif kind == "area" and len(words) == 5:
                figures["area"][words[2]] = (int(words[3]), float(words[4]))
            elif kind == "macro" and len(words) >= 9:
                master, status, orient = words[2:5]
                box = tuple(float(word) for word in words[5:9])
                name = line.split(None, 9)[9] if len(words) > 9 else ""
                figures["macros"].append({"master": master, "status": status, "orient": orient,
                                          "box": box, "name": name})
            elif kind == "unplaced" and len(words) >= 4:
                figures["unplaced"].append(words[3])
            elif kind == "end" and len(words) == 2:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Miss(f"unread line from target_figures.tcl: {line}")
    if not ended or "die" not in figures or "core" not in figures:
        raise Miss(f"target_figures.tcl stopped before its last figure on {database}")
    for kind in ("cell", "tap", "spacer"):
        if kind not in figures["area"]:
            raise Miss(f"no {kind} area for {database}")
    return figures


def size(box):
    return box[2] - box[0], box[3] - box[1]


# Utilization
# Every placed standard cell counts, taps, tie cells, the clock tree and hold buffers included, as
# in the tile sizing of the specification. Fill and decap cells (CORE SPACER) do not: finishing
# adds them into whatever space is left.
def check_utilization(arguments):
    figures = read_figures(arguments.odb)
    core_width, core_height = size(figures["core"])
    core_area = core_width * core_height
    cells, cell_area = figures["area"]["cell"]
    taps, tap_area = figures["area"]["tap"]
    spacers, spacer_area = figures["area"]["spacer"]
    if core_area <= 0 or cells == 0:
        raise Miss(f"{arguments.odb} has an empty core or no cells")
    if figures["unplaced"]:
        raise Miss(f"{len(figures['unplaced'])} cells are not placed, {figures['unplaced'][0]} first")
    utilization = 100.0 * (cell_area + tap_area) / core_area
    print(f"utilization of {arguments.odb}")
    print(f"  core                {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
    print(f"  standard cells      {cells} cells, {cell_area:.1f} um2")
    print(f"  taps                {taps} cells, {tap_area:.1f} um2")
    print(f"  fill and decap      {spacers} cells, {spacer_area:.1f} um2 (not counted)")
    print(f"  utilization         {utilization:.2f}% (target {arguments.target:g}% +- {arguments.band:g} point)")
    return abs(utilization - arguments.target) <= arguments.band


# Channels
# Neighbouring tiles of a row are compared edge to edge. The spine between the rows and the
# margins at the die's edges are not channels.
def check_channels(arguments):
    figures = read_figures(arguments.odb)
    tiles = [macro for macro in figures["macros"] if macro["master"] == arguments.tile_master]
    if len(tiles) != arguments.tiles:
        raise Miss(f"found {len(tiles)} instances of {arguments.tile_master}, the floorplan holds {arguments.tiles}")
    unplaced = [tile["name"] for tile in tiles if tile["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if unplaced:
        raise Miss(f"{len(unplaced)} tiles are not placed, {unplaced[0]} first")
    rows = {}
    for tile in tiles:
        rows.setdefault(round(tile["box"][1], 3), []).append(tile)
    if len(rows) != 2 or any(len(row) != arguments.tiles // 2 for row in rows.values()):
        raise Miss("the tiles do not stand in two rows of " + str(arguments.tiles // 2) + ": rows at y = " +
                   ", ".join(f"{y:.3f} um ({len(row)})" for y, row in sorted(rows.items())))
    widest = 0.0
    narrowest = None
    passed = True
    print(f"channels of {arguments.odb}")
    for y, row in sorted(rows.items()):
        row.sort(key=lambda tile: tile["box"][0])
        gaps = [right["box"][0] - left["box"][2] for left, right in zip(row, row[1:])]
        print(f"  row at y = {y:.3f} um: " + " ".join(f"{gap:.3f}" for gap in gaps) + " um")
        for left, right, gap in zip(row, row[1:], gaps):
            if gap < 0:
                print(f"  {left['name']} and {right['name']} overlap by {-gap:.3f} um")
                passed = False
        widest = max([widest] + gaps)
        narrowest = min(gaps) if narrowest is None else min([narrowest] + gaps)
    print(f"  channels            {narrowest:.3f} to {widest:.3f} um (at most {arguments.max:g} um)")
    return passed and widest <= arguments.max + 1e-6


def check_outline(arguments):
    figures = read_figures(arguments.odb)
    width, height = size(figures["die"])
    if width <= 0 or height <= 0:
        raise Miss(f"{arguments.odb} has an empty die")
    numerator, denominator = (float(part) for part in arguments.ratio.split(":"))
    target = numerator / denominator
    ratio = width / height
    error = 100.0 * (ratio / target - 1.0)
    print(f"outline of {arguments.odb}")
    print(f"  die                 {width:.3f} x {height:.3f} um")
    print(f"  aspect              {ratio:.4f}, {error:+.2f}% from {arguments.ratio} ({target:.4f}), "
          f"within {arguments.band:g}%")
    return abs(error) <= arguments.band


# SLVT share
# The flows' own counters are reused: vt_share.tcl for the tile and cell_mix.tcl for the top,
# which leaves the tiles (macros) out. Both stop with an error above 25%, so their exit status
# and their printed share are both read.
VT_COUNTERS = {
    "tile": (os.path.join(SCRIPTS, "vt_share.tcl"), "VT_DB",
             re.compile(r"^vt_share: (\S+) cells (\d+), LVT ([\d.]+)%, RVT ([\d.]+)%, SLVT ([\d.]+)%$")),
    "top": (os.path.join(ROOT, "flow", "top", "cell_mix.tcl"), "TOP_DB",
            re.compile(r"^cell_mix: (\S+), (\d+) cells and \d+ macros, LVT ([\d.]+)%, RVT ([\d.]+)%, SLVT ([\d.]+)%$")),
}


def slvt_share(level, database):
    script, variable, pattern = VT_COUNTERS[level]
    env = dict(os.environ, VMU_ROOT=ROOT, **{variable: os.path.abspath(need_file(database))})
    command = [OPENROAD, "-no_init", "-no_splash", "-threads", THREADS, "-exit", script]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Miss(f"{database}: the counter took over {TIMEOUT_S} s")
    matches = [pattern.match(line) for line in result.stdout.splitlines()]
    matches = [match for match in matches if match]
    if len(matches) != 1:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise Miss(f"{database}: no share line from {os.path.basename(script)} (exit {result.returncode})\n{tail}")
    cells = int(matches[0].group(2))
    lvt, rvt, slvt = (float(matches[0].group(index)) for index in (3, 4, 5))
    over_limit = "over 25%" in result.stdout
    if result.returncode != 0 and not over_limit:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise Miss(f"{database}: {os.path.basename(script)} ended with {result.returncode}\n{tail}")
    return cells, lvt, rvt, slvt, result.returncode == 0


# The synthesized netlist has no database of its own in every flow, so its cells are counted
# here, through its module hierarchy. Instances of modules that it does not define are the
# macros (the tiles and banks of the top).
CELL_FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_share(level, netlist):
    modules = {}
    current = None
    with open(need_file(netlist)) as text:
        for line in text:
            declaration = re.match(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", line)
            if declaration:
                current = declaration.group(1).lstrip("\\")
                modules[current] = []
                top = current
            elif re.match(r"^\s*endmodule", line):
                current = None
            elif current is not None:
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    modules[current].append(instance.group(1).lstrip("\\"))
    if not modules:
        raise Miss(f"{netlist} holds no module")
    counts = {"L": 0, "R": 0, "SL": 0}
    macros = 0

    def count(module, depth):
        nonlocal macros
        if depth > 64:
            raise Miss(f"{netlist}: module {module} nests too deep")
        for cell in modules[module]:
            flavour = CELL_FLAVOUR.match(cell)
            if cell in modules:
                count(cell, depth + 1)
            elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
                continue
            elif flavour:
                counts[flavour.group(1)] += 1
            elif level == "top":
                macros += 1
            else:
                raise Miss(f"{netlist}: {cell} is no ASAP7 standard cell")

    # The top module is the one that no other module instantiates
    used = {cell for cells in modules.values() for cell in cells}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise Miss(f"{netlist}: {len(tops)} top modules ({', '.join(tops[:4])})")
    count(tops[0], 0)
    cells = sum(counts.values())
    if cells == 0:
        raise Miss(f"{netlist} holds no standard cells")
    shares = [100.0 * counts[flavour] / cells for flavour in ("L", "R", "SL")]
    return (cells, *shares, True)


def check_vt(arguments):
    passed = True
    print(f"SLVT share of the {arguments.level}, at most {arguments.max:g}% of the cells")
    for database in arguments.databases:
        if database.endswith(".v"):
            cells, lvt, rvt, slvt, counter_passed = netlist_share(arguments.level, database)
        else:
            cells, lvt, rvt, slvt, counter_passed = slvt_share(arguments.level, database)
        verdict = "ok" if slvt <= arguments.max and counter_passed else "over"
        print(f"  {os.path.basename(database):28s} {cells:6d} cells  LVT {lvt:5.1f}%  RVT {rvt:5.1f}%  "
              f"SLVT {slvt:5.1f}%  {verdict}")
        passed = passed and verdict == "ok"
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="check", required=True)

    utilization = commands.add_parser("utilization", help="standard-cell area over core area of the routed tile")
    utilization.add_argument("--odb", required=True)
    utilization.add_argument("--target", type=float, default=58.0)
    utilization.add_argument("--band", type=float, default=1.0)

    channels = commands.add_parser("channels", help="gaps between neighbouring tiles of the top")
    channels.add_argument("--odb", required=True)
    channels.add_argument("--max", type=float, default=10.0)
    channels.add_argument("--tile-master", default="vmu_tile")
    channels.add_argument("--tiles", type=int, default=16)

    outline = commands.add_parser("outline", help="die width over height of the top")
    outline.add_argument("--odb", required=True)
    outline.add_argument("--ratio", default="8:3")
    outline.add_argument("--band", type=float, default=1.0)

    vt = commands.add_parser("vt", help="SLVT share of each stage database")
    vt.add_argument("--level", choices=sorted(VT_COUNTERS), required=True)
    vt.add_argument("--max", type=float, default=25.0)
    vt.add_argument("databases", nargs="+")

    arguments = parser.parse_args()
    checks = {"utilization": check_utilization, "channels": check_channels, "outline": check_outline,
              "vt": check_vt}
    try:
        passed = checks[arguments.check](arguments)
    except Miss as miss:
        print(f"error: {miss}")
        passed = False
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        passed = False
    print(f"TARGET {arguments.check} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
