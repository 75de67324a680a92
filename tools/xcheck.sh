#!/bin/sh
# ------------------------------------------------------------------
# xcheck.sh  Four-state reset check of the top in Poppy
# ------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_DIR:-$root/build/tb/xcheck}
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

status=0
poppy sim --timescale 1ns/1ps --threads 4 -f "$out/files.f" tests/xcheck/orthite_hdr_xcheck_tb.sv \
  --top orthite_hdr_xcheck_tb > "$out/xcheck.log" 2>&1 || status=$?

grep "XCHECK" "$out/xcheck.log" || true
if [ "$status" -ne 0 ] || grep -q "XCHECK FAIL" "$out/xcheck.log" || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck failed (simulator exit $status), see $out/xcheck.log"
  exit 1
fi
