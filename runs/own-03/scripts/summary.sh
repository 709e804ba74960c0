#!/bin/bash
cd "$(dirname "$0")/../../../build/grant_study"
printf '%-22s %10s %7s %7s %9s %9s %9s\n' run area_um2 cells flops loop_ps worst_ps pick_ps
for run in "$@"; do
  stat=$run/arb.stat.txt
  log=$run/sta.log
  area=$(awk '/Chip area/ {print $NF}' "$stat")
  cells=$(awk '/ cells$/ {print $1; exit}' "$stat")
  flops=$(awk '/DFFHQ/ {sum += $1} END {print sum}' "$stat")
  arrivals=($(grep 'data arrival time' "$log" | awk 'NR % 2 == 1 {print $1}'))
  printf '%-22s %10.0f %7s %7s %9s %9s %9s\n' "$run" "$area" "$cells" "$flops" "${arrivals[0]}" "${arrivals[1]}" "${arrivals[2]:--}"
done
