# klayout -zz -r scripts/violation_image.py -rd boxes=place_boxes.txt -rd drc=route_drc.rpt -rd png=FILE.png
# draws the placement's die, macros and cells with the router's violations over them. A violation's
# box is drawn at least 1 um wide, so that single ones show at the picture's scale.
import re
import pya

styles = {
    "die": (0x202020, 0xffffff, 1),
    "cell": (0xc8d4e8, 0xdfe7f3, 0),
    "macro": (0x8b3a3a, 0xe0a0a0, 0),
    "violation": (0xd01010, 0xff2020, 0),
}
kinds = {"die": "die", "cell": "cell", "flop": "cell", "macro": "macro"}

view = pya.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {}
for number, kind in enumerate(styles, start=1):
    layers[kind] = layout.layer(number, 0)
    frame, fill, dither = styles[kind]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind in kinds:
            top.shapes(layers[kinds[kind]]).insert(pya.DBox(*map(float, corners)))

count = 0
pattern = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)")
with open(drc) as lines:
    for line in lines:
        match = pattern.search(line)
        if not match:
            continue
        x1, y1, x2, y2 = map(float, match.groups())
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        half_x, half_y = max((x2 - x1) / 2, 0.5), max((y2 - y1) / 2, 0.5)
        top.shapes(layers["violation"]).insert(
            pya.DBox(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        count += 1
if count == 0:
    raise RuntimeError("no violation boxes in " + drc)
print("%d violations drawn" % count)

view.select_cell(top.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
width = int(globals().get("width", 1600))
view.save_image(png, width, int(width * box.height() / box.width()))
