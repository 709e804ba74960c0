#!/bin/sh
set -u

# ARGUMENTS
# The hand-off folder with the level's views, the level and a work folder. Each case links the
# views into a folder of its own, breaks one of them, and runs the reader of that view, which
# must fail.
out=$1
level=$2
work=$3
scripts=$(cd "$(dirname "$0")" && pwd)
if [ ! -s "$out/$level/$level.gds" ]; then
  echo "FAIL  handoff-broken: no views of $level in $out (make handoff)"
  exit 1
fi
rm -rf "$work"
failed=0

prepare() {
  folder=$work/$1
  mkdir -p "$folder/$level"
  for file in "$out/$level"/*; do
    ln -s "$file" "$folder/$level/"
  done
  for other in vperm_lg vperm_ts; do
    if [ "$other" != "$level" ] && [ -d "$out/$other" ]; then
      ln -s "$out/$other" "$folder/$other"
    fi
  done
}

truncate_view() {
  view=$folder/$level/$1
  rm "$view"
  head -c $(( $(wc -c < "$out/$level/$1") / 2 )) "$out/$level/$1" > "$view"
}

expect_failure() {
  if "$scripts/check.sh" "$folder" "$level" "$folder/logs" "$2" > "$folder/check.txt" 2>&1; then
    echo "FAIL  handoff-broken $level: the $2 reader passed on $1"
    failed=1
  else
    echo "handoff-broken $level: the $2 reader fails on $1"
    grep -E "^FAIL|Error" "$folder/check.txt" | sed 's/^/    /' | head -3
  fi
}

# CASES
prepare missing
rm "$folder/$level/${level}_shift.sdc"
expect_failure "a missing SDC" files

prepare liberty
truncate_view ${level}_slow.lib
expect_failure "a truncated Liberty view" abstract

prepare lef
truncate_view $level.lef
expect_failure "a truncated LEF" abstract

prepare netlist
truncate_view $level.v
expect_failure "a truncated netlist" timing

prepare spef
truncate_view $level.spef
expect_failure "a truncated SPEF" timing

prepare sdc
truncate_view ${level}_func.sdc
expect_failure "a truncated SDC" timing

prepare physical
rm "$folder/$level/${level}_physical.v"
cp "$out/$level/$level.v" "$folder/$level/${level}_physical.v"
expect_failure "a physical netlist without its physical cells" physical

# The top without its partition, the partition without its banks
prepare gds
if [ "$level" = vperm ]; then
  child=vperm_lg
else
  child=fakeregfile_128x64
fi
rm "$folder/$level/$level.gds"
python3 -c 'import sys, klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
layout.delete_cell(layout.cell(sys.argv[3]).cell_index())
layout.write(sys.argv[2])' "$out/$level/$level.gds" "$folder/$level/$level.gds" $child
expect_failure "a GDS without the cell $child" gds

exit $failed
