#!/bin/sh
# builds the testbench against the RTL and runs every entry of tb/runs.txt from the
# repository root; OUT (default build/bench) holds the build and the logs
set -e
cd "$(dirname "$0")/.."
out=${OUT:-build/bench}
mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal --top-module cfe_top_tb -j 3 \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
  rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv -f tb/bench.f \
  > "$out/build.log" 2>&1 || {
  grep -m5 -A3 '%Error' "$out/build.log"; exit 1; }
status=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+test=//; s/ .*//')
  "$out/obj/bench" +verilator+seed+1 ${ARGS:-} $args +period_ns=1 > "$out/run.$name.log" 2>&1 || true
  verdict=$(grep -v '^FIGURE \|^- ' "$out/run.$name.log" | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$out/run.$name.log")
  printf '%-24s %-12s %s s\n' "$name" "$verdict" "${seconds:-?}"
  grep -q '^BENCH FAIL\|%Error' "$out/run.$name.log" && status=1
  [ "$verdict" = "BENCH PASS" ] || status=1
done < tb/runs.txt
exit $status
