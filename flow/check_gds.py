# ============================================================================
# check_gds.py
# Reads back the GDS view in KLayout
# ============================================================================

import sys

import pya

failures = 0


def verdict(name, faults, detail):
    global failures
    if faults:
        print(f"FAIL {name}: {'; '.join(faults[:3])}")
        failures += 1
    else:
        print(f"PASS {name}: {detail}")


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"FAIL gds_read: {error}")
    sys.exit(1)

# Top cell and its extent against the outline
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append(f"top cells {tops}")
cell = layout.cell(top)
if cell is None:
    verdict("gds_top", faults or [f"no cell {top}"], "")
    sys.exit(1)
# The extent counts geometry only, since a cell's labels are texts that may
# lie outside its boundary.
extent = pya.Box()
for layer in layout.layer_indexes():
    extent += pya.Region(cell.begin_shapes_rec(layer)).bbox()
box = extent.to_dtype(layout.dbu)
width = float(outline_width)
height = float(outline_height)
if abs(box.left) > 0.05 or abs(box.bottom) > 0.05 or abs(box.right - width) > 0.05 or abs(box.top - height) > 0.05:
    faults.append(f"extent {box} against the outline {width} x {height}")
instances = cell.child_instances()
if instances == 0:
    faults.append("no cell placed")
verdict("gds_top", faults, f"{top} with {instances} instances over {box.width():.3f} x {box.height():.3f} um")

sys.exit(1 if failures else 0)
