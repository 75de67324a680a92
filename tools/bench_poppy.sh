#!/bin/sh
# ------------------------------------------------------------------
# bench_poppy.sh  Testbench runs in Poppy, four-state
# ------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_DIR:-$root/build/tb/poppy}
period=${PERIOD_NS:-11.627}
mkdir -p "$out"
cd "$root"

# Design files as design.json lists them, else every RTL file with the
# package first, then the simulation models of the kit cells and macros.
if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
else
  { echo rtl/orthite_pkg.sv; ls rtl/*.sv | grep -v orthite_pkg.sv; } > "$out/files.f"
fi
ls tb/models/*.v >> "$out/files.f"

# One run per argument, each a quoted list of plusargs; by default
# every run that design.json names.
if [ "$#" -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
for run in "$@"; do
  args=$(echo "$run" | tr ',' ' ')
  name=$(echo "$args" | tr -d '+' | tr ' ' '_')
  log="$out/$name.log"
  start=$(date +%s)
  status=0
  poppy sim --timescale 1ns/1ps --threads 4 -f "$out/files.f" tb/orthite_hdr_tb.sv \
    --top orthite_hdr_tb $args +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$(grep -v '^FIGURE' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass  $run  ${seconds} s"
  else
    echo "FAIL  $run  ${seconds} s, see $log"
    grep -m 3 "BENCH FAIL" "$log" || tail -n 3 "$log"
    failed=1
  fi
done
exit $failed
