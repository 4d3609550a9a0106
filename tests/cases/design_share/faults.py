#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# faults.py   Damaged inputs that design_share.py must fail
# ---------------------------------------------------------------------------
# The measuring arguments (SDC, extraction rules and Liberty) are those of a
# good run, so that the missing database is the only fault of that case.

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[3]
CHECK = [sys.executable, str(ROOT / "scripts" / "design_share.py")]
CASES = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="Damaged inputs for design_share.py")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rcx", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    measure = ["measure", "--name", "missing", "--database", str(args.work / "absent" / "6_final.odb"),
               "--sdc", args.sdc, "--rcx", args.rcx, "--facts", str(args.work / "missing.facts")]
    measure += [word for lib in args.liberty for word in ("--liberty", lib)]
    cases = [
        ("missing_database", measure, None, "missing database"),
        ("slvt_heavy", ["report", "--facts", str(CASES / "slvt_heavy.facts")], "report", "SLVT share .* over 35%"),
        ("truncated", ["report", "--facts", str(CASES / "truncated.facts")], "report", "stops before its end"),
    ]

    passed = failed = 0
    for name, arguments, kind, expected in cases:
        report = args.work / f"{name}.txt"
        report.unlink(missing_ok=True)
        if kind == "report":
            arguments = arguments + ["--report", str(report)]
        result = subprocess.run(CHECK + arguments, capture_output=True, text=True, cwd=ROOT)
        text = result.stdout + result.stderr + (report.read_text() if report.exists() else "")
        (args.work / f"{name}.log").write_text(result.stdout + result.stderr)
        found = re.search(f".*{expected}.*", text)
        if result.returncode != 0 and found and (kind != "report" or "DESIGN SHARE FAIL" in text):
            print(f"CAUGHT  {name}: {found.group(0).strip()}")
            passed += 1
        else:
            print(f"MISSED  {name}: exit {result.returncode}, no '{expected}'")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
