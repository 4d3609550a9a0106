#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py   Shift test through every scan chain of a netlist
# ---------------------------------------------------------------------------
"""Traces every scan chain of a layout netlist and shifts a pattern through it.

The trace follows each scan_in port through buffers and inverters from SI to
QN until it reaches a scan_out port, and every scan flop must lie on exactly
one chain. A hardened block named with --block has its chains traced in its
own netlist first. A chain that reaches an instance's scan_in[k] goes on from
the same instance's scan_out[k] with that chain's length and inversion added,
and every chain of every instance must be used once. Icarus then simulates
the netlist with the block netlists in shift mode (scan_en and test_mode at
1, every clock port of a scan flop at 100 MHz) and checks that each chain
returns its pattern intact after as many cycles as it has flops. The exit
status is 0 only when both pass.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT         = Path(__file__).resolve().parents[1]
CELL_MODELS  = ROOT / "scripts" / "scan_shift_cells.v"
KIT_MODELS   = ["AO", "INVBUF", "OA", "SIMPLE"]
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING    = re.compile(r"^(INV|CKINV)")
SCAN_FLOP    = re.compile(r"^SDF[HL]x")
CLOCK_GATE   = re.compile(r"^ICG")
SIMPLE_NAME  = re.compile(r"[A-Za-z_][\w$]*\Z")
PERIOD_NS    = 10
EXTRA_BITS   = 200
CLOCK_DEPTH  = 256

TOKEN = re.compile(r"""
      (?P<skip>\s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d+'[bB][01xXzZ_]+ | \d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{}:;,.=])
""", re.X | re.S)


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Nets and pins are keyed by their Verilog text, so that a key can be written
# back as it is. An escaped name keeps its closing space.
class Cell:
    def __init__(self, master, pins):
        self.master = master
        self.pins = pins


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []
        self.block_spans = []


def indices(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def port_bits(module, name):
    if name not in module.ports:
        fail(f"{module.name} has no port {name}")
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    if min(high, low) != 0:
        fail(f"{module.name} port {name} does not start at bit 0")
    return [f"{name}[{index}]" for index in range(max(high, low) + 1)]


class Parser:
    def __init__(self, path, blocks):
        self.path = str(path)
        self.text = Path(path).read_text()
        self.blocks = blocks
        self.tokens = self.scan()
        self.current = next(self.tokens)
        self.last_end = 0

    def scan(self):
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.stop(position, "cannot read")
            if match.lastgroup != "skip":
                yield match.lastgroup, match.group(), position, match.end()
            position = match.end()
        while True:
            yield "end", "", len(self.text), len(self.text)

    def stop(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        excerpt = self.text[position:position + 40].split("\n")[0]
        fail(f"{self.path} line {line}: {message} at '{excerpt}'")

    def peek(self):
        return self.current

    def take(self):
        token = self.current
        self.last_end = token[3]
        self.current = next(self.tokens)
        return token

    def accept(self, text):
        if self.current[1] == text:
            self.take()
            return True
        return False

    def expect(self, text):
        if not self.accept(text):
            self.stop(self.peek()[2], f"expected '{text}'")

    def identifier(self):
        kind, text, position, _ = self.take()
        if kind == "escaped":
            name = text[1:]
            return name if SIMPLE_NAME.match(name) else text + " "
        if kind != "name":
            self.stop(position, "expected a name")
        return text

    def number(self):
        kind, text, position, _ = self.take()
        if kind != "number" or "'" in text:
            self.stop(position, "expected a bit index")
        return int(text)

    def range(self):
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    # -----------------------------------------------------------------------
    # Modules and statements
    # -----------------------------------------------------------------------
    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.stop(self.peek()[2], "expected a module")
            module = self.module()
            if module.name in found:
                fail(f"{self.path}: module {module.name} appears twice")
            found[module.name] = module
        if not found:
            fail(f"{self.path}: no module")
        return found

    def module(self):
        self.expect("module")
        module = Module(self.identifier(), self.path)
        self.expect("(")
        if not self.accept(")"):
            while True:
                self.identifier()
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")

        while not self.accept("endmodule"):
            kind, text, position, _ = self.peek()
            if kind == "end":
                self.stop(position, "no endmodule")
            if text in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif text == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.stop(position, "cannot read this statement")
        return module

    def declaration(self, module):
        direction = self.take()[1]
        self.accept("wire")
        bits = self.range() if self.accept("[") else None
        while True:
            name = self.identifier()
            if bits:
                module.ranges[name] = bits
            if direction != "wire":
                module.ports[name] = direction
            if self.accept(";"):
                return
            self.expect(",")

    def assignment(self, module):
        position = self.take()[2]
        left = self.expression(module)
        self.expect("=")
        right = self.expression(module)
        self.expect(";")
        if len(left) != len(right):
            self.stop(position, f"assignment of {len(right)} bits to {len(left)}")
        module.assigns += zip(left, right)

    def expression(self, module):
        kind, text, position, _ = self.peek()
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.expect(",")
        if kind == "number":
            self.take()
            if "'" not in text:
                self.stop(position, "unsized constant")
            width, digits = text.split("'")
            digits = digits[1:].replace("_", "").lower()
            if int(width) != len(digits):
                self.stop(position, "constant width")
            return [f"1'b{digit}" for digit in digits]
        if kind not in ("name", "escaped"):
            self.stop(position, "cannot read this connection")
        name = self.identifier()
        base = name.rstrip()
        if self.accept("["):
            high = self.number()
            low = self.number() if self.accept(":") else high
            self.expect("]")
            return [f"{name}[{index}]" for index in indices(high, low)]
        if base in module.ranges:
            return [f"{base}[{index}]" for index in indices(*module.ranges[base])]
        return [name]

    def instance(self, module):
        start = self.peek()[2]
        master = self.identifier().rstrip()
        if self.peek()[1] == "#":
            self.stop(self.peek()[2], "parameters on an instance")
        name = self.identifier()
        self.expect("(")
        connections = []
        if not self.accept(")"):
            while True:
                if self.peek()[1] != ".":
                    self.stop(self.peek()[2], "connection by position")
                self.take()
                pin = self.identifier().rstrip().lstrip("\\")
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.expect(")")
                connections.append((pin, bits))
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")
        if name in module.cells:
            self.stop(start, f"instance {name.strip()} appears twice")

        pins = {}
        block = self.blocks.get(master)
        for pin, bits in connections:
            if not bits:
                continue
            if block is None:
                keys = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]
            elif pin in block.module.ports:
                keys = [pin] if pin not in block.module.ranges else \
                       [f"{pin}[{index}]" for index in indices(*block.module.ranges[pin])]
            else:
                keys = [pin]
                bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if not bus or bus.group(1) not in block.module.ranges or \
                        int(bus.group(2)) not in indices(*block.module.ranges[bus.group(1)]):
                    self.stop(start, f"{master} has no pin {pin}")
            if len(keys) != len(bits):
                self.stop(start, f"{len(bits)} bits on {master} pin {pin} of {len(keys)}")
            for key, bit in zip(keys, bits):
                if key in pins:
                    self.stop(start, f"pin {key} of {name.strip()} connected twice")
                pins[key] = bit
        module.cells[name] = Cell(master, pins)
        if block is not None:
            module.block_spans.append((start, self.last_end, name))


def read_module(path, top, blocks):
    modules = Parser(path, blocks).modules()
    if top is None:
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, so --top must name one")
        top = next(iter(modules))
    if top not in modules:
        fail(f"no module {top} in {path}")
    for name in blocks:
        if name in modules:
            fail(f"module {name} is in {path} and given with --block")
    return modules[top]


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------
class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains
        self.scan_in = port_bits(module, "scan_in")
        self.scan_out = port_bits(module, "scan_out")


def connectivity(module, blocks):
    loads = {}
    drivers = {}
    for name, cell in module.cells.items():
        master, pins = cell.master, cell.pins
        if SCAN_FLOP.match(master) or {"SI", "SE", "QN"} <= set(pins):
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("flop", name, None))
        elif PASS_THROUGH.match(master) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append(("through", pins["Y"], bool(INVERTING.match(master))))
            drivers[pins["Y"]] = pins["A"]
        elif CLOCK_GATE.match(master) and "CLK" in pins and "GCLK" in pins:
            drivers[pins["GCLK"]] = pins["CLK"]
        elif master in blocks:
            for index, pin in enumerate(blocks[master].scan_in):
                if pin in pins:
                    loads.setdefault(pins[pin], []).append(("block", name, index))
        elif any(re.match(r"scan_(in|out)\b", pin) for pin in pins):
            fail(f"instance {name.strip()} of {master} has scan pins and no --block netlist")
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("through", left, False))
        drivers[left] = right
    return loads, drivers


def clock_root(inputs, drivers, net, owner):
    for _ in range(CLOCK_DEPTH):
        if net in inputs:
            return net
        if net not in drivers:
            fail(f"{owner}: clock net {net.strip()} comes from no clock port through buffers and clock gates")
        net = drivers[net]
    fail(f"{owner}: clock net {net.strip()} is deeper than {CLOCK_DEPTH} cells")


def reach(net, loads, scan_outputs):
    frontier = [(net, False)]
    visited = set()
    ends = []
    while frontier:
        current, inverted = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in scan_outputs:
            ends.append(("port", current, inverted, None))
        for kind, target, detail in loads.get(current, []):
            if kind == "through":
                frontier.append((target, inverted ^ detail))
            else:
                ends.append((kind, target, inverted, detail))
    return ends


def trace_chains(module, blocks):
    loads, drivers = connectivity(module, blocks)
    clock_ports = {bit for port, direction in module.ports.items() if direction == "input"
                   for bit in ([f"{port}[{index}]" for index in indices(*module.ranges[port])]
                               if port in module.ranges else [port])}
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    if len(inputs) != len(outputs):
        fail(f"{module.name} has {len(inputs)} scan_in bits and {len(outputs)} scan_out bits")
    scan_outputs = set(outputs)
    scan_flops = {name for name, cell in module.cells.items()
                  if SCAN_FLOP.match(cell.master) or {"SI", "SE", "QN"} <= set(cell.pins)}
    block_chains = {(name, index) for name, cell in module.cells.items() if cell.master in blocks
                    for index in range(len(blocks[cell.master].chains))}

    chains = []
    seen = set()
    for chain, (scan_in, scan_out) in enumerate(zip(inputs, outputs)):
        net = scan_in
        length = 0
        inversions = 0
        clocks = set()
        parts = []
        while True:
            ends = reach(net, loads, scan_outputs)
            if len(ends) != 1:
                shown = ", ".join(end[1].strip() for end in ends) or "nothing"
                fail(f"{module.name} chain {chain} after {length} flops: net {net.strip()} reaches {shown}")
            kind, name, inverted, index = ends[0]
            inversions += inverted
            if kind == "port":
                if name != scan_out:
                    fail(f"{module.name} chain {chain} ends on {name}")
                break

            if (name, index) in seen:
                fail(f"{module.name} chain {chain} meets {name.strip()} a second time")
            seen.add((name, index))
            cell = module.cells[name]
            if kind == "flop":
                length += 1
                inversions += 1
                clocks.add(clock_root(clock_ports, drivers, cell.pins.get("CLK", ""), name.strip()))
                output = "QN"
            else:
                block = blocks[cell.master]
                inner = block.chains[index]
                length += inner["length"]
                inversions += inner["inverted"]
                for port in inner["clocks"]:
                    clocks.add(clock_root(clock_ports, drivers, cell.pins.get(port, ""), f"{name.strip()}/{port}"))
                parts.append(f"{name.strip()} chain {index}")
                output = block.scan_out[index]
            if output not in cell.pins:
                fail(f"{module.name} chain {chain}: {name.strip()} has no {output} net")
            net = cell.pins[output]

        if length == 0:
            fail(f"{module.name} chain {chain} holds no flop")
        chains.append({"length": length, "inverted": inversions % 2, "clocks": sorted(clocks), "parts": parts,
                       "scan_in": scan_in, "scan_out": scan_out})

    missing = sorted(name.strip() for name in scan_flops if (name, None) not in seen)
    if missing:
        fail(f"{module.name}: {len(missing)} scan flops on no chain, such as {missing[0]}")
    unused = sorted(f"{name.strip()} chain {index}" for name, index in block_chains - seen)
    if unused:
        fail(f"{module.name}: {len(unused)} block chains on no chain, such as {unused[0]}")
    return chains


def describe(name, chains):
    for index, chain in enumerate(chains):
        through = f", through {', '.join(chain['parts'])}" if chain["parts"] else ""
        print(f"{name} chain {index}: {chain['length']} flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, clock {' '.join(chain['clocks'])}{through}")


# ---------------------------------------------------------------------------
# Models and bench
# ---------------------------------------------------------------------------
def kit_models(work, masters):
    # Combinational models for the LVT and SLVT names, made from the kit's RVT
    # files, which differ only in the name's suffix
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    wanted = {re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master) for master in masters if "_ASAP7_75t_" in master}
    modules = []
    for group in KIT_MODELS:
        files = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not files:
            fail(f"no {group} model in {folder}")
        text = files[0].read_text()
        for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            stem = re.match(r"module\s+(\S+)_ASAP7_75t_R\b", body)
            if not stem or stem.group(1) not in wanted:
                continue
            for flavour in ("L", "SL"):
                modules.append(body.replace(f"{stem.group(1)}_ASAP7_75t_R", f"{stem.group(1)}_ASAP7_75t_{flavour}", 1))
    path = work / "kit_cells.v"
    path.write_text("// Generated by scripts/scan_shift.py from the kit's RVT models. Do not edit.\n"
                    "`timescale 1ns/1ps\n`celldefine\n" + "\n".join(modules) + "\n`endcelldefine\n")
    return path


def simulation_netlist(work, module, blocks):
    # Block pins connected bit by bit name no port of the block's module, so
    # every block instance is written again with whole buses
    text = Path(module.path).read_text()
    pieces = [f"// Generated by scripts/scan_shift.py from {module.path}, block pins as buses. Do not edit.\n"]
    position = 0
    open_bits = 0
    for start, end, name in module.block_spans:
        cell = module.cells[name]
        block = blocks[cell.master].module
        lines = []
        connections = []
        for port in block.ports:
            keys = [f"{port}[{index}]" for index in indices(*block.ranges[port])] if port in block.ranges else [port]
            if not any(key in cell.pins for key in keys):
                continue
            nets = []
            for key in keys:
                if key not in cell.pins:
                    lines.append(f"wire scan_shift_open_{open_bits};")
                    cell.pins[key] = f"scan_shift_open_{open_bits}"
                    open_bits += 1
                nets.append(cell.pins[key])
            joined = nets[0] if port not in block.ranges else "{" + ", ".join(nets) + "}"
            connections.append(f"    .{port}({joined})")
        lines.append(f"{cell.master} {name} (\n" + ",\n".join(connections) + ");")
        pieces += [text[position:start], "\n".join(lines)]
        position = end
    pieces.append(text[position:])
    path = work / f"{module.name}_simulation.v"
    path.write_text("".join(pieces))
    return path


def write_bench(work, module, chains, clocks, seed, forced):
    rng = random.Random(seed)
    cycles = max(chain["length"] for chain in chains) + EXTRA_BITS
    patterns = ["".join(rng.choice("01") for _ in range(cycles)) for _ in chains]
    ports = module.ports

    lines = ["// Generated by scripts/scan_shift.py. Do not edit.", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    for name, direction in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        width = "[%d:%d]" % module.ranges[name] if name in module.ranges else ""
        lines.append(f"    {kind} {width} {name};")
    lines += ["", f"    {module.name} dut ("]
    lines.append(",\n".join(f"        .{name}({name})" for name in sorted(ports)))
    lines += ["    );", ""]

    for index, pattern in enumerate(patterns):
        lines.append(f"    reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{pattern[::-1]};")
    lines += ["", "    integer cycle;", "    integer compared;", "    integer errors;", "",
              "    initial begin"]
    for name, direction in sorted(ports.items()):
        if direction == "input":
            lines.append(f"        {name} = 0;")
    lines += ["        scan_en = 1;", "        test_mode = 1;", "        compared = 0;", "        errors = 0;"]
    for target, value in forced:
        lines.append(f"        force dut.{target} = {value};")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        lines.append(f"            {chain['scan_in']} = pattern_{index}[cycle];")
    lines.append(f"            #({PERIOD_NS} / 2);")
    lines += [f"            {clock} = 1;" for clock in clocks]
    lines.append(f"            #({PERIOD_NS} / 2);")
    lines += [f"            {clock} = 0;" for clock in clocks]
    for index, chain in enumerate(chains):
        length, scan_out = chain["length"], chain["scan_out"]
        expected = f"pattern_{index}[cycle - {length - 1}] ^ 1'b{chain['inverted']}"
        lines += [
            f"            if (cycle >= {length - 1}) begin",
            "                compared = compared + 1;",
            f"                if ({scan_out} !== ({expected})) begin",
            "                    errors = errors + 1;",
            "                    if (errors <= 10)",
            f"                        $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, "
            f"{scan_out}, {expected});",
            "                end",
            "            end"]
    lines += ["        end",
              "        $display(\"compared %0d bits, %0d wrong\", compared, errors);",
              f"        if (errors == 0 && compared == {sum(cycles - chain['length'] + 1 for chain in chains)})",
              "            $display(\"SCAN PASS\");",
              "        else",
              "            $display(\"SCAN FAIL\");",
              "        $finish;",
              "    end", "", "endmodule", ""]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines))
    return path


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="layout netlist, such as 6_final.v")
    parser.add_argument("--top", help="module to test, needed when the netlist holds more than one")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=PATH",
                        help="netlist of a hardened block that the top instantiates as a cell")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--force", action="append", default=[], metavar="PATH=VALUE",
                        help="hold a pin or net of the netlist in the simulation, such as a broken chain")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog and vvp are needed")

    # Blocks, then the top
    blocks = {}
    for item in arguments.block:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            fail(f"--block {item} is not MODULE=PATH")
        if not Path(path).is_file():
            fail(f"no block netlist {path}")
        module = read_module(path, name, {})
        blocks[name] = Block(module, trace_chains(module, {}))
        describe(name, blocks[name].chains)

    if not Path(arguments.netlist).is_file():
        fail(f"no netlist {arguments.netlist}")
    module = read_module(arguments.netlist, arguments.top, blocks)
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in module.ports:
            fail(f"{module.name} has no port {needed}")
    for name in blocks:
        if not any(cell.master == name for cell in module.cells.values()):
            fail(f"{module.name} has no instance of {name}")
    chains = trace_chains(module, blocks)
    describe(module.name, chains)
    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    print(f"clocks: {' '.join(clocks)}")

    # Simulation
    forced = [tuple(item.split("=", 1)) for item in arguments.force]
    masters = {cell.master for current in [module] + [block.module for block in blocks.values()]
               for cell in current.cells.values()}
    models = kit_models(work, masters)
    netlist = simulation_netlist(work, module, blocks)
    bench = write_bench(work, module, chains, clocks, arguments.seed, forced)
    binary = work / "scan_shift.vvp"
    sources = [str(bench), str(CELL_MODELS), str(models), str(netlist)] + [block.module.path for block in blocks.values()]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        fail("iverilog could not build the bench")
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took more than {arguments.timeout} s")
    output = run.stdout + run.stderr
    (work / "scan_shift.log").write_text(output)
    print(output.strip())
    if run.returncode != 0 or "SCAN PASS" not in output or "SCAN FAIL" in output:
        sys.exit(1)


if __name__ == "__main__":
    main()
