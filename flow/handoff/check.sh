#!/bin/sh
set -u

# ARGUMENTS
# The hand-off folder, the level, a work folder for logs, then the readers to run (all by
# default). Each reader runs in a fresh process and the first failure stops the check.
out=$1
level=$2
work=$3
shift 3
readers=${*:-files timing abstract physical gds}
scripts=$(cd "$(dirname "$0")" && pwd)
threads=${HANDOFF_THREADS:-4}
mkdir -p "$work"

run() {
  name=$1
  shift
  log=$work/${level}_$name.log
  if "$@" > "$log" 2>&1 && grep -q "read back" "$log"; then
    grep -E "signal pins|worst|unannotated|instances|GDS:" "$log"
    echo "PASS  hand-off $level $name"
  else
    grep -E "^FAIL|^Error|ERROR|Traceback|^[A-Za-z]*Error" "$log" | head -3
    echo "FAIL  hand-off $level $name (log $log)"
    exit 1
  fi
}

for reader in $readers; do
  case $reader in
    files)
      missing=""
      for view in $level.gds $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib \
        $level.v ${level}_physical.v $level.spef ${level}_func.sdc ${level}_shift.sdc notes.txt; do
        [ -s "$out/$level/$view" ] || missing="$missing $view"
      done
      if [ -n "$missing" ]; then
        echo "FAIL  hand-off $level files: missing in $out/$level:$missing"
        exit 1
      fi
      echo "PASS  hand-off $level files"
      ;;
    timing)
      for mode in func shift; do
        run timing_$mode env HANDOFF_OUT="$out" HANDOFF_LEVEL="$level" HANDOFF_MODE=$mode \
          sta -no_init -no_splash -threads "$threads" -exit "$scripts/check_timing.tcl"
      done
      ;;
    abstract)
      for corner in slow typical fast; do
        run abstract_$corner env HANDOFF_OUT="$out" HANDOFF_LEVEL="$level" HANDOFF_CORNER=$corner \
          HANDOFF_WORK="$work" openroad -no_init -no_splash -threads "$threads" -exit "$scripts/check_abstract.tcl"
      done
      ;;
    physical)
      run physical env HANDOFF_OUT="$out" HANDOFF_LEVEL="$level" \
        openroad -no_init -no_splash -threads "$threads" -exit "$scripts/check_physical.tcl"
      ;;
    gds)
      run gds python3 "$scripts/check_gds.py" "$out/$level/$level.gds" "$level"
      ;;
    *)
      echo "FAIL  hand-off $level: no reader $reader"
      exit 1
      ;;
  esac
done
