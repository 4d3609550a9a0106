#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_ratio.py   Idle and quarter-load power against full load
# ---------------------------------------------------------------------------
"""Standard-cell power of the idle and quarter-load runs against full load."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM  = FLOW_HOME / "platforms" / "asap7"
KIT_CELLS = PLATFORM / "verilog" / "stdcell"
LIB_DIR   = PLATFORM / "lib" / "NLDM"

CELL_MODELS  = ROOT / "scripts" / "power_ratio_cells.v"
BENCH_MODELS = [ROOT / "tb" / "models" / "fakeram7_256x32.sv", ROOT / "tb" / "models" / "ICGx2_ASAP7_75t_L.sv"]
STA_SCRIPT   = ROOT / "scripts" / "power_ratio.tcl"
DESIGN       = ROOT / "designs" / "hubnerite_dir.json"

SRAM_MASTER  = "fakeram7_256x32"
SRAM_COUNT   = 64
SHARD_COUNT  = 8
SRAM_PINS    = ("ce_in", "we_in", "clk")

# SRAM estimate per macro, since its Liberty holds the typical corner alone
SRAM_ENABLED_W  = 1.2e-3
SRAM_DISABLED_W = 0.05e-3
PERIOD_NS    = 1.25
SEED         = 1
TICKS_PER_NS = 1000

RUNS          = ["workload", "quarter", "idle"]
LIMITS        = {"quarter": 0.40, "idle": 0.15}
MIN_ANNOTATED = 95.0

KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
FLAVOURS   = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIB_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
              ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]


def fail(message):
    print(f"POWER RATIO FAIL: {message}")
    sys.stdout.flush()
    sys.exit(1)


def note(message):
    print(message)
    sys.stdout.flush()


# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def check_spef(path, design):
    text = Path(path).read_text()
    named = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text[:4096], re.M)
    if not text.startswith("*SPEF") or not named or named.group(1) != design:
        fail(f"{path} is not the SPEF of {design}")
    if "*D_NET" not in text or text.rstrip().splitlines()[-1].strip() != "*END":
        fail(f"{path} has no nets or ends early")


def constant_bits(token):
    width, _, value = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"constant {token} with unknown bits in a netlist")
    number = int(digits, base)
    count = int(width) if width else 32
    return [("const", (number >> bit) & 1) for bit in reversed(range(count))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.cells = []


def read_netlist(path):
    """Modules of a structural netlist, with each pin's bits."""
    text = re.sub(r"\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            read_statement(module, statement, path)
    return modules


def read_statement(module, statement, path):
    head = statement[0]
    if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        rest = statement[1:]
        width = (0, 0, False)
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]), True)
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            module.widths[unescape(name)] = width
            if head in ("input", "output", "inout"):
                module.ports.append(unescape(name))
    elif head == "assign":
        pass
    else:
        master, name = head, unescape(statement[1])
        if statement[2] != "(":
            fail(f"{path}: cannot read the instance {name} of {master}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                fail(f"{path}: {name} connects by position")
            pin = statement[index + 1]
            depth = 0
            expression = []
            index += 3
            while depth > 0 or statement[index] != ")":
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                expression.append(statement[index])
                index += 1
            index += 1
            pins[pin] = expression
        module.cells.append((master, name, pins))


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def expression_bits(module, expression):
    """Bits of a connection, most significant first, as SAIF net names."""
    bits = []
    items = expression[1:-1] if expression and expression[0] == "{" else expression
    index = 0
    while index < len(items):
        token = items[index]
        if token == ",":
            index += 1
            continue
        if "'" in token:
            bits += constant_bits(token)
            index += 1
            continue
        name = unescape(token)
        low, high, bus = None, None, module.widths.get(name, (0, 0, False))[2]
        if index + 1 < len(items) and items[index + 1] == "[":
            if items[index + 3] == ":":
                high, low = int(items[index + 2]), int(items[index + 4])
                index += 6
            else:
                high = low = int(items[index + 2])
                index += 4
        else:
            index += 1
            if bus:
                high, low = module.widths[name][0], module.widths[name][1]
        if high is None:
            bits.append(("net", name))
        else:
            step = -1 if high >= low else 1
            bits += [("net", f"{name}\\[{bit}\\]") for bit in range(high, low + step, step)]
    return bits


def port_bits(module):
    bits = []
    for name in module.ports:
        msb, lsb, bus = module.widths[name]
        if bus:
            step = -1 if msb >= lsb else 1
            bits += [f"{name}\\[{bit}\\]" for bit in range(msb, lsb + step, step)]
        else:
            bits.append(name)
    return bits


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
def kit_modules(path):
    modules = {}
    for body in re.findall(r"^module\s.*?^endmodule", path.read_text(), re.S | re.M):
        stem = re.match(r"module\s+(\S+)_ASAP7_75t_R\b", body)
        if stem:
            modules[stem.group(1)] = body
    return modules


def write_cell_models(work, masters):
    # The kit ships RVT models only; the LVT and SLVT cells differ in the
    # suffix of the name alone
    stock = {}
    for group in KIT_GROUPS:
        files = sorted(KIT_CELLS.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not files:
            fail(f"no {group} model in {KIT_CELLS}")
        stock.update(kit_modules(files[0]))
    for name in ("dff.v", "empty.v"):
        path = KIT_CELLS / name
        if not path.exists():
            fail(f"no {path}")
        stock.update(kit_modules(path))

    own = set(re.findall(r"^`POWER_\w+\((\w+)\)", CELL_MODELS.read_text(), re.M))
    own |= {path.stem for path in BENCH_MODELS}

    modules = []
    missing = []
    for master in sorted(masters):
        if master in own:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
        if not match or match.group(1) not in stock:
            missing.append(master)
            continue
        stem = match.group(1)
        modules.append(stock[stem].replace(f"{stem}_ASAP7_75t_R", master, 1))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")

    path = work / "kit_cells.v"
    path.write_text("// Generated by scripts/power_ratio.py from the kit's RVT models. Do not edit.\n"
                    "`timescale 1ns/1ps\n" + "\n\n".join(modules) + "\n")
    return path


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------
# The probe opens the SAIF at time 0 and ends the run at stop_ns. Two runs
# that stop at the window's start and end give the window by difference.
PROBE = """\
// Generated by scripts/power_ratio.py. Do not edit.
`timescale 1ns/1ps

module power_window_probe;
    string saif_file;
    real   stop_ns;

    initial begin
        if ($value$plusargs("saif=%s", saif_file)) begin
            $dumpfile(saif_file);
            $dumpvars(0, hubnerite_dir_tb.dut);
        end
        if ($value$plusargs("stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $display("NOTE power window probe stopped at %0.3f ns", $realtime);
            $finish;
        end
    end
endmodule

bind hubnerite_dir_tb power_window_probe u_power_window_probe ();
"""


def build_bench(work, model_files, design_files, traced_scopes, threads):
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    includes = [ROOT / name for name in bench.get("inc", [])]
    for path in bench_files + includes:
        if not path.exists():
            fail(f"bench file {path} is missing")

    probe = work / "power_window_probe.sv"
    probe.write_text(PROBE)

    # Only the nets of the netlists' modules are traced. The cells' pins take
    # the activity of their nets later, which keeps the trace small enough to
    # compile.
    control = work / "trace.vlt"
    control.write_text("`verilator_config\n" +
                       "".join(f'tracing_off -file "{path}"\n' for path in model_files) +
                       f'tracing_off -scope "{bench["top"]}*"\n' +
                       "".join(f'tracing_on -scope "{scope}"\n' for scope in traced_scopes))

    objects = work / "obj"
    # Gate optimisation stays off. With the top's netlist, Verilator 5.046
    # otherwise sets a trace activity flag of a fork..join_none process
    # outside any function and stops in V3Localize.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-fno-gate",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--trace-saif", "--trace-underscore",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(objects), "-o", "bench",
               "-j", str(threads), "--build-jobs", str(threads),
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{path}" for path in includes]
    command += [str(control)] + [str(path) for path in model_files + design_files] + [str(probe)] + \
        [str(path) for path in bench_files]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    note(f"building the bench in {objects}")
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3 * 3600)
        except subprocess.TimeoutExpired:
            fail(f"Verilator ran out of time, see {work / 'build.log'}")
    if result.returncode != 0 or not (objects / "bench").exists():
        fail(f"Verilator could not build the bench, see {work / 'build.log'}")
    return objects / "bench"


def run_bench(binary, work, test, name, extra):
    command = [str(binary), f"+verilator+seed+{SEED}", f"+test={test}", f"+period_ns={PERIOD_NS}"] + extra
    log = work / f"{name}.log"
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=4 * 3600)
        except subprocess.TimeoutExpired:
            return name, None, log
    return name, result.returncode, log


