# ============================================================================
# image.py  Layout picture of a stage's DEF, cells coloured by unit
# ============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNITS = [
    ("register file", r"u_engine\.u_regfile\.", 0xd03030),
    ("engine", r"u_engine\.", 0x4a7fd0),
    ("lane 0", r"g_lane\[0\]\.", 0xe8b830),
    ("lane 1", r"g_lane\[1\]\.", 0xb07820),
    ("lane 2", r"g_lane\[2\]\.", 0x70c040),
    ("lane 3", r"g_lane\[3\]\.", 0x3a8a30),
    ("ingress", r"u_(ingress|phasor|tone_bank|reset)\.", 0x9a60d0),
    ("egress", r"u_(egress|forward)\.", 0x606060),
    ("clock tree", r"clock_", 0x00b0b0),
    ("other", r"", 0xc8c8c8),
]
MACRO_COLOUR = 0x303030
HIGHLIGHT_COLOUR = 0xff00c0
FILL_CELLS = ("sg13g2_fill", "sg13g2_decap")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    dbu = 1000.0
    text = ""
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            text += line
    found = []
    for statement in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            found.append((match.group(1).replace("\\", ""), match.group(2),
                          int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)))
    return found, die


# ----------------------------------------------------------------------------
# Boxes by unit
# ----------------------------------------------------------------------------
sizes = lef_sizes(os.environ["CELL_LEFS"].split())
cells, die = components(os.environ["IMAGE_DEF"])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pde")
layers = [layout.layer(index, 0) for index in range(len(UNITS) + 1)]
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
macro_layer = layout.layer(100, 0)
top.shapes(layers[-1]).insert(db.DBox(die[0], die[1], die[2], die[3]))

# Cells named in IMAGE_HIGHLIGHT are drawn on top, at least this size (um)
highlight_layer = layout.layer(101, 0)
highlighted = set()
if os.environ.get("IMAGE_HIGHLIGHT"):
    highlighted = set(open(os.environ["IMAGE_HIGHLIGHT"]).read().replace("\\", "").split())
HIGHLIGHT_SIZE = 6.0

for name, master, x, y, orient in cells:
    if master.startswith(FILL_CELLS) or master not in sizes:
        continue
    if name in highlighted:
        width, height = (max(size, HIGHLIGHT_SIZE) for size in sizes[master])
        top.shapes(highlight_layer).insert(db.DBox(x, y, x + width, y + height))
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHP"):
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
        continue
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            top.shapes(layers[index]).insert(db.DBox(x, y, x + width, y + height))
            break

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (label, _, colour) in enumerate(UNITS):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    node.name = label
    view.insert_layer(view.end_layers(), node)
for source, colour, pattern in ((f"{len(UNITS)}/0", 0x000000, 1), ("100/0", MACRO_COLOUR, 0),
                                ("101/0", HIGHLIGHT_COLOUR, 0)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
view.save_image(os.environ["IMAGE_FILE"], width, int(width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10)))
print(f"image: {os.environ['IMAGE_FILE']} from {os.environ['IMAGE_DEF']}")
