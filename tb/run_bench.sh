#!/usr/bin/env bash
# Build the chip testbench with Verilator and play every run of design.json and [[extra_bench]]
set -euo pipefail

# --seeds "1 2 3" plays every run once a seed from Verilator's random start values,
# --jobs N plays N runs at a time
out=build/bench
seeds=""
jobs=1
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--seeds \"N ...\"] [--jobs N]"; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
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

starts=("+verilator+seed+1")
labels=("")
if [ -n "$seeds" ]; then
  starts=()
  labels=()
  for seed in $seeds; do
    starts+=("+verilator+rand+reset+2 +verilator+seed+$seed")
    labels+=("seed=$seed,")
  done
fi

# The kit's pad models declare pad as inout, which Verilator reports as ASSIGNIN on
# the chip's input ports; its cell models need the primitives in sg13g2_udp.v.
# tb/akeley_asrc_busy.sv binds the scheduler probe for the decimated workloads' busy
# figure (+busy), tb/akeley_asrc_spi_probe.sv the check of the SPI read word's latency
# and tb/akeley_asrc_slot_probe.sv the check of the decimated ports' frame slots. The
# sign-off builds the bench without them, because its bench may not reach inside the
# chip.
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module akeley_asrc_tb --Mdir "$out/obj" -o akeley_asrc_tb \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$cells/sg13g2_io/verilog/sg13g2_io.v" \
  "${rtl[@]}" tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/akeley_asrc_tb.sv tb/akeley_asrc_busy.sv \
  tb/akeley_asrc_spi_probe.sv tb/akeley_asrc_slot_probe.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

play() {
  local name=$1 start_args=$2 run=$3 log="$out/run.$1.log" start milliseconds last figure
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/akeley_asrc_tb" $start_args $run +busy "+period_ns=$period" > "$log" 2>&1 || true
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -v '^- \|^FIGURE' "$log" | tail -n 1)
  figure=$(grep '^FIGURE' "$log" | paste -sd ' ' || true)
  printf '%-44s %6d ms  %s %s\n' "$name" "$milliseconds" "$last" "$figure" > "$log.line"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo failed >> "$log.line"
  fi
}

names=()
for index in "${!starts[@]}"; do
  for run in "${runs[@]}"; do
    name=${labels[$index]}$(echo "$run" | sed 's/^+//; s/ +/,/g')
    names+=("$name")
    rm -f "$out/run.$name.log.line"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    play "$name" "${starts[$index]}" "$run" &
  done
done
wait

played=0
failed=0
for name in "${names[@]}"; do
  played=$((played + 1))
  if [ ! -f "$out/run.$name.log.line" ]; then
    printf '%-44s no result\n' "$name"
    failed=$((failed + 1))
    continue
  fi
  head -n 1 "$out/run.$name.log.line"
  if grep -q '^failed$' "$out/run.$name.log.line"; then
    failed=$((failed + 1))
  fi
done
echo "$((played - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
