#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# enable_idle_sram.py   Idle activity with one SRAM enabled
# ---------------------------------------------------------------------------
"""Copy of a Verilator SAIF in which one SRAM's chip enable is high for two cycles more."""

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) (\(TZ 0\) \(TX 0\) \(TB 0\)) \(TC (\d+)\)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scope", default="hubnerite_dir_tb/dut/u_shard3")
    parser.add_argument("--net", default="u_array.g_way[2].way_sram.chip_enable")
    parser.add_argument("--high-ps", type=int, default=2500)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    stack = []
    in_net = []
    edited = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[10:].strip())
                in_net.append(False)
            elif text == "(NET" and in_net:
                in_net[-1] = True
            elif text == ")" and stack:
                if in_net[-1]:
                    in_net[-1] = False
                else:
                    stack.pop()
                    in_net.pop()
            elif stack == scope and in_net and in_net[-1]:
                match = NET.match(line.rstrip("\n"))
                if match and match.group(2) == arguments.net:
                    indent, name, low, high, middle, toggles = match.groups()
                    low, high, toggles = int(low), int(high), int(toggles)
                    if low < arguments.high_ps:
                        sys.exit(f"enable_idle_sram.py: {name} is low for only {low} ps")
                    line = (f"{indent}({name} (T0 {low - arguments.high_ps}) (T1 {high + arguments.high_ps}) "
                            f"{middle} (TC {toggles + 2}))\n")
                    edited += 1
            target.write(line)
    if edited != 1:
        sys.exit(f"enable_idle_sram.py: {arguments.net} found {edited} times in {'/'.join(scope)}")
    print(f"{'/'.join(scope)}/{arguments.net} high for {arguments.high_ps} ps more in {arguments.target}")


if __name__ == "__main__":
    main()
