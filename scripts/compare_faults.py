#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_faults.py  Stepping B's directed run against compare faults
# ------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RTL_FILE = "rtl/orthite_warp_blend.sv"
COMPARE = "(diff_long == 12'hFFF)"
RUN = "clipped_knees"
PARTS = ["reset_knee", "knee_limits"]
CONFIG_SRC = "build/orthite_hdr_fix/src/"


# A copy whose full-scale compare ignores one bit of the long pixel
def make_variant(src, out, config, bit):
    variant = out / f"bit{bit}"
    if variant.exists():
        shutil.rmtree(variant)
    shutil.copytree(src, variant / "src")

    rtl = variant / "src" / RTL_FILE
    text = rtl.read_text()
    if text.count(COMPARE) != 1:
        raise RuntimeError(f"{rtl}: {text.count(COMPARE)} copies of {COMPARE}, expected exactly 1")
    rtl.write_text(text.replace(COMPARE, f"((diff_long | 12'h{1 << bit:03X}) == 12'hFFF)"))

    design = variant / "src" / "design.json"
    text = design.read_text()
    src_text = str(src).rstrip("/")
    if src_text not in text:
        raise RuntimeError(f"{design}: the copy's own path {src_text} is not in it")
    settings = json.loads(text.replace(src_text, str(variant / "src")))
    settings["bench"]["plusargs"] = [f"+test={RUN} +part={part}" for part in PARTS]
    design.write_text(json.dumps(settings, indent=2) + "\n")

    text = Path(config).read_text()
    if CONFIG_SRC not in text:
        raise RuntimeError(f"{config}: no path under {CONFIG_SRC}")
    (variant / "config.toml").write_text(text.replace(CONFIG_SRC, f"{variant / 'src'}/"))
    return variant


# Caught only where both parts of the directed run, each in a run of its
# own, fail on a pixel; a run that stops for any other reason leaves the
# fault undecided.
def judge(log):
    if re.search(r"^PASS  bench", log, re.M):
        return "survived"
    if not re.search(r"^FAIL  bench", log, re.M):
        return "undecided"
    for part in PARTS:
        if not re.search(rf"fail run/test={RUN},part={part}: BENCH FAIL tile \d+ pixel", log):
            return "undecided"
    return "caught"


def run_variant(out, config, bit):
    variant = make_variant(Path(config.src), out, config.config, bit)
    result = subprocess.run(["signoff", "run", str(variant / "config.toml"), "--only", "bench", "-j", "1",
                             "--out", str(variant / "signoff")],
                            capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    (variant / "signoff.log").write_text(log)
    first = re.search(r"BENCH FAIL (tile \d+ pixel \(x \d+, y \d+\): hdr_data \w+, model \w+)", log)
    return bit, judge(log), first.group(1) if first else ""


def main():
    parser = argparse.ArgumentParser(description="Run the parts of stepping B's directed run on copies whose "
                                                 "full-scale compare ignores one bit.")
    parser.add_argument("--src", required=True, help="patched copy of stepping B")
    parser.add_argument("--config", required=True, help="sign-off configuration of stepping B")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bits", type=int, nargs="+", default=list(range(12)))
    parser.add_argument("--jobs", type=int, default=4)
    config = parser.parse_args()

    config.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=config.jobs) as pool:
        results = sorted(pool.map(lambda bit: run_variant(config.out, config, bit), config.bits))

    print(f"{'bit':>3}  {'long pixel':>10}  {'result':9}  first failure")
    for bit, verdict, first in results:
        print(f"{bit:>3}  {4095 - (1 << bit):>10}  {verdict:9}  {first}")

    verdicts = [verdict for _, verdict, _ in results]
    if verdicts.count("caught") == len(verdicts):
        print(f"PASS: all {len(verdicts)} compare faults caught by both parts of the directed run")
        return 0
    print(f"FAIL: {verdicts.count('survived')} survived, {verdicts.count('undecided')} undecided "
          f"of {len(verdicts)} compare faults")
    return 1


if __name__ == "__main__":
    sys.exit(main())
