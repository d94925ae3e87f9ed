#!/usr/bin/env python3
"""Trace the scan chains of the vmu_top and vmu_tile netlists for the shift bench."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};:,.=\#])
""", re.S | re.X)
CELL_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(L|R|SL|SRAM)$")
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"((?!input\b|output\b|inout\b)[A-Za-z_][\w$]*"
    r"(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")

# Cells that pass the chain on, by base name, and whether they invert
BUFFERS = {"BUF": 0, "HB1": 0, "HB2": 0, "HB3": 0, "HB4": 0, "INV": 1, "CKINVDC": 1}
SHIFT_PORTS = ("scan_en", "scan_mode")


class NetlistError(Exception):
    pass


class ChainBreak(Exception):
    pass


def bit_text(bit):
    if isinstance(bit, str):
        return bit
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value, match.start()))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.items = tokens(self.text, path)
        self.position = 0

    def where(self):
        offset = self.items[min(self.position, len(self.items) - 1)][2]
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        _, value, _ = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}' but found '{value}'")
        self.position += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module(self.take())
            if module.name in result:
                raise NetlistError(f"{self.path}: module {module.name} is defined twice")
            result[module.name] = module
        return result

    def module(self, name):
        module = Module(name)
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                for net in names:
                    if bits:
                        module.ranges[net] = bits
                    if word != "wire":
                        module.ports[net] = word
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.where()}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.where()}: parameters on {cell} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        kind, value, _ = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value, self.path)
        if kind != "name":
            raise NetlistError(f"{self.where()}: unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [(value, index) for index in span(high, low)]
        if value in module.ranges:
            return [(value, index) for index in span(*module.ranges[value])]
        return [(value, None)]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(text, path):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base != "b" or not width:
        raise NetlistError(f"{path}: constant {text} is not a sized binary constant")
    return [f"'{digit}" for digit in digits.rjust(int(width), "0")]


def cell_pins(paths):
    """Pin directions and widths of every module in the cell and memory models."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in PORT_DECLARATION.finditer(match.group(2)):
                direction, high, low, names = declaration.groups()
                width = span(int(high), int(low)) if high is not None else [None]
                for name in re.split(r"\s*,\s*", names.strip()):
                    pins[name] = (direction, width)
            cells[match.group(1)] = pins
    return cells


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = dict(cells)
        self.physical = set()
        self.drivers = {}
        self.traced = {}
        self.roots = {}
        for module in modules.values():
            pins = {}
            for port, direction in module.ports.items():
                pins[port] = (direction, span(*module.ranges[port]) if port in module.ranges else [None])
            self.cells[module.name] = pins

    def check_cells(self):
        problems = []
        for module in self.modules.values():
            for cell, name, pins in module.instances:
                if cell not in self.cells:
                    if any(pins.values()):
                        problems.append(f"{module.name}: {name} is an unknown cell {cell}")
                    else:
                        self.physical.add(cell)
                    continue
                for pin, bits in pins.items():
                    if pin not in self.cells[cell]:
                        problems.append(f"{module.name}: {cell} has no pin {pin}")
                    elif bits and len(bits) != len(self.cells[cell][pin][1]):
                        problems.append(f"{module.name}: {name}/{pin} has {len(bits)} bits")
        return problems

    def connectivity(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def drive(bit, source):
            if isinstance(bit, str):
                raise NetlistError(f"{module.name}: constant driven by {source}")
            if bit in drivers:
                raise NetlistError(f"{module.name}: {bit_text(bit)} has two drivers")
            drivers[bit] = source

        for port, direction in module.ports.items():
            if direction == "input":
                indices = span(*module.ranges[port]) if port in module.ranges else [None]
                for index in indices:
                    drive((port, index), ("port", port, index))
        for target, source in module.assigns:
            drive(target, ("assign", source))
        for instance in module.instances:
            cell, name, pins = instance
            if cell in self.physical:
                continue
            for pin, bits in pins.items():
                direction, indices = self.cells[cell][pin]
                for bit, index in zip(bits, indices):
                    if direction == "output":
                        drive(bit, ("cell", instance, pin, index))
        self.drivers[module.name] = drivers
        return drivers

    def shift_constant(self, module, bit):
        """Value of a net in shift mode if it comes from scan_en or scan_mode through buffers."""
        drivers = self.connectivity(module)
        inverted = 0
        for _ in range(256):
            if isinstance(bit, str):
                return {"'1": 1, "'0": 0}.get(bit)
            source = drivers.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                return 1 ^ inverted if source[1] in SHIFT_PORTS else None
            if source[0] == "assign":
                bit = source[1]
                continue
            cell, name, pins = source[1]
            base = cell_base(cell)
            if base == "TIEHI":
                return 1 ^ inverted
            if base == "TIELO":
                return inverted
            if base not in BUFFERS or not pins.get("A"):
                return None
            inverted ^= BUFFERS[base]
            bit = pins["A"][0]
        return None

    def trace(self, module, output_bit):
        """Chain elements from an output port back to the input port that feeds it."""
        drivers = self.connectivity(module)
        elements = []
        inverted = 0
        bit = output_bit
        origin = f"{module.name}: {bit_text(output_bit)}"
        seen = set()
        while True:
            if isinstance(bit, str):
                raise ChainBreak(f"{origin} is tied to the constant {bit[1:]}")
            if bit in seen:
                raise ChainBreak(f"{module.name}: chain loops at {bit_text(bit)}")
            seen.add(bit)
            source = drivers.get(bit)
            if source is None:
                raise ChainBreak(f"{module.name}: {bit_text(bit)} has no driver")
            if source[0] == "port":
                return {"input": (source[1], source[2]), "elements": elements[::-1], "inverted": inverted}
            if source[0] == "assign":
                bit = source[1]
                continue
            instance, pin = source[1], source[2]
            cell, name, pins = instance
            base = cell_base(cell)
            where = f"{module.name}: {name} ({cell})"

            def follow(input_pin, position=0):
                nonlocal origin
                if not pins.get(input_pin):
                    raise ChainBreak(f"{where}: {input_pin} is unconnected")
                origin = f"{module.name}: {name}/{input_pin}"
                return pins[input_pin][position]

            element = {"kind": None, "name": name, "cell": cell, "pins": pins}
            if cell in self.modules:
                inner = self.trace_block(cell, (pin, source[3]))
                elements.append(dict(element, kind="block", inner=inner))
                inverted ^= inner["inverted"]
                port, index = inner["input"]
                position = self.cells[cell][port][1].index(index)
                bit = follow(port, position)
            elif base == "SDFH" and pin == "QN":
                elements.append(dict(element, kind="flop"))
                inverted ^= 1
                bit = follow("SI")
            elif base == "DLL" and pin == "Q":
                elements.append(dict(element, kind="latch"))
                bit = follow("D")
            elif base in BUFFERS and pin == "Y":
                inverted ^= BUFFERS[base]
                bit = follow("A")
            elif base in ("AND2", "AND3", "AND4", "AND5") and pin == "Y":
                data = [input_pin for input_pin in pins if input_pin != "Y"
                        and self.shift_constant(module, pins[input_pin][0]) != 1]
                if len(data) != 1:
                    raise ChainBreak(f"{where}: {len(data)} inputs are not held at 1 in shift mode")
                elements.append(dict(element, kind="gate"))
                bit = follow(data[0])
            else:
                raise ChainBreak(f"{where} on the chain, pin {pin}, cannot pass it on")

    def trace_block(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key not in self.traced:
            self.traced[key] = self.trace(self.modules[module_name], output_bit)
        return self.traced[key]

    def clock_root(self, module, bit):
        """The port that a clock pin is fed from, back through buffers, inverters and clock gates."""
        key = (module.name, bit)
        if key not in self.roots:
            self.roots[key] = self.find_clock_root(module, bit)
        return self.roots[key]

    def find_clock_root(self, module, bit):
        drivers = self.connectivity(module)
        for _ in range(256):
            source = drivers.get(bit) if not isinstance(bit, str) else None
            if source is None:
                return f"no clock at {bit_text(bit)}"
            if source[0] == "port":
                return source[1]
            if source[0] == "assign":
                bit = source[1]
                continue
            cell, name, pins = source[1]
            if cell_base(cell) == "ICG" and pins.get("CLK"):
                bit = pins["CLK"][0]
            elif set(pins) == {"A", "Y"} and pins["A"]:
                bit = pins["A"][0]
            else:
                return f"clock from {name}"
        return f"clock loop at {bit_text(bit)}"

    def sequence(self, module, trace, resolve):
        """Flip-flops and latches of a chain in shift order, each with its clock port at the top."""
        steps = []
        for element in trace["elements"]:
            pins = element["pins"]
            if element["kind"] == "block":
                def inner_resolve(port, pins=pins):
                    return resolve(self.clock_root(module, pins[port][0])) if pins.get(port) else port
                steps.extend((kind, f"{element['name']}/{name}", root) for kind, name, root in
                             self.sequence(self.modules[element["cell"]], element["inner"], inner_resolve))
            elif element["kind"] in ("flop", "latch"):
                root = self.clock_root(module, pins["CLK"][0]) if pins.get("CLK") else "no clock"
                steps.append((element["kind"], element["name"], resolve(root)))
        return steps


def cell_base(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


def flops_list(trace):
    result = []
    for element in trace["elements"]:
        if element["kind"] == "flop":
            result.append(element["name"])
        elif element["kind"] == "block":
            result.extend(f"{element['name']}/{flop}" for flop in flops_list(element["inner"]))
    return result


def clock_path(steps):
    """Runs of flip-flops by clock with the latches between them, and hops that lack a latch."""
    runs = []
    hops = []
    previous = None
    for kind, name, root in steps:
        if kind == "flop" and runs and runs[-1][0] == "flop" and runs[-1][1] == root:
            runs[-1][2] += 1
        else:
            runs.append([kind, root, 1 if kind == "flop" else name])
        if previous and previous[0] == "flop" and previous[2] != root:
            hops.append(f"{previous[1]} ({previous[2]}) to {name} ({root}) without a lockup latch")
        previous = (kind, name, root)
    text = " > ".join(f"{root} {count}" if kind == "flop" else f"{count}" for kind, root, count in runs)
    return text, hops


def icg_model(cell):
    return f"""module {cell} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cells", required=True, nargs="+", help="cell and memory models")
    parser.add_argument("--top-module", default="vmu_top")
    parser.add_argument("--models", required=True, help="clock gate and physical cell models to write")
    parser.add_argument("--include", required=True, help="chain table for the bench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        modules = {}
        for path in (arguments.tile, arguments.top):
            if not Path(path).is_file():
                raise NetlistError(f"{path} is missing")
            for name, module in Parser(path).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined in both netlists")
                modules[name] = module
        top = modules.get(arguments.top_module)
        if top is None:
            raise NetlistError(f"no module {arguments.top_module} in {arguments.top}")

        # Models: the Liberty leaves out the clock gates, and physical cells have no function
        cells = cell_pins(arguments.cells)
        gates = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                        if cell_base(cell) == "ICG" and cell not in cells})
        models = "".join(icg_model(cell) for cell in gates)
        for cell in gates:
            cells[cell] = {"CLK": ("input", [None]), "ENA": ("input", [None]),
                           "SE": ("input", [None]), "GCLK": ("output", [None])}
        design = Design(modules, cells)
        problems = design.check_cells()
        if problems:
            raise NetlistError("\n".join(problems))
        models += "".join(f"module {cell} ();\nendmodule\n" for cell in sorted(design.physical))
        Path(arguments.models).write_text(models)
        for module in modules.values():
            design.connectivity(module)

        # Chains by port
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise NetlistError(f"{arguments.top_module} has no scan_in and scan_out buses")
        chains = span(*top.ranges["scan_out"])[::-1]
        if chains != span(*top.ranges["scan_in"])[::-1] or chains[0] != 0:
            raise NetlistError("scan_in and scan_out differ in width")
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan trace: {error}")
        print("SCAN FAIL")
        return 1

    results = []
    broken = 0
    for chain in chains:
        try:
            trace = design.trace(top, ("scan_out", chain))
            if trace["input"] != ("scan_in", chain):
                raise ChainBreak(f"starts at {bit_text(trace['input'])}, not scan_in[{chain}]")
            results.append((chain, trace))
        except (ChainBreak, NetlistError) as error:
            lines.append(f"chain {chain:2d}: broken: {error}")
            broken += 1

    # Every scan flip-flop on exactly one chain, every block once
    owner = {}
    blocks = {}
    for chain, trace in results:
        for flop in flops_list(trace):
            owner.setdefault(flop, []).append(chain)
        for element in trace["elements"]:
            if element["kind"] == "block":
                blocks.setdefault(element["name"], []).append(chain)

    def all_flops(module, prefix):
        names = []
        for cell, name, _ in module.instances:
            if cell_base(cell) == "SDFH":
                names.append(prefix + name)
            elif cell in design.modules:
                names.extend(all_flops(design.modules[cell], prefix + name + "/"))
        return names

    everything = all_flops(top, "")
    missing = [flop for flop in everything if flop not in owner]
    doubled = [flop for flop, owners in owner.items() if len(owners) > 1]
    block_names = [name for cell, name, _ in top.instances if cell in design.modules]
    unchained = [name for name in block_names if name not in blocks]
    if not broken:
        for flop in missing[:10]:
            lines.append(f"scan flip-flop on no chain: {flop}")
        for flop in doubled[:10]:
            lines.append(f"scan flip-flop on chains {owner[flop]}: {flop}")
        for name in unchained:
            lines.append(f"block on no chain: {name}")

    table = []
    unlatched = 0
    for chain, trace in results:
        flops = len(flops_list(trace))
        tiles = [f"{element['name']} ({len(flops_list(element['inner']))})"
                 for element in trace["elements"] if element["kind"] == "block"]
        path, hops = clock_path(design.sequence(top, trace, lambda root: root))
        lines.append(f"chain {chain:2d}: length {flops}, {'inverting' if trace['inverted'] else 'non-inverting'}, "
                     f"through {', '.join(tiles) or 'no block'}: {path}")
        lines.extend(f"chain {chain:2d}: hop from {hop}" for hop in hops)
        unlatched += len(hops)
        table.append((chain, flops, trace["inverted"]))

    failed = broken or missing or doubled or unchained or unlatched
    lines.append(f"scan trace: {len(results)} of {len(chains)} chains traced, {len(everything)} scan flip-flops, "
                 f"{len(everything) - len(missing)} on a chain")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("SCAN FAIL")
        return 1

    lengths = ", ".join(str(length) for _, length, _ in table)
    inverting = ", ".join(f"1'b{inverted}" for _, _, inverted in table)
    Path(arguments.include).write_text(
        f"localparam int CHAINS = {len(table)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverting}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
