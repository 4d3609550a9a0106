#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# faults.py   Damaged inputs that flat_timing.py must fail
# ---------------------------------------------------------------------------
# The arguments after -- are those of a good flat run. Each case changes
# one of them, and passes only if flat_timing.py fails for that reason.

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[3]
CHECK = [sys.executable, str(ROOT / "scripts" / "flat_timing.py")]
CASES = Path(__file__).resolve().parent


def values(arguments, flag):
    return [arguments[index + 1] for index, word in enumerate(arguments[:-1]) if word == flag]


def replaced(arguments, flag, change):
    changed = list(arguments)
    for index, word in enumerate(arguments[:-1]):
        if word == flag:
            changed[index + 1] = change(arguments[index + 1])
    return changed


def only_corner(arguments, corner):
    kept = []
    words = iter(arguments)
    for word in words:
        if word == "--corner":
            next(words, None)
            continue
        kept.append(word)
    return kept + ["--corner", corner]


def damaged_level(arguments):
    """The block's flag prefix when a block is named, else the top's."""
    return ("--block", values(arguments, "--block")[0]) if values(arguments, "--block") else \
           ("--top", values(arguments, "--top")[0])


# ---------------------------------------------------------------------------
# Damage
# ---------------------------------------------------------------------------
def without_module(source, target, module):
    text = Path(source).read_text()
    pattern = re.compile(rf"^module {re.escape(module)}\b.*?^endmodule\b[^\n]*\n", re.S | re.M)
    damaged, removed = pattern.subn("", text)
    if removed != 1:
        raise SystemExit(f"faults.py: module {module} not found once in {source}")
    header = f"// Written by tests/cases/flat_timing/faults.py: {source} less module {module}\n"
    Path(target).write_text(header + damaged)


def without_driven_net(source, target):
    """Copy of a SPEF less the first net that a cell output drives."""
    lines = Path(source).read_text().splitlines(keepends=True)
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif start is not None and re.match(r"^\*I \S+ O\b", line):
            end = next(number for number in range(index, len(lines)) if lines[number].startswith("*END"))
            Path(target).write_text("".join(lines[:start] + lines[end + 1:]))
            return
        elif line.startswith("*END"):
            start = None
    raise SystemExit(f"faults.py: no net driven by a cell in {source}")


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def missing_spef(arguments, work):
    flag, _ = damaged_level(arguments)
    absent = work / "absent.spef"
    changed = replaced(arguments, f"{flag}-spef", lambda value: value.split("=")[0] + f"={absent}")
    return changed, "missing file: .*absent.spef"


def module_removed(arguments, work):
    flag, module = damaged_level(arguments)
    netlist = values(arguments, f"{flag}-netlist")[0]
    damaged = work / Path(netlist).name
    without_module(netlist, damaged, module)
    return replaced(arguments, f"{flag}-netlist", lambda value: str(damaged)), f"sta said: .*{module}"


def net_unannotated(arguments, work):
    flag, _ = damaged_level(arguments)
    spef = next(value.split("=", 1)[1] for value in values(arguments, f"{flag}-spef") if value.startswith("slow="))
    damaged = work / Path(spef).name
    without_driven_net(spef, damaged)
    changed = replaced(arguments, f"{flag}-spef",
                       lambda value: f"slow={damaged}" if value.startswith("slow=") else value)
    return only_corner(changed, "slow"), "unannotated drivers with loads"


def setup_missed(arguments, work):
    return only_corner(arguments, "slow") + ["--sdc", str(CASES / "setup_miss.sdc")], "setup slack is -"


CHECKS = {"missing_spef": missing_spef, "module_removed": module_removed,
          "net_unannotated": net_unannotated, "setup_missed": setup_missed}


def main():
    parser = argparse.ArgumentParser(description="Damaged inputs for flat_timing.py")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--case", action="append", choices=sorted(CHECKS))
    parser.add_argument("arguments", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    arguments = args.arguments[1:] if args.arguments[:1] == ["--"] else args.arguments

    # A fault shows only against inputs that pass as given
    named = values(arguments, "--top-netlist") + values(arguments, "--block-netlist") + values(arguments, "--sdc")
    named += [value.split("=", 1)[1] for flag in ("--top-spef", "--block-spef", "--liberty")
              for value in values(arguments, flag)]
    absent = [path for path in named if not (ROOT / path).is_file()]
    if absent:
        print(f"faults.py: the good run's inputs are missing, such as {absent[0]}")
        print(f"0 passed, {len(args.case or CHECKS)} failed")
        return 1

    passed = failed = 0
    for name in args.case or CHECKS:
        work = args.work / name
        work.mkdir(parents=True, exist_ok=True)
        changed, expected = CHECKS[name](arguments, work)
        report = work / "flat_timing.txt"
        result = subprocess.run(CHECK + changed + ["--work", str(work), "--report", str(report)],
                                capture_output=True, text=True, cwd=ROOT)
        (work / "run.log").write_text(result.stdout + result.stderr)
        text = report.read_text() if report.exists() else ""
        failures = text.partition("\nFailures\n")[2].splitlines()
        found = [line.strip() for line in failures if re.search(expected, line)]
        if result.returncode != 0 and found and "FLAT TIMING FAIL" in text:
            print(f"CAUGHT  {name}: {found[0]}")
            passed += 1
        else:
            print(f"MISSED  {name}: exit {result.returncode}, no '{expected}' in {report}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
