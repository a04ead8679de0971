"""Picture of the routed layout with the spare cells marked."""

# Run in KLayout: klayout -zz -rd gds=... -rd def_path=... -rd lyp=... -rd png=... -r scripts/spare_picture.py

import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_macros  # noqa: E402

SHOWN_LAYERS = {"20/0@1": 0x3A5A80, "30/0@1": 0x4A7A4A}
SPARE_LAYER = (999, 0)
MACRO_LAYER = (998, 0)


def placements(text, pattern):
    """Yield name, master and lower-left corner in DEF units of the matching components."""
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if re.fullmatch(pattern, match.group(1)) or re.fullmatch(pattern, match.group(2)):
            yield match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)


# Print the message and exit with 1, since KLayout ends with status 0 on
# sys.exit with a message
def fail(message):
    print(f"spare_picture: FAIL, {message}")
    sys.exit(1)


def add_layer(view, layer, fill, frame, dither):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2
    view.insert_layer(view.end_layers(), node)


# Read the layout and the placement of the spares and macros
text = open(def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail("the DEF gives no units")
units = int(units.group(1))
view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
layout = view.cellview(index).layout()
top = layout.top_cell()
scale = 1.0 / units / layout.dbu
print(f"spare_picture: {gds}")

# Mark each spare cell
spare_layer = layout.layer(*SPARE_LAYER)
spares = 0
for name, master, x, y, _ in placements(text, r"spare_g\d+_\w+"):
    cell = layout.cell(master)
    if cell is None:
        fail(f"the GDS has no cell {master}")
    box = cell.bbox()
    top.shapes(spare_layer).insert(pya.Box(x * scale, y * scale, x * scale + box.width(), y * scale + box.height()))
    spares += 1
if spares == 0:
    fail("the DEF places no spare cell")
print(f"spare_picture: {spares} spare cells marked")

# Outline the macros, whose GDS cells are empty
# Their sizes come from the platform's LEF, which stands beside the layer
# properties unless platform is given.
platform = globals().get("platform") or Path(lyp).resolve().parent.parent
try:
    _, masters, placed = sram_macros.layout_macros(def_path, platform)
    outlines = [(component, sram_macros.size(component, masters[component.master])) for component in placed]
except sram_macros.MacroError as error:
    fail(error)
macro_layer = layout.layer(*MACRO_LAYER)
for component, (width, height) in outlines:
    x, y = component.x, component.y
    top.shapes(macro_layer).insert(pya.Box(x * scale, y * scale, x * scale + width / layout.dbu,
                                           y * scale + height / layout.dbu))

# Show M2 and M3 only, under the marks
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
add_layer(view, MACRO_LAYER, 0x806040, 0xC0A080, 1)
add_layer(view, SPARE_LAYER, 0xFF2020, 0xFF2020, 0)

# Draw the picture
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 1000)
print(f"spare_picture: wrote {png}")
