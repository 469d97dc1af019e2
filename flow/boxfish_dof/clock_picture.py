# Clock distribution picture from its boxes and segments, or from its routed wires in a DEF

import os
import re

import pya

picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "1400"))

# Draw each kind on a layer of its own, wires as thin paths and cells enlarged to stay visible
kinds = {
    "die": 0x202020, "macro": 0x3A4A6A, "wire_tree": 0x5A8A5A, "tree": 0x70C070, "gate": 0xF0F040,
    "pad": 0xF08030, "wire_sram": 0x40C0F0, "sram": 0x40C0F0, "wire_trunk": 0xF03030, "trunk": 0xFF6060,
}
widths = {"wire_tree": 1500, "wire_sram": 4000, "wire_trunk": 6000}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clocks")
layers = {kind: layout.layer(pya.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(kinds)}
# With CLOCK_DEF, draw the routed wires of the clock nets from that DEF in place of the straight segments
clock_def = os.environ.get("CLOCK_DEF", "")
routed = 0


def clock_net_kind(name):
    """Give the picture's wire kind of a clock net from its name."""
    if name.startswith("clock_sram_line"):
        return "wire_sram"
    if name.startswith(("clock_root", "clock_fan", "clock_tap_line", "clock_column_line", "clock_tile_line")):
        return "wire_trunk"
    return "wire_tree"


if clock_def:
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(clock_def) as lines:
        section = False
        name, kind, clock = "", "", False
        for line in lines:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            words = line.split()
            if words and words[0] == "-":
                name, kind, clock = words[1], clock_net_kind(words[1]), "+ USE CLOCK" in line
            if not clock:
                continue
            for marker in ("ROUTED", "NEW"):
                if marker in words:
                    start = words.index(marker)
                    points = []
                    x, y = None, None
                    # A patch (RECT) gives offsets from the last point, not points of the path
                    text = " ".join(words[start + 2:]).split("RECT")[0]
                    for px, py in point.findall(text):
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        points.append(pya.Point(x, y))
                    if len(points) >= 2:
                        top.shapes(layers[kind]).insert(pya.Path(points, widths[kind]))
                        routed += 1
    if not routed:
        raise SystemExit("picture: no routed clock wire found in " + clock_def)
    print("picture: %d routed clock wire pieces from %s" % (routed, clock_def))

with open(picture + ".boxes") as lines:
    for line in lines:
        kind, *values = line.split()
        if clock_def and kind.startswith("wire_"):
            continue
        x0, y0, x1, y1 = (int(value) for value in values)
        if kind in widths:
            path = pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1)], widths[kind])
            top.shapes(layers[kind]).insert(path)
        elif kind in ("die", "macro"):
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1).enlarged(8000, 8000))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "clocks"
for number, (kind, colour) in enumerate(kinds.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.bbox()
view.save_image(picture, width, int(width * die.height() / die.width()) + 20)
print("picture: " + picture + " written")
