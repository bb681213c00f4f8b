import re
import sys

import pya

# The paths gds and lef, and the top cell name top, are set by klayout -rd.

# OUTLINE FROM THE ABSTRACT
with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
if size is None:
    print("HANDOFF GDS FAIL: the abstract has no SIZE")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# STREAM
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: top cells {' '.join(tops)}, {layout.cells()} cells, {layout.dbu} um a unit")
failed = []
if tops != [top]:
    failed.append(f"the stream does not have {top} as its one top cell")
else:
    cell = layout.top_cell()
    box = cell.dbbox()
    print(f"gds: {top} spans ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}), "
          f"{sum(1 for _ in cell.each_inst())} placements")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        failed.append(f"{top} reaches outside the {width} x {height} um outline")
    empty = sorted(other.name for other in layout.each_cell() if other.is_empty() and other.name != top)
    print(f"gds: empty cells {' '.join(empty) or 'none'}")
    if [name for name in empty if name != "fakeram_256x128"]:
        failed.append("cells other than the SRAM are empty")

for finding in failed:
    print(f"gds: {finding}")
print("HANDOFF GDS FAIL" if failed else "HANDOFF GDS PASS")
sys.exit(1 if failed else 0)
