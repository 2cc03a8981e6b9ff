"""Spare cluster picture

Draws a level's GDS with a frame and a label on each spare cluster and on the cells of the
revision patch, whose places come from the DEF.

usage: python spare_picture.py GDS DEF PNG [WIDTH]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

SHOWN_LAYERS = {(20, 0): 0x707070, (40, 0): 0x3060a0, (60, 0): 0x406040}
MARK_LAYER = (1000, 0)
PATCH_LAYER = (1001, 0)
MARGIN_UM = 1.0


def clusters_of(def_path):
    """Return each cluster's bounding box in um, and the number of cells in it."""
    units = 1000.0
    boxes = {}
    counts = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if not match:
                continue
            name, _master, x, y = match.groups()
            spare = re.match(r"(spare_[a-z_]+?\d*_\d+)_", name)
            if spare:
                group = spare.group(1)
            elif name.startswith("eco_") or name.startswith("u_revision."):
                group = "revision patch"
            else:
                continue
            x_um = int(x) / units
            y_um = int(y) / units
            box = boxes.get(group, [x_um, y_um, x_um, y_um])
            boxes[group] = [min(box[0], x_um), min(box[1], y_um), max(box[2], x_um + 1.0), max(box[3], y_um + 0.27)]
            counts[group] = counts.get(group, 0) + 1
    return boxes, counts


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    gds_path, def_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1000
    boxes, counts = clusters_of(def_path)
    if not boxes:
        print("spare_picture: FAIL no spare cluster in " + def_path)
        sys.exit(1)

    # read the layout and add the frames on layers of their own
    view = lay.LayoutView()
    index = view.load_layout(gds_path, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    mark = layout.layer(*MARK_LAYER)
    patch = layout.layer(*PATCH_LAYER)
    for group, (x0, y0, x1, y1) in sorted(boxes.items()):
        layer = patch if group == "revision patch" else mark
        frame = db.DBox(x0 - MARGIN_UM, y0 - MARGIN_UM, x1 + MARGIN_UM, y1 + MARGIN_UM)
        top.shapes(layer).insert(frame)
        print("spare_picture: %s, %d cells, (%.1f, %.1f) to (%.1f, %.1f) um" % (group, counts[group], x0, y0, x1, y1))

    # show three metals dimly and the frames in full colour
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        source = properties.source_layer, properties.source_datatype
        if source == MARK_LAYER or source == PATCH_LAYER:
            properties.fill_color = 0xff2020 if source == MARK_LAYER else 0x20c0ff
            properties.frame_color = properties.fill_color
            properties.dither_pattern = 0
            properties.width = 3
        elif source in SHOWN_LAYERS:
            properties.fill_color = SHOWN_LAYERS[source]
            properties.frame_color = SHOWN_LAYERS[source]
            properties.dither_pattern = 1
        else:
            properties.visible = False
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.zoom_fit()
    height = int(width * top.dbbox().height() / top.dbbox().width())
    view.save_image(png_path, width, height)
    print("spare_picture: wrote %s with %d frames" % (png_path, len(boxes)))


if __name__ == "__main__":
    main()
