#!/bin/bash
set -euo pipefail

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "xcheck: iverilog and vvp are needed and were not found" >&2
  exit 1
fi

root=$(cd "${0%/*}/../.." && pwd)
bench=${1:-$root/tb/xcheck/vperm_xcheck_tb.sv}
case "$bench" in
  /*) ;;
  *) bench="$PWD/$bench" ;;
esac
out=${XCHECK_OUT:-$root/build/xcheck}
cd "$root"
if [ ! -f design.json ]; then
  echo "xcheck: design.json is missing" >&2
  exit 1
fi

# The RTL files of design.json, with behavioural models of the bank, the sensor and the kit's
# clock gate, the sensor model in place of its stub.
files=$(python3 - <<'PY'
import json
design = json.load(open("design.json"))
files = [name for name in design["files"] if not name.endswith("rtl/vperm_ts.sv")]
for model in ("views/fakeregfile_128x64.v", "views/vperm_ts_model.sv", "tb/xcheck/icg_model.v"):
    if model not in files:
        files.append(model)
print(" ".join(files))
PY
)

mkdir -p "$out"
# Modules that design.json does not list are looked up in rtl/, as the sign-off build does.
if ! iverilog -g2012 -s vperm_xcheck_tb -y rtl -Y .sv -o "$out/xcheck.vvp" "$bench" $files > "$out/build.log" 2>&1; then
  grep -v "warning" "$out/build.log" >&2 || true
  echo "xcheck: iverilog failed" >&2
  exit 1
fi

run_bench() {
  local log=$1
  shift
  local status=0
  timeout 600 vvp -n "$out/xcheck.vvp" "$@" > "$log" 2>&1 || status=$?
  tail -n 5 "$log"
  if [ "$status" -ne 0 ] || grep -q "XCHECK FAIL" "$log" || ! grep -q "^XCHECK PASS" "$log"; then
    echo "xcheck: FAIL (see $log)" >&2
    return 1
  fi
}

# Every flop unknown at power-up, then a register port that powers up holding a clk-side write
failed=0
run_bench "$out/run.log" || failed=1
run_bench "$out/run_pending_write.log" +pending_write || failed=1
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "xcheck: PASS"
