#!/usr/bin/env python3
# ------------------------------------------------------------------
# stepping_copy.py  Patched copy of the sources for a stepping
# ------------------------------------------------------------------
"""Copy the design's sources, apply a stepping's patches to the copy and
point the copy's design.json at it.

Patches are applied with `patch -p1` from the copy's root, in the order
that --order gives by name (rtl.patch, then model.patch, and so on). A
patch in the folder whose name is not in that order stops the copy, as
does a patch that does not apply exactly.

    stepping_copy.py --out DIR --patches FOLDER --order NAME.. --sources PATH..
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SKIPPED = shutil.ignore_patterns("__pycache__", "*.pyc", ".pytest_cache")


def fail(message):
    sys.exit(f"stepping_copy.py: {message}")


def copy_sources(sources, target):
    for source in sources:
        path = Path(source)
        if path.is_dir():
            shutil.copytree(path, target / path, ignore=SKIPPED)
        elif path.is_file():
            (target / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, target / path)
        else:
            fail(f"no source {source}")


def ordered_patches(folder, order):
    present = {path.stem: path for path in sorted(Path(folder).glob("*.patch"))}
    unknown = sorted(set(present) - set(order))
    if unknown:
        fail(f"no place in the order for {', '.join(name + '.patch' for name in unknown)}")
    return [present[name] for name in order if name in present]


# Fuzz is refused, because a hunk that only fits with fuzz can land on
# the wrong lines of a file that has moved on since the patch was made.
def apply_patch(patch, target):
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0",
               "--no-backup-if-mismatch", "-d", str(target), "-i", str(patch.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stdout.write(result.stderr)
        fail(f"{patch} does not apply")
    rejects = sorted(target.rglob("*.rej")) + sorted(target.rglob("*.orig"))
    if rejects:
        fail(f"{patch} left {', '.join(str(path) for path in rejects)}")


def point_design_at(target, prefix):
    design_path = target / "design.json"
    design = json.loads(design_path.read_text())

    def moved(paths):
        return [f"{prefix}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = moved(bench.get(key) or [])
    if design.get("model"):
        design["model"] = f"{prefix}/{design['model']}"

    missing = [path for path in design["files"] + (bench or {}).get("files", [])
               if not Path(path.replace(prefix, str(target), 1)).exists()]
    if missing:
        fail(f"design.json names files that the copy lacks: {' '.join(missing)}")
    design_path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patches", required=True)
    parser.add_argument("--order", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    args = parser.parse_args()

    target = Path(args.out)
    partial = target.with_name(target.name + ".part")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)

    copy_sources(args.sources, partial)

    applied = []
    for patch in ordered_patches(args.patches, args.order):
        print(f"applying {patch}")
        apply_patch(patch, partial)
        applied.append(str(patch))

    point_design_at(partial, args.out.rstrip("/"))
    (partial / "patches.txt").write_text("".join(line + "\n" for line in applied))

    shutil.rmtree(target, ignore_errors=True)
    partial.rename(target)
    print(f"{target}: {len(applied)} patches applied")


if __name__ == "__main__":
    main()
