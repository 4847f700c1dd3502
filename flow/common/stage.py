#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs, settings or command has changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys


BRANCH = re.compile(r"^  ([a-z_*]+)\)$")


def section(path, name):
    """A case script's text without the branches of other stages."""
    kept = []
    skipping = False
    found = False
    with open(path) as handle:
        for line in handle:
            branch = BRANCH.match(line.rstrip("\n"))
            if branch:
                skipping = branch.group(1) != name
                found = found or not skipping
            if not skipping:
                kept.append(line)
            if skipping and line.rstrip("\n") == "    ;;":
                skipping = False
    if not found:
        sys.exit(f"stage: no branch {name}) in {path}")
    return "".join(kept).encode()


def digest(paths, sections, settings, command):
    total = hashlib.sha256()
    for path in sorted(set(paths)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} does not exist")
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for entry in sorted(set(sections)):
        path, _, name = entry.rpartition(":")
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} does not exist")
        total.update(b"section\0" + entry.encode() + b"\0" + section(path, name))
    for setting in settings:
        total.update(b"setting\0" + setting.encode() + b"\0")
    total.update(b"command\0" + "\0".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    # FILE:NAME, a case script of which only the branch NAME counts
    parser.add_argument("--input-section", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")

    wanted = digest(args.input, args.input_section, args.setting, command)
    current = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            current = handle.read().strip()
    if current == wanted and all(os.path.exists(path) for path in args.output):
        print(f"{args.name}: up to date ({wanted[:12]})")
        return 0

    print(f"{args.name}: running ({wanted[:12]})", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: command ended without {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
