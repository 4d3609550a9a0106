#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_point_faults.py   Damaged voltage maps and pictures for ir_drop.py
# ---------------------------------------------------------------------------
"""Each damaged voltage map or picture must stop ir_drop.py's readers."""

import contextlib
import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import ir_drop  # noqa: E402

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
GOOD = HEADER + "u_a,VDD,M1,1.0000,2.0000,0.698000\nu_b,VDD,M1,3.0000,4.0000,0.699000\n"


def expect_failure(name, expected, action):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        try:
            action()
        except SystemExit:
            pass
        else:
            print(f"{name}: read without a failure")
            return False
    text = output.getvalue()
    if expected not in text:
        print(f"{name}: failed without '{expected}': {text.strip()}")
        return False
    print(f"{name}: {text.strip().splitlines()[-1]}")
    return True


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_point_faults.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "no_header": GOOD.replace(HEADER, ""),
        "short_line": GOOD + "u_c,VDD,M1,5.0000\n",
        "unread_voltage": GOOD + "u_c,VDD,M1,5.0000,6.0000,low\n",
        "no_node": HEADER,
    }
    caught = 0
    for name, text in cases.items():
        path = folder / f"{name}.csv"
        path.write_text(text)
        expected = {"no_header": "does not start with", "no_node": "holds no node"}.get(name, "unread line")
        caught += expect_failure(name, expected, lambda path=path: ir_drop.worst_points("shard", "VDD", path, 2e-3))

    # The worst node must be the drop that the solver reported
    path = folder / "other_drop.csv"
    path.write_text(GOOD)
    caught += expect_failure("other_drop", "the solver reported",
                             lambda: ir_drop.worst_points("shard", "VDD", path, 5e-3))

    # A picture that is no PNG
    picture = folder / "not_png.png"
    picture.write_text("not a picture\n")
    caught += expect_failure("not_png", "is not a PNG",
                             lambda: ir_drop.write_picture(picture, folder / "copy.png", [("Software", "x")]))

    if caught != len(cases) + 2:
        print(f"{caught} of {len(cases) + 2} damaged maps and pictures failed")
        sys.exit(1)
    print(f"{caught} of {caught} damaged maps and pictures failed")


if __name__ == "__main__":
    main()
