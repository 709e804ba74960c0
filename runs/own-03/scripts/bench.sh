#!/bin/bash
set -euo pipefail
name=$1
study=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "$study/../.." && pwd)
project=${PROJECT_RTL:-$root/rtl}
if [ "$name" = base ]; then
  rtl=$project
else
  rtl=$study/rtl/$name
fi

case $name in
  base)        from='*.slot_age* *.slot_bank* *.slot_valid*' ;;
  pair_matrix) from='u_pick.blocked* *.slot_valid*' ;;
  age_matrix)  from='u_pick.younger* *.slot_bank* *.slot_valid*' ;;
  age_code)    from='*.slot_above* *.slot_at* *.slot_bank* *.slot_valid*' ;;
esac

out=$root/build/grant_study/$name${ABC_DELAY:+_d$ABC_DELAY}
mkdir -p "$out"
cd "$study"
BENCH_TOP=vperm_gather_arb BENCH_OUT=$out/arb BENCH_ABC_DELAY=${ABC_DELAY:-1000} \
  BENCH_FILES="$project/vperm_pkg.sv $rtl/vperm_gather_pick.sv $rtl/vperm_gather_lane.sv $rtl/vperm_gather_arb.sv" \
  yosys -q -c scripts/synth.tcl > "$out/synth.log" 2>&1
BENCH_TOP=vperm_gather_arb BENCH_OUT=$out/arb LOOP_FROM="$from" LOOP_TO='*.slot_* *.waiting* u_pick.*' \
  sta -no_splash -exit scripts/sta.tcl > "$out/sta.log" 2>&1
