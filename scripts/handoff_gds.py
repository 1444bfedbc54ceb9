# ==============================================================================
# handoff_gds.py : hand-off GDS against the LEF outline
# ==============================================================================

import re
import sys

import pya


def fail(message):
    print(f"FAIL handoff_check gds: {message}")
    sys.exit(1)


try:
    with open(lef) as stream:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.M)
    if not size:
        fail(f"no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rex_engine"]:
        fail(f"top cells {tops}, expected rex_engine alone")
    top = layout.top_cell()

    box = top.dbbox()
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        fail(f"shapes reach {box}, outside the outline 0 0 {width} {height}")

    # The kit ships its SRAM views without a layout, so only those cells may be empty.
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")
    )
    if empty:
        fail(f"{len(empty)} cells without layout, among them {', '.join(empty[:5])}")

    instances = sum(1 for _ in top.each_inst())
    print(f"PASS handoff_check gds: top cell rex_engine, {instances} instances, {len(top.called_cells())} cells, "
          f"within {width} x {height} um")
except SystemExit:
    raise
except Exception as error:
    fail(str(error))
