#!/usr/bin/env python3
# ===========================================================================
# layout_image.py
# Small PNG of a layout, flops coloured by unit
# ===========================================================================
"""Usage: layout_image.py BOXES PNG [X0 Y0 X1 Y1]

BOXES is the file that scripts/layout_boxes.tcl writes. A window in um draws
that region alone. Run with the Python that carries the klayout module
($PYTHON_EXE).
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours by unit, in the order of the legend
COLOURS = [
    ("macro", 0x404040),
    ("u_intake", 0x1f77b4),
    ("u_class_map", 0x17becf),
    ("u_cfg", 0x9467bd),
    ("u_ahb_slave", 0xe377c2),
    ("u_dispatch", 0xff7f0e),
    ("g_lane", 0x2ca02c),
    ("u_xbar", 0x2ca02c),
    ("g_capture", 0xd62728),
    ("u_backtrack", 0x8c564b),
    ("u_result", 0xbcbd22),
    ("other", 0xd0d0d0),
    ("eco", 0x000000),
    ("wire", 0xff00ff),
]


def group_of(name):
    if name in ("eco", "wire"):
        return name
    base = re.sub(r"\\?\[.*", "", name)
    for group, _ in COLOURS:
        if base == group:
            return group
    return "other"


def main(argv):
    if len(argv) not in (3, 7):
        sys.exit(__doc__)
    boxes_path, png_path = argv[1], argv[2]
    window = [float(value) for value in argv[3:]]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rex_engine")
    layers = {group: layout.layer(index + 1, 0) for index, (group, _) in enumerate(COLOURS)}
    outline = layout.layer(100, 0)

    count = 0
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"layout_image: unparsed line: {line.strip()}")
            group, _, x0, y0, x1, y1 = fields
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            if group == "die":
                top.shapes(outline).insert(box)
                continue
            top.shapes(layers[group_of(group)]).insert(box)
            count += 1
    if count == 0:
        sys.exit("layout_image: no instance to draw")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for group, colour in COLOURS + [("die", 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = 100 if group == "die" else layout.get_info(layers[group]).layer
        properties.source_datatype = 0
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if group in ("die",) else 0
        properties.width = {"die": 2, "macro": 2, "wire": 3}.get(group, 0)
        view.insert_layer(view.end_layers(), properties)
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    if window:
        view.zoom_box(db.DBox(*window))
    else:
        view.zoom_fit()
    view.save_image(png_path, 640, 500)
    print(f"layout_image: {count} instances drawn to {png_path}")


if __name__ == "__main__":
    main(sys.argv)