def figures(log):
    values = {}
    for key, value in re.findall(r"^FIGURE (\S+) (\S+)$", log.read_text(), re.M):
        values[key] = float(value)
    return values


def simulate(simulation, masters, model_files, design_files, traced_scopes, threads):
    cells = write_cell_models(simulation, masters - {SRAM_MASTER})
    binary = build_bench(simulation, [cells] + model_files, design_files, traced_scopes, threads)

    # Windows, from a whole run of each test
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(lambda run: run_bench(binary, simulation, run, run, []), RUNS))
    windows = {}
    for run, status, log in results:
        if status is None:
            fail(f"test={run} ran out of time, see {log}")
        text = log.read_text()
        if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
            fail(f"test={run} did not pass on the netlists, see {log}")
        values = figures(log)
        start, end = values.get(f"{run}_window_start_ns"), values.get(f"{run}_window_end_ns")
        if start is None or end is None or end <= start:
            fail(f"test={run} printed no window, see {log}")
        windows[run] = (start, end)
        note(f"test={run} passes, window {start:.1f} to {end:.1f} ns")

    # Activity to the window's start and to its end
    jobs = []
    for run, (start, end) in windows.items():
        for edge, time_ns in (("start", start), ("end", end)):
            saif = simulation / f"{run}_{edge}.saif"
            jobs.append((run, f"{run}_{edge}", [f"+saif={saif}", f"+stop_ns={time_ns}"]))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(lambda job: run_bench(binary, simulation, *job), jobs))
    for name, status, log in results:
        text = log.read_text()
        if status != 0 or "power window probe stopped" not in text or re.search(r"%Error|BENCH FAIL", text):
            fail(f"the activity run {name} failed, see {log}")

    (simulation / "windows.json").write_text(json.dumps(windows, indent=2) + "\n")
    return windows


