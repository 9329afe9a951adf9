# ============================================================================
# fill.py  Metal fill of the merged GDS by the kit's rules
# ============================================================================

import multiprocessing
import os
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Kit fill rules
# ----------------------------------------------------------------------------
# Layout rules, sections 5.18 and 5.23: least and greatest fill width (a1,
# a2), fill to fill (b), least fill to metal (c), fill to TRANS (d). Tiles
# run along the direction in which the free room is long; on Metal1 that is
# between the cells' upright pin shapes.
#               GDS  least  most  space  metal  TRANS  along
RULES = {
    "Metal1":    (8,   1.0,  5.0,  0.42,  0.42,  1.0,  "y"),
    "Metal2":    (10,  1.0,  5.0,  0.42,  0.42,  1.0,  "y"),
    "Metal3":    (30,  1.0,  5.0,  0.42,  0.42,  1.0,  "x"),
    "Metal4":    (50,  1.0,  5.0,  0.42,  0.42,  1.0,  "y"),
    "Metal5":    (67,  1.0,  5.0,  0.42,  0.42,  1.0,  "x"),
    "TopMetal1": (126, 5.0, 10.0,  3.0,   3.0,   4.9,  "y"),
}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Tile sizes along and across, as fractions of the greatest width, largest
# first; each size fills what the larger ones left.
TILES = [(1.0, 1.0), (1.0, 0.9), (1.0, 0.8), (1.0, 0.7), (1.0, 0.6), (1.0, 0.5),
         (1.0, 0.45), (1.0, 0.4), (1.0, 0.35), (1.0, 0.3), (1.0, 0.25), (1.0, 0.2),
         (0.6, 0.6), (0.6, 0.4), (0.6, 0.3), (0.6, 0.2),
         (0.4, 0.4), (0.4, 0.3), (0.4, 0.2), (0.3, 0.3), (0.3, 0.2), (0.2, 0.2)]

# The die is filled in upright stripes, one job each, with the fill spacing
# kept free between them.
STRIPES = 16

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
layers = os.environ["FILL_LAYERS"].split()
words = os.environ["FILL_CLEARANCE"].split()
clearance = dict(zip(words[0::2], map(float, words[1::2])))
datatype = int(os.environ["FILL_DATATYPE"])
keepout_layers = os.environ["FILL_MACRO_KEEPOUT"].split()
macro_name = os.environ["SRAM_MASTER"]
workers = int(os.environ["FILL_WORKERS"])

for name in layers:
    rule = RULES[name]
    if clearance[name] < rule[4]:
        raise RuntimeError(f"fill: {name} clearance {clearance[name]} under the kit's {rule[4]}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
start = time.time()
layout = db.Layout()
layout.read(os.environ["UNFILLED_GDS"])
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))
grid = um(0.005)
die = top.bbox()

if any(layout.get_info(index).datatype == datatype
       for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()):
    raise RuntimeError("fill: the layout already holds shapes on the fill datatype")

macros = db.Region([instance.bbox() for instance in top.each_inst()
                    if instance.cell.name == macro_name])


def shapes_near(number, datatypes, frame):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in datatypes:
            region += db.Region(top.begin_shapes_rec_overlapping(index, frame))
    return region


