import collections
import sys

import klayout.db

path, level = sys.argv[1:3]

# The top holds the four partition copies and the sensor, and every partition its four banks.
# Banks and sensor have no layout in the kit or from the analog team, so they are empty cells.
expected = {
    "vperm_lg": {"vperm_lg": {"fakeregfile_128x64": 4}},
    "vperm": {"vperm": {"vperm_lg": 4, "vperm_ts": 1}, "vperm_lg": {"fakeregfile_128x64": 4}},
}[level]

failures = []
layout = klayout.db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    failures.append(f"{len(tops)} top cells, first {tops[:5]}, expected {level} alone")

for name, children in expected.items():
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    found = collections.Counter()
    for instance in cell.each_inst():
        found[instance.cell.name] += instance.size()
    for child, count in children.items():
        if found[child] != count:
            failures.append(f"{name} holds {found[child]} instances of {child}, expected {count}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0:
        failures.append(f"{name} has no shapes of its own")
    print(f"{level} GDS: {name} with {shapes} shapes of its own, "
          + ", ".join(f"{found[child]} {child}" for child in children))

for failure in failures:
    print(f"FAIL  hand-off GDS {level}: {failure}")
if failures:
    sys.exit(1)
print(f"hand-off GDS {level}: read back")
