#!/usr/bin/env bash
# Build the chip testbench with Verilator and play every run of design.json and [[extra_bench]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench
mkdir -p "$out"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
missing=$(comm -23 <(ls rtl/*.sv | sort) <(printf '%s\n' "${rtl[@]}" | sort))
if [ -n "$missing" ]; then
  echo "design.json does not list: $missing"
  exit 1
fi

# Runs of design.json, then those of this bench under [[extra_bench]]
mapfile -t runs < <(python3 -c '
import json, tomllib
runs = json.load(open("design.json"))["bench"]["plusargs"]
extra = tomllib.load(open("signoff/akeley_asrc.toml", "rb")).get("extra_bench", [])
runs += [args for bench in extra if bench["top"] == "akeley_asrc_tb" for args in bench["plusargs"]]
print("\n".join(runs))')

# The kit's pad models declare pad as inout, which Verilator reports as ASSIGNIN on
# the chip's input ports; its cell models need the primitives in sg13g2_udp.v.
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module akeley_asrc_tb --Mdir "$out/obj" -o akeley_asrc_tb \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$cells/sg13g2_io/verilog/sg13g2_io.v" \
  "${rtl[@]}" tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/akeley_asrc_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/akeley_asrc_tb" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || true
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -v '^- \|^FIGURE' "$log" | tail -n 1)
  figure=$(grep -m 1 '^FIGURE' "$log" || true)
  printf '%-36s %6d ms  %s %s\n' "$name" "$milliseconds" "$last" "$figure"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
