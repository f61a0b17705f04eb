import os
import re
import sys

import pya

gds_file = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
changes_file = os.environ.get("PICTURE_CHANGES")
cells_file = os.environ.get("PICTURE_CELLS")
image_file = os.environ["PICTURE_OUT"]
platform = os.environ["PLATFORM_DIR"]


def fail(message):
    print(f"eco picture: {message}")
    sys.exit(1)


# CELLS TO MARK
# The cells that an ECO added, from its change report, or the cells named in
# the first column of a list such as the spare inventory.
added = set()
if cells_file:
    for line in open(cells_file):
        if line.strip() and not line.startswith("#"):
            added.add(line.split()[0])
else:
    section = None
    for line in open(changes_file):
        heading = re.match(r"(added|resized|moved|removed) \d+$", line)
        if heading:
            section = heading.group(1)
        elif section == "added" and line.startswith("  "):
            added.add(line.strip())
if not added:
    fail(f"no cells to mark in {cells_file or changes_file}")

# THEIR PLACES IN THE DEF
places = []
units = None
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in added:
            places.append((int(match.group(2)), int(match.group(3))))
if units is None or len(places) != len(added):
    fail(f"found {len(places)} of {len(added)} cells in {def_file}")

# MARKERS
# Each cell gets a 3 um square on a layer of its own, so that a single
# cell shows at the scale of the whole die.
view = pya.LayoutView()
view.load_layout(gds_file)
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(255, 0)
half = round(1.5 / layout.dbu)
for x, y in places:
    x = round(x / units / layout.dbu)
    y = round(y / units / layout.dbu)
    top.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))

# PICTURE
# The routing layers M2 to M7 faintly, and the markers on top.
shown = {20, 30, 40, 50, 60, 70}
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
markers = pya.LayerPropertiesNode()
markers.source = "255/0@1"
markers.fill_color = 0xff0000
markers.frame_color = 0xff0000
markers.dither_pattern = 0
view.insert_layer(view.end_layers(), markers)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 2000, 1300)
print(f"wrote {image_file}: {len(places)} cells marked")
