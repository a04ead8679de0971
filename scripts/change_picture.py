"""Picture of a metal-only change: the spares it used and the nets it routed again."""

# Run in KLayout: klayout -zz -rd gds=... -rd def_path=... -rd lyp=... -rd edits=... -rd report=... -rd png=...
#   -r scripts/change_picture.py

import re
import sys

import pya

SHOWN_LAYERS = {"20/0@1": 0x2A3A50, "30/0@1": 0x2A4A2A}
SPARE_LAYER = (999, 0)
USED_LAYER = (997, 0)
WIRE_LAYER = (996, 0)
MARGIN_UM = 6.0
WIRE_WIDTH_UM = 0.2


def placements(text):
    """Yield name, master and lower-left corner in DEF units of every component."""
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        yield match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))


def routed_points(statement):
    """Yield the point lists of each routed segment of one DEF net."""
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if points:
            yield points


# Read the change: the spares it used and the nets it routed again
used = set()
for line in open(edits).read().splitlines()[1:]:
    if line.strip():
        used.add(line.split(",")[0])
routed = re.search(r"(\d+) nets to route: (.*)", open(report).read())
if not routed:
    sys.exit(f"change_picture: {report} lists no routed nets")
nets = set(routed.group(2).split())
print(f"change_picture: {len(used)} cells in the edit list, {len(nets)} nets routed again")

# Read the layout
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
layout = view.cellview(index).layout()
top = layout.top_cell()
scale = 1.0 / units / layout.dbu

# Mark every spare, the used ones apart
spare_layer = layout.layer(*SPARE_LAYER)
used_layer = layout.layer(*USED_LAYER)
marked = []
for name, master, x, y in placements(text):
    if not name.startswith("spare_g"):
        continue
    box = layout.cell(master).bbox()
    shape = pya.Box(x * scale, y * scale, x * scale + box.width(), y * scale + box.height())
    top.shapes(used_layer if name in used else spare_layer).insert(shape)
    if name in used:
        marked.append(shape)
if not marked:
    sys.exit("change_picture: no spare of the edit list is placed")
print(f"change_picture: {len(marked)} used spares marked")

# Draw the wires of the nets routed again
wire_layer = layout.layer(*WIRE_LAYER)
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
drawn = 0
for statement in nets_section.split(";"):
    head = re.match(r"\s*-\s+(\S+)", statement)
    if not head or head.group(1).replace("\\", "") not in nets:
        continue
    for points in routed_points(statement):
        if len(points) > 1:
            path = pya.Path([pya.Point(x * scale, y * scale) for x, y in points], WIRE_WIDTH_UM / layout.dbu)
            top.shapes(wire_layer).insert(path)
            marked.append(path.bbox())
    drawn += 1
print(f"change_picture: wires of {drawn} nets drawn")

# Show M2 and M3 dimmed under the marks
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source in SHOWN_LAYERS:
        properties.fill_color = SHOWN_LAYERS[properties.source]
        properties.frame_color = SHOWN_LAYERS[properties.source]
        properties.dither_pattern = 0
    else:
        properties.visible = False
    node.next()
for layer, color in ((SPARE_LAYER, 0xA03030), (WIRE_LAYER, 0xFFD040), (USED_LAYER, 0x40FF60)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)

# Zoom to the change
region = pya.Box()
for box in marked:
    region += box if isinstance(box, pya.Box) else box.bbox()
region = region.enlarged(MARGIN_UM / layout.dbu, MARGIN_UM / layout.dbu)
view.max_hier()
view.zoom_box(pya.DBox.new(region.to_dtype(layout.dbu)))
view.save_image(png, 1000, 700)
print(f"change_picture: wrote {png}")