def fill_stripe(job):
    name, left, right = job
    number, least, most, space, _, trans_space, along = RULES[name]
    keep = um(clearance[name])
    gap = um(space)

    # Free room in the stripe
    column = db.Box(left, die.bottom, right, die.top)
    reach = column.enlarged(keep + um(5), keep + um(5))
    datatypes = {layout.get_info(index).datatype for index in layout.layer_indexes()
                 if layout.get_info(index).layer == number} - {datatype}
    drawn = shapes_near(number, datatypes, reach)
    inner = db.Box(max(left + gap // 2, die.left + keep), die.bottom + keep,
                   min(right - (gap + 1) // 2, die.right - keep), die.top - keep)
    free = db.Region(inner) - drawn.sized(keep)
    free -= shapes_near(TRANS[0], {TRANS[1]}, reach).sized(um(trans_space))
    free -= shapes_near(NO_METAL_FILL[0], {NO_METAL_FILL[1]}, reach)
    if name in keepout_layers:
        free -= macros.sized(keep)

    # Tiles, largest first
    sizes = []
    for length, width in TILES:
        size_along = um(min(max(most * length, least), most))
        size_across = um(min(max(most * width, least), most))
        sizes.append((size_along, size_across))
        if size_across < size_along and size_across >= 2 * um(least):
            sizes.append((size_across, size_along))
    sizes = list(dict.fromkeys(sizes))
    scratch = layout.create_cell(f"FILL_{name}_{left}")
    target = layout.layer(number, datatype)
    for size_along, size_across in sizes:
        wx, wy = (size_across, size_along) if along == "y" else (size_along, size_across)
        box = db.Box(0, 0, wx, wy)
        tile = layout.create_cell(f"FILL_TILE_{name}_{left}_{wx}_{wy}")
        tile.shapes(target).insert(box)
        for attempt in range(2):
            placed = scratch.child_instances()
            remaining = db.Region()
            scratch.fill_region(free, tile.cell_index(), box,
                                db.Vector(wx + gap, 0), db.Vector(0, wy + gap), None,
                                remaining, db.Vector(gap, gap), remaining, db.Box())
            free = remaining
            if scratch.child_instances() == placed:
                break
    tiles = db.Region(scratch.begin_shapes_rec(target))

    # Tiles that meet at a corner of two free pieces can come closer than
    # the fill spacing; they are dropped, as is any tile off the 5 nm grid.
    tiles = tiles.not_interacting(tiles.space_check(gap).polygons(1))
    tiles = tiles.not_interacting(drawn.separation_check(tiles, keep).polygons(1))
    boxes = []
    for polygon in tiles.merged().each():
        box = polygon.bbox()
        sides = (box.width(), box.height())
        if not polygon.is_box() or min(sides) < um(least) or max(sides) > um(most):
            continue
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            continue
        boxes.append((box.left, box.bottom, box.right, box.top))

    # Density counts the drawing datatype alone, as the kit's deck does
    drawn_area = (shapes_near(number, {0}, reach) & db.Region(column)).area()
    return name, boxes, drawn_area


# ----------------------------------------------------------------------------
# Fill by layer and stripe
# ----------------------------------------------------------------------------
edges = [die.left + (die.width() * index // STRIPES) // grid * grid for index in range(STRIPES)]
edges.append(die.right)
jobs = [(name, edges[index], edges[index + 1]) for name in layers for index in range(STRIPES)]

with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = pool.map(fill_stripe, jobs, chunksize=1)

# ----------------------------------------------------------------------------
# Shapes in the top cell
# ----------------------------------------------------------------------------
die_area = die.area()
for name in layers:
    shapes = top.shapes(layout.layer(RULES[name][0], datatype))
    count = 0
    fill_area = 0
    drawn_area = 0
    for result_name, boxes, drawn_part in results:
        if result_name != name:
            continue
        drawn_area += drawn_part
        for box in boxes:
            shapes.insert(db.Box(*box))
            fill_area += (box[2] - box[0]) * (box[3] - box[1])
        count += len(boxes)
    print(f"fill: {name:10s} {clearance[name]:4.2f} um clear, {count:7d} tiles, "
          f"drawn {100 * drawn_area / die_area:5.2f}% + fill {100 * fill_area / die_area:5.2f}% "
          f"= {100 * (drawn_area + fill_area) / die_area:5.2f}% of the die", flush=True)

layout.write(os.environ["FINAL_GDS"])
print(f"fill: {top.name} written to {os.environ['FINAL_GDS']} in {time.time() - start:.0f} s")
