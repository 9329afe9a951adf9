# ============================================================================
# fill.py  Metal, Activ and GatPoly fill of the merged GDS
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
# Kit front-end fill rules
# ----------------------------------------------------------------------------
# Layout rules, sections 5.6 and 5.9: least and greatest fill width (AFil.a1,
# AFil.a, GFil.b, GFil.a) and fill to fill (AFil.b, GFil.c).
#           GDS  least  most  space
ACTIV   = (1,   1.0,   5.0,  0.42)
GATPOLY = (5,   0.7,   5.0,  0.8)

# GatPoly fill crosses an Activ fill tile upright as a dummy gate, as in the
# kit's own fill, and ends 0.18 um beyond the tile (GFil.j). The tile reaches
# up to 1 um past the gate's sides, and never less than a drawn gate's source
# and drain (section 5.5, Act.c). Tiles with a gate keep both end caps and
# the fill spacing free between them in y.
END_CAP            = 0.18
SOURCE_DRAIN       = 1.0
SOURCE_DRAIN_LEAST = 0.23
GATED_SPACE        = 2 * END_CAP + GATPOLY[3]

# Clearance of each fill to the drawn layers (um): AFil.c, AFil.c1, AFil.d,
# AFil.e and AFil.i for Activ, and GFil.d, GFil.e and GFil.f for GatPoly. The
# Activ fill is N+ Activ in the PWell, so it keeps pSD.d (section 5.10) too.
#                   GDS       Activ  GatPoly
CLEARANCE = {
    "Activ":       ((1, 0),   0.42,  1.10),
    "Activ mask":  ((1, 20),  0.42,  1.10),
    "GatPoly":     ((5, 0),   1.10,  1.10),
    "Cont":        ((6, 0),   1.10,  1.10),
    "nSD:block":   ((7, 21),  None,  1.10),
    "pSD":         ((14, 0),  0.18,  1.10),
    "TRANS":       ((26, 0),  1.00,  1.10),
    "SalBlock":    ((28, 0),  None,  1.10),
    "NWell":       ((31, 0),  1.00,  1.10),
    "nBuLay":      ((32, 0),  1.00,  1.10),
    "PWell:block": ((46, 21), 1.50,  None),
}
NOFILL = 23

# Layout rules, section 4.2: NWell of 3 um or wider gets nBuLay 1 um around
# it. The fill keeps its nBuLay clearance from that too, although the deck
# checks drawn nBuLay alone.
WIDE_NWELL    = 3.0
NBULAY_GROWTH = 1.0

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

# The die edge is kept as if any layer, a wide NWell too, lay beyond it
front_layers = os.environ["FILL_FEOL_LAYERS"].split()
front_edge = float(os.environ["FILL_FEOL_EDGE"])
if front_layers not in ([], ["Activ"], ["Activ", "GatPoly"]):
    raise RuntimeError(f"fill: FILL_FEOL_LAYERS is {front_layers}, not empty, Activ or Activ GatPoly")
for position, name in enumerate(front_layers, 1):
    least_edge = max(rule[position] + (NBULAY_GROWTH if layer == "NWell" else 0)
                     for layer, rule in CLEARANCE.items() if rule[position] is not None)
    if front_edge < least_edge:
        raise RuntimeError(f"fill: {name} edge clearance {front_edge} under {least_edge:.2f}")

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

# No front-end fill goes over a cell or an SRAM, filler cells included
occupied = db.Region()
if front_layers:
    front_numbers = {rule[0][0] for rule in CLEARANCE.values()}
    front_indexes = [index for index in layout.layer_indexes()
                     if layout.get_info(index).layer in front_numbers]
    device_cells = {cell.cell_index() for cell in layout.each_cell()
                    if any(not cell.bbox_per_layer(index).empty() for index in front_indexes)}
    occupied = db.Region([instance.bbox() for instance in top.each_inst()
                          if instance.cell_index in device_cells])
    occupied.merge()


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


def shapes_around(number, datatypes, area):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in datatypes:
            shapes = top.begin_shapes_rec(index)
            shapes.region = area
            shapes.overlapping = True
            region += db.Region(shapes)
    return region


def place_tiles(room, sizes, gap_x, gap_y, tag):
    scratch = layout.create_cell(f"FILL_{tag}")
    target = layout.layer(ACTIV[0], datatype)
    for width, height in sizes:
        box = db.Box(0, 0, width, height)
        tile = layout.create_cell(f"FILL_TILE_{tag}_{width}_{height}")
        tile.shapes(target).insert(box)
        for attempt in range(2):
            placed = scratch.child_instances()
            remaining = db.Region()
            scratch.fill_region(room, tile.cell_index(), box,
                                db.Vector(width + gap_x, 0), db.Vector(0, height + gap_y), None,
                                remaining, db.Vector(gap_x, gap_y), remaining, db.Box())
            room = remaining
            if scratch.child_instances() == placed:
                break
    return db.Region(scratch.begin_shapes_rec(target))


# Tiles are shrunk onto the 5 nm grid, which only widens their spacing
def snapped(tiles, least):
    boxes = []
    for polygon in tiles.each():
        box = polygon.bbox()
        box = db.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                     box.right // grid * grid, box.top // grid * grid)
        if min(box.width(), box.height()) >= um(least):
            boxes.append(box)
    return db.Region(boxes)


