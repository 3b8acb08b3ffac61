#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description="copy of the RTL and bench with the ECO's patches applied")
parser.add_argument("--out", default="build/eco", help="folder of the patched copy, from the project's root")
args = parser.parse_args()

out = PROJECT / args.out
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# frozen sources
for folder in ["rtl", "tb"]:
    shutil.copytree(PROJECT / folder, out / folder)

# patches in name order; one that does not apply exactly stops the copy
patches = sorted((PROJECT / "eco").glob("*.patch"))
if not patches:
    sys.exit("eco: no patch in eco/")
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "-d", str(out), "-i", str(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"eco: {patch.name} does not apply\n{result.stderr}")
for leftover in list(out.rglob("*.orig")) + list(out.rglob("*.rej")):
    sys.exit(f"eco: {leftover} left by patch")

# the design description of the patched copy
design = json.loads((PROJECT / "design.json").read_text())
prefix = args.out.rstrip("/")
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: {len(patches)} patches applied in {prefix}")
