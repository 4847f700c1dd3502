#!/usr/bin/env python3
"""Revision B's sources: a copy of the frozen sources with the patches of eco/ applied."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "doc", "design.json", "designs"]


def prefixed(paths, prefix):
    return [f"{prefix}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/eco")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, source / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(name, source / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(source),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout.lower():
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply cleanly to the frozen sources")

    # Design descriptions of revision B, with paths from the project's root
    prefix = source.as_posix()
    for name in ["design.json", "designs/slc_slice.json"]:
        design = json.loads((source / name).read_text())
        design["files"] = prefixed(design["files"], prefix)
        bench = design["bench"]
        bench["files"] = prefixed(bench["files"], prefix)
        bench["inc"] = prefixed(bench["inc"], prefix)
        bench["data"] = prefixed(bench["data"], prefix)
        design["model"] = f"{prefix}/{design['model']}"
        target = out / Path(name).name
        target.write_text(json.dumps(design, indent=2) + "\n")
        (out / f"{design['top']}.files").write_text(" ".join(design["files"]) + "\n")
        print(f"eco_sources: {target}")


if __name__ == "__main__":
    main()