def fill_front_stripe(job):
    _, left, right = job
    edge = um(front_edge)
    space = um(ACTIV[3])
    column = db.Box(left, die.bottom, right, die.top)
    inner = db.Box(max(left + space // 2, die.left + edge), die.bottom + edge,
                   min(right - (space + 1) // 2, die.right - edge), die.top - edge)
    room = db.Region(inner) - (occupied & db.Region(column.enlarged(um(1), um(1))))

    # Drawn shapes near the free room
    near = room.sized(um(10))
    drawn = {name: shapes_around(number, {kind}, near)
             for name, ((number, kind), _, _) in CLEARANCE.items()}
    half = um(WIDE_NWELL) // 2 - 1
    drawn["nBuLay"] += drawn["NWell"].merged().sized(-half).sized(half).sized(um(NBULAY_GROWTH))

    # Room for each fill
    rooms = []
    for position, (number, _, _, _) in enumerate((ACTIV, GATPOLY)):
        free = room - shapes_around(number, {NOFILL}, near)
        for name, (_, *keep) in CLEARANCE.items():
            if keep[position] is not None:
                free -= drawn[name].sized(um(keep[position]))
        rooms.append(free)
    activ_room, gatpoly_room = rooms

    # Tiles, largest first, those with a gate ahead of the others
    sizes = []
    for length, width in TILES:
        size = (um(max(ACTIV[2] * length, ACTIV[1])), um(max(ACTIV[2] * width, ACTIV[1])))
        sizes += [size, size[::-1]]
    sizes = list(dict.fromkeys(sizes))
    gate_least = um(GATPOLY[1] + 2 * SOURCE_DRAIN_LEAST)
    gated = db.Region()
    if "GatPoly" in front_layers:
        gate_room = activ_room & gatpoly_room.sized(0, -um(END_CAP), 2)
        gated = place_tiles(gate_room, [size for size in sizes if size[0] >= gate_least],
                            space, um(GATED_SPACE), f"GATED_{left}")
        gated = snapped(gated, ACTIV[1])
    plain_room = activ_room - gated.sized(space, um(GATED_SPACE), 5)
    plain = snapped(place_tiles(plain_room, sizes, space, space, f"ACTIV_{left}"), ACTIV[1])

    # Tiles that meet at a corner of two free pieces can come closer than
    # the fill spacing; they are dropped.
    tiles = gated + plain
    tiles = tiles.not_interacting(tiles.space_check(space).polygons(1))
    gated = gated & tiles

    # Gates on the tiles wide enough for them
    gates = []
    least = um(GATPOLY[1])
    for polygon in gated.each():
        box = polygon.bbox()
        side = min(um(SOURCE_DRAIN), (box.width() - least) // 2 // grid * grid)
        side = max(side, um(SOURCE_DRAIN_LEAST))
        if box.width() - 2 * side >= least:
            gates.append(db.Box(box.left + side, box.bottom - um(END_CAP),
                                box.right - side, box.top + um(END_CAP)))
    gates = db.Region(gates).inside(gatpoly_room)
    gates = gates.not_interacting(gates.space_check(um(GATPOLY[3])).polygons(1))

    # Density counts the drawing and mask datatypes, as the kit's deck does
    results = []
    for name, shapes in (("Activ", tiles), ("GatPoly", gates)):
        if name in front_layers:
            number = ACTIV[0] if name == "Activ" else GATPOLY[0]
            drawn_area = (shapes_near(number, {0, 20}, column) & db.Region(column)).area()
            boxes = [(box.left, box.bottom, box.right, box.top)
                     for box in (polygon.bbox() for polygon in shapes.each())]
            results.append((name, boxes, drawn_area))
    return results


# ----------------------------------------------------------------------------
# Fill by layer and stripe
# ----------------------------------------------------------------------------
edges = [die.left + (die.width() * index // STRIPES) // grid * grid for index in range(STRIPES)]
edges.append(die.right)
jobs = [(name, edges[index], edges[index + 1]) for name in layers for index in range(STRIPES)]
if front_layers:
    jobs += [("front", edges[index], edges[index + 1]) for index in range(STRIPES)]


def fill_job(job):
    return fill_front_stripe(job) if job[0] == "front" else [fill_stripe(job)]


with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = [result for part in pool.map(fill_job, jobs, chunksize=1) for result in part]

# ----------------------------------------------------------------------------
# Shapes in the top cell
# ----------------------------------------------------------------------------
die_area = die.area()
numbers = {name: rule[0] for name, rule in RULES.items()}
numbers |= {"Activ": ACTIV[0], "GatPoly": GATPOLY[0]}
for name in layers + front_layers:
    shapes = top.shapes(layout.layer(numbers[name], datatype))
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
    if name in clearance:
        clear = f"{clearance[name]:4.2f} um clear,"
    else:
        clear = f"{front_edge:4.2f} um edge,"
    print(f"fill: {name:10s} {clear:15s}{count:7d} tiles, "
          f"drawn {100 * drawn_area / die_area:5.2f}% + fill {100 * fill_area / die_area:5.2f}% "
          f"= {100 * (drawn_area + fill_area) / die_area:5.2f}% of the die", flush=True)

layout.write(os.environ["FINAL_GDS"])
print(f"fill: {top.name} written to {os.environ['FINAL_GDS']} in {time.time() - start:.0f} s")
