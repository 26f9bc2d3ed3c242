#!/usr/bin/env python3
# ============================================================================
# eco_source.py
# Patched copy of the released RTL and testbench
# ============================================================================
"""Copies the design description, rtl/ and tb/ into a folder, applies the
ECO patches there with patch -p1, and writes a design description whose
paths point into the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--json", required=True, help="design description to write")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copy(args.design, out / "design.json")
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)

    # patch
    for patch in args.patches:
        text = Path(patch).read_text()
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out)],
                                input=text, text=True, capture_output=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco_source: applied {patch}")
    leftovers = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if leftovers:
        sys.exit(f"eco_source: patch leftovers {', '.join(map(str, leftovers))}")

    # paths into the copy
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix().rstrip("/") + "/"

    def moved(path):
        return prefix + path if path.startswith(("rtl/", "tb/")) else path

    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(path).is_file():
            sys.exit(f"eco_source: {path} is missing from the copy")
    Path(args.json).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(design['files'])} RTL files, "
          f"{len(design['bench']['plusargs'])} bench runs in {args.json}")


if __name__ == "__main__":
    main()
