#!/bin/bash
set -euo pipefail
name=$1
cycles=$2
shift 2
study=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "$study/../.." && pwd)
project=${PROJECT_RTL:-$root/rtl}
rtl=${CANDIDATE_DIR:-$study/rtl/$name}
out=$root/build/grant_study/sim_$name
mkdir -p "$out"

# The reference copy gets its own module names, so both versions elaborate side by side.
for file in pick lane arb; do
  sed -E 's/\b(vperm_gather_(pick|lane|arb))\b/\1_ref/g' "$project/vperm_gather_$file.sv" > "$out/ref_$file.sv"
done

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module grant_loop_tb \
  -Mdir "$out/obj" -o grant_loop_tb \
  "$project/vperm_pkg.sv" "$out/ref_pick.sv" "$out/ref_lane.sv" "$out/ref_arb.sv" \
  "$rtl/vperm_gather_pick.sv" "$rtl/vperm_gather_lane.sv" \
  "$rtl/vperm_gather_arb.sv" "$study/tb/grant_loop_tb.sv" > "$out/build.log" 2>&1

for seed in "$@"; do
  "$out/obj/grant_loop_tb" +seed=$seed +cycles=$cycles
done | tee "$out/sim.log"