# ---------------------------------------------------------------------------
# Activity of the window
# ---------------------------------------------------------------------------
SAIF_NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def read_saif(path, scope):
    """Nets under scope from a Verilator SAIF, keyed by scope, as (T1, TC)."""
    if not path.is_file():
        fail(f"no {path}")
    scopes = {}
    stack = []
    in_net = []
    duration = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[10:].strip())
                in_net.append(False)
            elif text == "(NET":
                in_net[-1] = True
            elif text == ")":
                if not stack:
                    continue
                if in_net[-1]:
                    in_net[-1] = False
                else:
                    stack.pop()
                    in_net.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[10:].rstrip(")").strip())
            elif in_net and in_net[-1]:
                match = SAIF_NET.match(text)
                if not match:
                    fail(f"{path}: unread line {text[:80]}")
                if tuple(stack[:len(scope)]) == scope:
                    name, high, toggles = match.groups()
                    scopes.setdefault(tuple(stack[len(scope):]), {})[name] = (int(high), int(toggles))
            elif text and not text.startswith(("(SAIF", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", "(TIMESCALE",
                                               "//")):
                fail(f"{path}: unread line {text[:80]}")
    if duration is None:
        fail(f"{path} has no DURATION")
    if stack or text != ")":
        fail(f"{path} ends early")
    if not scopes:
        fail(f"{path} has no net under {'/'.join(scope)}")
    return duration, scopes


def window_activity(start_path, end_path, start_ticks, end_ticks):
    scope = ("hubnerite_dir_tb", "dut")
    start_duration, start_scopes = read_saif(start_path, scope)
    end_duration, end_scopes = read_saif(end_path, scope)
    if start_duration != start_ticks or end_duration != end_ticks:
        fail(f"the SAIF runs stopped at {start_duration} and {end_duration} ps, "
             f"not at the window's {start_ticks} and {end_ticks} ps")
    if start_scopes.keys() != end_scopes.keys():
        fail(f"{start_path} and {end_path} hold different scopes")

    duration = end_ticks - start_ticks
    window = {}
    for path, nets in end_scopes.items():
        earlier = start_scopes[path]
        if earlier.keys() != nets.keys():
            fail(f"{start_path} and {end_path} hold different nets in {'/'.join(path)}")
        activity = {}
        for name, (high, toggles) in nets.items():
            start_high, start_toggles = earlier[name]
            high -= start_high
            toggles -= start_toggles
            # Both runs share a seed, so the later one extends the earlier
            if high < 0 or toggles < 0 or high > duration:
                fail(f"the runs to {start_ticks} and {end_ticks} ps differ at {'/'.join(path + (name,))}")
            activity[name] = (high, toggles)
        window[path] = activity
    return duration, window


SINGLE_INPUT = re.compile(r"(INV|BUF|CKINV|HB)")
INVERTING    = re.compile(r"(INV|CKINV)")


def sta_quoted(name):
    # OpenSTA keeps brackets and dividers inside a name escaped, and a quoted
    # SAIF name takes each backslash doubled
    escaped = re.sub(r"([\[\]/])", r"\\\1", name)
    return '"' + escaped.replace("\\", "\\\\") + '"'


def write_pin_saif(target, duration, window, modules, root, children):
    """SAIF of every cell pin and block port, from the activity of its net."""
    lines = ["// Generated by scripts/power_ratio.py from two Verilator runs. Do not edit.", "(SAIFILE",
             "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(PROGRAM_NAME \"scripts/power_ratio.py\")",
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    counts = {"pins": 0, "missing": 0, "toggling": 0}

    def state(values):
        high, toggles = values
        return f"(T0 {duration - high}) (T1 {high}) (TC {toggles})"

    def bit_activity(activity, bit):
        kind, value = bit
        if kind == "const":
            return duration * value, 0
        if value not in activity:
            counts["missing"] += 1
            return None
        counts["toggling"] += activity[value][1] > 0
        return activity[value]

    def emit_module(path, module, depth):
        activity = window.get(path, {})
        indent = "  " * depth
        ports = [(bit, activity.get(bit)) for bit in port_bits(module)]
        if any(value for _, value in ports):
            lines.append(f"{indent}(NET")
            lines.extend(f"{indent}  ({bit} {state(value)})" for bit, value in ports if value)
            lines.append(f"{indent})")
        for master, name, pins in module.cells:
            if master in modules:
                lines.append(f"{indent}(INSTANCE {sta_quoted(name)} {master}")
                emit_module(path + (name,), modules[master], depth + 1)
                lines.append(f"{indent})")
                continue
            values = {}
            for pin, expression in pins.items():
                bits = expression_bits(module, expression)
                for index, bit in enumerate(bits):
                    counts["pins"] += 1
                    value = bit_activity(activity, bit)
                    if value:
                        values[pin if len(bits) == 1 else f"{pin}\\[{len(bits) - 1 - index}\\]"] = value
            # The clock tree's load cells leave Y open, and an open pin has
            # no net. It follows A, or else OpenSTA clocks it at full rate.
            if "Y" not in pins and "A" in values and SINGLE_INPUT.match(master):
                high, toggles = values["A"]
                values["Y"] = (duration - high if INVERTING.match(master) else high, toggles)
            if values:
                lines.append(f"{indent}(INSTANCE {sta_quoted(name)} {master}")
                lines.append(f"{indent}  (NET")
                lines.extend(f"{indent}    ({pin} {state(value)})" for pin, value in values.items())
                lines.append(f"{indent}  )")
                lines.append(f"{indent})")

    lines.append("(INSTANCE hubnerite_dir_tb")
    lines.append("  (INSTANCE dut")
    if root:
        emit_module((), modules[root], 2)
    for name, master in children:
        lines.append(f"    (INSTANCE {sta_quoted(name)} {master}")
        emit_module((name,), modules[master], 3)
        lines.append("    )")
    lines += ["  )", ")", ")"]
    Path(target).write_text("\n".join(lines) + "\n")
    return counts


# ---------------------------------------------------------------------------
# SRAM enables
# ---------------------------------------------------------------------------
def sram_activity(duration, window, modules, root, children):
    """Activity of each SRAM's enable, write enable and clock pins in the window."""
    found = {}

    def walk(path, module):
        activity = window.get(path, {})
        for master, name, pins in module.cells:
            if master in modules:
                walk(path + (name,), modules[master])
                continue
            if master != SRAM_MASTER:
                continue
            values = {}
            for pin in SRAM_PINS:
                bits = expression_bits(module, pins.get(pin, []))
                if len(bits) != 1:
                    fail(f"{'/'.join(path + (name,))}: pin {pin} is not one bit")
                kind, net = bits[0]
                if kind == "const":
                    values[pin] = (duration * net, 0)
                elif net in activity:
                    values[pin] = activity[net]
                else:
                    fail(f"{'/'.join(path + (name,))}: net {net} of pin {pin} has no activity in the SAIF")
            found["/".join(path + (name,))] = values

    if root:
        walk((), modules[root])
    for name, master in children:
        walk((name,), modules[master])
    if len(found) != SRAM_COUNT:
        fail(f"{len(found)} SRAM instances in the netlists, not {SRAM_COUNT}")
    return found


def enabled_srams(pins):
    # The wrapper gates each way's clock with its chip enable, and the enable
    # comes from core_clk flops, so an enable high for any part of the window
    # spans a clock edge and makes one access
    return sorted(name for name, values in pins.items() if values["ce_in"][0] > 0)


def sram_estimate(enabled):
    return enabled * SRAM_ENABLED_W + (SRAM_COUNT - enabled) * SRAM_DISABLED_W


# ---------------------------------------------------------------------------
# Power sessions
# ---------------------------------------------------------------------------
# Without the top's netlist, a wrapper stands in for the top and holds the
# eight shards.
SHARDS_ONLY = """\
// Generated by scripts/power_ratio.py. Do not edit.
module power_shards (input core_clk);
{instances}
endmodule
"""


def liberty_files(masters):
    flavours = {match.group(1) for match in (re.search(r"_ASAP7_75t_(L|SL|R)$", master) for master in masters)
                if match}
    files = []
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        for group, date, suffix in LIB_GROUPS:
            path = LIB_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}{suffix}"
            if not path.exists():
                fail(f"no typical Liberty {path}")
            files.append(path)
    sram = LIB_DIR / f"{SRAM_MASTER}.lib"
    if not sram.exists():
        fail(f"no Liberty {sram}")
    return files + [sram]


def read_power_json(path):
    # OpenSTA escapes brackets in names with a backslash, which JSON does not take
    if not path.exists():
        fail(f"the power session wrote no {path}")
    try:
        return json.loads(path.read_text().replace("\\", ""))
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable JSON: {error}")


def annotation(path):
    if not path.exists():
        fail(f"the power session wrote no {path}")
    rows = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", path.read_text(), re.M))
    if "saif" not in rows:
        fail(f"no SAIF line in {path}")
    return sum(int(value) for value in rows.values()), int(rows["saif"])


def power_session(work, run, settings):
    report_dir = work / run
    report_dir.mkdir(parents=True, exist_ok=True)
    for stale in report_dir.glob("*"):
        stale.unlink()
    log = report_dir / "sta.log"
    env = dict(os.environ, POWER_REPORT_DIR=str(report_dir), **settings)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", str(STA_SCRIPT)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, cwd=work, timeout=2 * 3600)
        except subprocess.TimeoutExpired:
            return run, f"OpenSTA ran out of time, see {log}"
    text = log.read_text()
    if result.returncode != 0 or "POWER SESSION DONE" not in text or re.search(r"^Error", text, re.M):
        return run, f"OpenSTA failed, see {log}"
    return run, None


def level_powers(path, cells, run):
    """Standard-cell power of each shard copy and of the top's own cells."""
    items = read_power_json(path)
    shards = {f"u_shard{index}": 0.0 for index in range(SHARD_COUNT)}
    top = 0.0
    for item in items:
        name, power = item["name"], float(item["total"])
        head, _, rest = name.partition("/")
        if head in shards and rest:
            shards[head] += power
        else:
            top += power
    counted = sum(shards.values()) + top
    # The instance list covers the standard cells alone, so it must add up
    # to the design's total less the SRAMs
    if abs(counted - cells) > 0.001 * cells:
        fail(f"test={run}: the instances add up to {counted * 1e3:.3f} mW, "
             f"not the {cells * 1e3:.3f} mW of standard cells; see {path}")
    if any(power <= 0 for power in shards.values()):
        fail(f"test={run}: a shard copy has no standard-cell power in {path}")
    busiest = max(shards, key=shards.get)
    return {"shards": shards, "eight_shards": sum(shards.values()), "top_own": top,
            "busiest": busiest, "mean_shard": sum(shards.values()) / SHARD_COUNT}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--shard-netlist", required=True, help="the shard's final netlist")
    parser.add_argument("--shard-spef", required=True, help="the shard's extracted parasitics")
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--top-spef", help="the top's extracted parasitics")
    parser.add_argument("--top-rtl", action="store_true",
                        help="simulate the top's RTL and measure the eight shards alone, while the top is not built")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "hubnerite_dir.func.sdc"))
    parser.add_argument("--work", default=str(ROOT / "build" / "own" / "power"))
    parser.add_argument("--report", help="report file, by default power_ratio.txt in the work folder")
    parser.add_argument("--activity", help="simulation folder of an earlier run, whose SAIF files are used")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Path(arguments.report) if arguments.report else work / "power_ratio.txt"
    for stale in (report, work / "power_ratio.json"):
        if stale.exists():
            stale.unlink()

    # Inputs and tools
    if arguments.top_rtl == bool(arguments.top_netlist):
        fail("give either --top-netlist with --top-spef, or --top-rtl")
    inputs = [arguments.shard_netlist, arguments.shard_spef, arguments.sdc]
    if arguments.top_netlist:
        if not arguments.top_spef:
            fail("--top-netlist needs --top-spef")
        inputs += [arguments.top_netlist, arguments.top_spef]
    for path in inputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    for tool in ("verilator", "sta", "make", "c++"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")

    # Netlists and parasitics
    shard_netlist = Path(arguments.shard_netlist).resolve()
    shard_spef = Path(arguments.shard_spef).resolve()
    check_spef(shard_spef, "hubnerite_shard")
    modules = read_netlist(shard_netlist)
    if "hubnerite_shard" not in modules:
        fail(f"{shard_netlist} has no module hubnerite_shard")
    netlists = [shard_netlist]
    if arguments.top_netlist:
        top_netlist = Path(arguments.top_netlist).resolve()
        top_spef = Path(arguments.top_spef).resolve()
        check_spef(top_spef, "hubnerite_dir")
        top_modules = read_netlist(top_netlist)
        if "hubnerite_dir" not in top_modules:
            fail(f"{top_netlist} has no module hubnerite_dir")
        modules.update(top_modules)
        shards = [name for master, name, _ in modules["hubnerite_dir"].cells if master == "hubnerite_shard"]
        if len(shards) != SHARD_COUNT:
            fail(f"{top_netlist} holds {len(shards)} shards, not {SHARD_COUNT}")
        netlists.append(top_netlist)
        design_files = [top_netlist, shard_netlist]
        root, children = "hubnerite_dir", []
        traced_scopes = ["hubnerite_dir_tb.dut*"]
    else:
        design = json.loads(DESIGN.read_text())
        rtl = []
        for pattern in design["files"]:
            for path in sorted(ROOT.glob(pattern)):
                if path.parent.name != "shard" and path.name != "directory_sram.sv":
                    rtl.append(path)
        design_files = rtl + [shard_netlist]
        root, children = None, [(f"u_shard{index}", "hubnerite_shard") for index in range(SHARD_COUNT)]
        traced_scopes = ["hubnerite_dir_tb.dut.u_shard*"]
        note("top as RTL: the figures cover the eight shards alone")
    masters = {master for module in modules.values() for master, _, _ in module.cells} - set(modules)
    for path in netlists:
        note(f"netlist {path}")

    # Activity of each window, simulated or given
    if arguments.activity:
        simulation = Path(arguments.activity).resolve()
        windows_file = simulation / "windows.json"
        if not windows_file.is_file():
            fail(f"no {windows_file}")
        windows = {run: tuple(value) for run, value in json.loads(windows_file.read_text()).items()}
        if set(windows) != set(RUNS):
            fail(f"{windows_file} does not hold the windows of {', '.join(RUNS)}")
        note(f"activity from {simulation}, not simulated")
    else:
        simulation = work / "simulation"
        simulation.mkdir(exist_ok=True)
        windows = simulate(simulation, masters, [CELL_MODELS] + BENCH_MODELS, design_files, traced_scopes,
                           arguments.threads)

    activity = work / "activity"
    activity.mkdir(exist_ok=True)
    sram_pins = {}
    for run, (start, end) in windows.items():
        duration, window = window_activity(simulation / f"{run}_start.saif", simulation / f"{run}_end.saif",
                                           round(start * TICKS_PER_NS), round(end * TICKS_PER_NS))
        counts = write_pin_saif(activity / f"{run}.saif", duration, window, modules, root, children)
        if counts["missing"]:
            fail(f"test={run}: {counts['missing']} of {counts['pins']} cell pins have no net in the SAIF")
        note(f"test={run}: {counts['pins']} cell pins, {counts['toggling']} toggle in the window")
        sram_pins[run] = sram_activity(duration, window, modules, root, children)
        note(f"test={run}: {len(enabled_srams(sram_pins[run]))} of {SRAM_COUNT} SRAMs enabled in the window")

    # Power of each window
    shard_paths = [f"u_shard{index}" for index in range(SHARD_COUNT)]
    settings = {"POWER_LIBERTY": " ".join(str(path) for path in liberty_files(masters)),
                "POWER_SHARD_SPEF": str(shard_spef), "POWER_SHARD_PATHS": " ".join(shard_paths),
                "POWER_MACRO": SRAM_MASTER, "POWER_SAIF_SCOPE": "hubnerite_dir_tb/dut"}
    if arguments.top_netlist:
        settings.update(POWER_NETLISTS=f"{shard_netlist} {top_netlist}", POWER_TOP="hubnerite_dir",
                        POWER_SDC=str(Path(arguments.sdc).resolve()), POWER_TOP_SPEF=str(top_spef))
    else:
        wrapper = work / "power_shards.v"
        wrapper.write_text(SHARDS_ONLY.format(instances="\n".join(
            f"    hubnerite_shard {path} (.core_clk(core_clk));" for path in shard_paths)))
        settings.update(POWER_NETLISTS=f"{shard_netlist} {wrapper}", POWER_TOP="power_shards", POWER_SDC="",
                        POWER_TOP_SPEF="")

    with ThreadPoolExecutor(max_workers=min(arguments.threads, len(RUNS))) as pool:
        results = list(pool.map(lambda run: power_session(work, run, dict(
            settings, POWER_SAIF=str(activity / f"{run}.saif"),
            POWER_INSTANCES="1")), RUNS))
    for run, error in results:
        if error:
            fail(f"test={run}: {error}")

    # Figures
    measured = {}
    for run in RUNS:
        design = read_power_json(work / run / "power.json")
        macros = read_power_json(work / run / "macros.json")
        pins, annotated = annotation(work / run / "annotation.txt")
        coverage = 100.0 * annotated / pins if pins else 0.0
        if coverage < MIN_ANNOTATED:
            fail(f"test={run}: the SAIF gives the activity of {coverage:.1f}% of the pins, "
                 f"below {MIN_ANNOTATED:.0f}%; see {work / run / 'unannotated.txt'}")
        if len(macros) != SRAM_COUNT:
            fail(f"test={run}: {len(macros)} SRAM instances, not {SRAM_COUNT}")
        total = design["Total"]["total"]
        sram = sum(item["total"] for item in macros)
        enabled = enabled_srams(sram_pins[run])
        measured[run] = {"total": total, "sram": sram, "cells": total - sram, "coverage": coverage,
                         "levels": level_powers(work / run / "instances.json", total - sram, run),
                         "sram_enabled": len(enabled), "sram_enabled_names": enabled,
                         "sram_estimate": sram_estimate(len(enabled)),
                         "sram_clock_toggles": {name: values["clk"][1] for name, values in sram_pins[run].items()}}
    full = measured["workload"]["cells"]
    if full <= 0:
        fail("full-load standard-cell power is not positive")

    write_report(report, arguments, windows, measured, full)
    summary = {"runs": measured, "windows": windows, "top_rtl": arguments.top_rtl,
               "shard_netlist": str(shard_netlist), "top_netlist": arguments.top_netlist,
               "instances": str(work / "workload" / "instances.json")}
    (work / "power_ratio.json").write_text(json.dumps(summary, indent=2) + "\n")

    missed = [f"{run} above the limit" for run, limit in LIMITS.items() if measured[run]["cells"] / full > limit]
    idle_enabled = measured["idle"]["sram_enabled_names"]
    if idle_enabled:
        missed.append(f"{len(idle_enabled)} SRAM{'s' if len(idle_enabled) > 1 else ''} enabled in the idle window "
                      f"({', '.join(idle_enabled[:4])})")
    if missed:
        print(f"POWER RATIO FAIL: {'; '.join(missed)}")
        sys.exit(1)
    if arguments.top_rtl:
        print("POWER RATIO INCOMPLETE: the eight shards alone, the top's cells not counted")
        sys.exit(1)
    print("POWER RATIO PASS")


def write_report(report, arguments, windows, measured, full):
    lines = ["Standard-cell power of the idle and quarter-load runs against full load",
             "Generated by scripts/power_ratio.py", "",
             f"Shard netlist   {arguments.shard_netlist}",
             f"Shard SPEF      {arguments.shard_spef}, on each of u_shard0 to u_shard7"]
    if arguments.top_netlist:
        lines += [f"Top netlist     {arguments.top_netlist}", f"Top SPEF        {arguments.top_spef}",
                  f"Constraints     {arguments.sdc}"]
    else:
        lines += ["Top             RTL in simulation; the power of the eight shards alone"]
    lines += ["Liberty         typical corner (TT, 0.7 V, 25 C), NLDM",
              f"Simulation      Verilator, seed {SEED}, core_clk {PERIOD_NS} ns, "
              "each window as the bench prints it", "",
              f"{'Run':<10}{'Window ns':>20}{'Pins %':>9}{'Cells mW':>11}{'SRAM mW':>10}{'Ratio':>8}{'Limit':>8}"
              "  Result"]
    for run in RUNS:
        start, end = windows[run]
        values = measured[run]
        ratio = values["cells"] / full
        limit = LIMITS.get(run)
        result = "-" if limit is None else ("met" if ratio <= limit else "missed")
        limit_text = "-" if limit is None else f"{limit:.2f}"
        lines.append(f"{run:<10}{start:>9.1f} - {end:>8.1f}{values['coverage']:>9.1f}{values['cells'] * 1e3:>11.3f}"
                     f"{values['sram'] * 1e3:>10.3f}{ratio:>8.3f}{limit_text:>8}  {result}")

    # Levels
    lines += ["", "Standard-cell power of each level, mW",
              f"{'Run':<10}{'Shard mean':>12}{'Busiest':>10}{'Copy':>10}{'Eight shards':>14}{'Top own':>10}"
              f"{'Cells':>10}"]
    for run in RUNS:
        levels = measured[run]["levels"]
        lines.append(f"{run:<10}{levels['mean_shard'] * 1e3:>12.3f}"
                     f"{levels['shards'][levels['busiest']] * 1e3:>10.3f}{levels['busiest']:>10}"
                     f"{levels['eight_shards'] * 1e3:>14.3f}{levels['top_own'] * 1e3:>10.3f}"
                     f"{measured[run]['cells'] * 1e3:>10.3f}")
    lines += ["", "Standard-cell power of each shard copy, mW",
              f"{'Copy':<10}" + "".join(f"{run:>10}" for run in RUNS)]
    for copy in measured[RUNS[0]]["levels"]["shards"]:
        lines.append(f"{copy:<10}" + "".join(f"{measured[run]['levels']['shards'][copy] * 1e3:>10.3f}"
                                             for run in RUNS))

    # SRAMs
    lines += ["", f"SRAMs, {SRAM_COUNT} macros, estimates ({SRAM_ENABLED_W * 1e3:.2f} mW enabled, "
              f"{SRAM_DISABLED_W * 1e3:.2f} mW disabled)",
              f"{'Run':<10}{'Enabled':>9}{'Disabled':>10}{'Estimate mW':>13}{'Liberty mW':>12}{'Limit':>7}  Result"]
    for run in RUNS:
        values = measured[run]
        enabled = values["sram_enabled"]
        limit = "0" if run == "idle" else "-"
        result = "-" if run != "idle" else ("met" if enabled == 0 else "missed")
        lines.append(f"{run:<10}{enabled:>9}{SRAM_COUNT - enabled:>10}{values['sram_estimate'] * 1e3:>13.3f}"
                     f"{values['sram'] * 1e3:>12.3f}{limit:>7}  {result}")
    for name in measured["idle"]["sram_enabled_names"]:
        lines.append(f"  enabled in the idle window: {name}")

    lines += ["", "Cells is the standard-cell power. SRAM is the SRAM macros' Liberty power (an estimate), "
              "left out of the ratio.",
              "Pins is the share of pins whose activity the SAIF gives.",
              "Shard mean is all eight copies over eight, Busiest the copy with the most.",
              "An SRAM is enabled when its ce_in pin is high for some of the window in the simulation.",
              "The SRAM figures rest on the typical-only SRAM view and are estimates."]
    text = "\n".join(lines) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text)


if __name__ == "__main__":
    main()
