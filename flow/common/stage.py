#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage.py   Runs a flow stage when its inputs' content changed
# ---------------------------------------------------------------------------
"""Content-keyed stage cache.

A stage's key is a SHA-256 over its name, the key of the stage it follows,
its settings, its command and the content of every input file. The stage
runs only when that key differs from the one stored after its last good run,
or when one of its outputs is missing. File dates play no part, so a fresh
checkout over an existing build folder reruns nothing that is unchanged.
"""

import argparse
import difflib
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown_path(path, root):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(root))
    except ValueError:
        return str(path)


def expand_inputs(names, root):
    files = []
    for name in names:
        path = Path(name)
        if not path.is_absolute():
            path = root / path
        if path.is_dir():
            for item in sorted(path.rglob("*")):
                hidden = any(part.startswith((".", "__pycache__")) for part in item.relative_to(path).parts)
                if item.is_file() and not hidden:
                    files.append(item)
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"stage: input {name} does not exist")
    return files


def manifest(arguments, root, state):
    lines = [f"stage {arguments.stage}"]

    for before in arguments.after:
        key_file = state / f"{before}.key"
        if not key_file.is_file():
            sys.exit(f"stage {arguments.stage}: stage {before} has not run")
        lines.append(f"after {before} {key_file.read_text().strip()}")

    for setting in sorted(arguments.setting):
        lines.append(f"setting {setting}")

    command = " ".join(arguments.command).replace(str(root), ".")
    lines.append(f"command {command}")

    seen = set()
    for path in expand_inputs(arguments.input, root):
        name = shown_path(path, root)
        if name in seen:
            continue
        seen.add(name)
        lines.append(f"input {name} {file_digest(path)}")

    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="build folder of the design")
    parser.add_argument("--stage", required=True, help="stage name")
    parser.add_argument("--after", action="append", default=[], help="stage whose key joins this one")
    parser.add_argument("--input", action="append", default=[], help="file or folder read by the stage")
    parser.add_argument("--output", action="append", default=[], help="file the stage must leave")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that changes the result")
    parser.add_argument("--force", action="store_true", help="run even when the key matches")
    parser.add_argument("--adopt", action="store_true",
                        help="store the key for the present outputs without running, after a change that "
                             "moves a setting but keeps its value (env STAGE_ADOPT=1 does the same)")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- command and arguments, or one shell string")
    arguments = parser.parse_args()

    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        parser.error("no command after --")

    root = Path.cwd().absolute()
    state = Path(arguments.work).absolute() / "stages"
    state.mkdir(parents=True, exist_ok=True)

    lines = manifest(arguments, root, state)
    key = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    key_file = state / f"{arguments.stage}.key"
    manifest_file = state / f"{arguments.stage}.inputs"
    outputs = [Path(name) for name in arguments.output]
    missing = [str(path) for path in outputs if not path.exists()]

    # Up to date
    stored = key_file.read_text().strip() if key_file.is_file() else ""
    if stored == key and not missing and not arguments.force:
        print(f"stage {arguments.stage}: up to date ({key[:12]})")
        return 0

    # Reason for the run
    if missing and stored == key:
        print(f"stage {arguments.stage}: output missing: {' '.join(missing)}")
    elif manifest_file.is_file() and stored:
        changes = difflib.unified_diff(manifest_file.read_text().splitlines(), lines, lineterm="", n=0)
        for change in changes:
            if change[:1] in "+-" and not change.startswith(("+++", "---")):
                shown = change if len(change) < 160 else change[:156] + " ..."
                print(f"stage {arguments.stage}: {shown}")
    elif manifest_file.is_file():
        print(f"stage {arguments.stage}: earlier run did not finish")
    else:
        print(f"stage {arguments.stage}: no earlier run")

    # Adopt
    if arguments.adopt or os.environ.get("STAGE_ADOPT") == "1":
        if missing:
            sys.exit(f"stage {arguments.stage}: can't adopt, outputs missing: {' '.join(missing)}")
        manifest_file.write_text("\n".join(lines) + "\n")
        key_file.write_text(key + "\n")
        print(f"stage {arguments.stage}: adopted ({key[:12]})")
        return 0

    # Run
    key_file.unlink(missing_ok=True)
    manifest_file.write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    command = arguments.command
    if len(command) == 1:
        command = ["bash", "-o", "pipefail", "-c", command[0]]
    result = subprocess.run(command, close_fds=False)
    elapsed = time.monotonic() - start
    (state / f"{arguments.stage}.seconds").write_text(f"{elapsed:.0f}\n")

    if result.returncode != 0:
        print(f"stage {arguments.stage}: failed after {elapsed:.0f} s (exit {result.returncode})")
        return result.returncode

    missing = [str(path) for path in outputs if not path.exists()]
    if missing:
        print(f"stage {arguments.stage}: finished without {' '.join(missing)}")
        return 1

    key_file.write_text(key + "\n")
    print(f"stage {arguments.stage}: done in {elapsed:.0f} s ({key[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
