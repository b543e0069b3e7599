# Seal ring and density fill

import sys
import time

import pya

SEAL_LIBRARY = "SG13_dev"
SEAL_PCELL = "sealring"

# Cells taller than a row are pads, bond pads, corners and SRAMs
BLOCK_HEIGHT = 10.0

# Layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
PSD = (14, 0)
NWELL = (31, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22
SLIT = 24
FRONT_END = [ACTIV, GATPOLY, CONT, PSD, NWELL]

# Fill is kept 5 um inside the seal ring (Seal.b asks 4.9 um of Activ).
SEAL_MARGIN = 5.0

# Activ and GatPoly fill stay 1.5 um off every cell, the largest of
# AFil.c, AFil.d, AFil.i, GFil.d and GFil.e, because no front-end layer may be
# drawn over a cell.
CELL_MARGIN = 1.5

# Each Activ square sits under a GatPoly square that covers it by 0.2 um
# (GFil.j asks 0.18), so no filler gate edge crosses the Activ. GatPoly is at
# its widest (AFil.a, GFil.a) and 0.8 um apart (GFil.c).
FRONT_END_TILES = [
    {"width": 5.0, "height": 5.0, "pitch": (5.8, 5.8), "shifts": 1},
    {"width": 2.4, "height": 2.4, "pitch": (3.2, 3.2), "shifts": 1},
]
ACTIV_INSET = 0.2

# Metal fill keeps 0.42 um from drawn metal (MFil.c) and 0.6 um from other
# fill. The kit's rule values give 0.6 um for MFil.b and its maximal deck
# checks 0.42 um, so the larger value is used. Pads and SRAMs are black boxes
# at sign-off and keep 2 um of clearance.
METAL_SPACE = 0.42
FILL_SPACE = 0.6
FILL_RULE_SPACE = 0.42
BLOCK_MARGIN = 2.0

# Tiles are given as length along the layer's routing direction and width
# across it, largest first. The narrow strips are 1 um wide (MFil.a1) and fit
# between routed wires 1.84 um apart. No tile is wider than 5 um (MFil.a2).
METAL_TILES = [(4.8, 4.8), (4.8, 2.2), (4.8, 1.0), (2.4, 1.0), (1.0, 1.0)]
VERTICAL = {"Metal2", "Metal4"}

# Metal fill is thinned bin by bin toward a density that brings the layer to
# 47.5%, midway between M1.j/Mn.j (35%) and M1.k/Mn.k (60%). A bin that cannot
# reach it keeps all of its fill, so an 800 um window drops under the 25% floor
# (MFil.h) only where the full fill cannot lift it. The bin target is capped at 60% to stay clear
# of the 75% window ceiling (MFil.k).
METAL_GOAL = 0.475
BIN_CAP = 0.6
BIN = 100.0
THREADS = 3


def log(message):
    print(f"seal_fill: {message} ({time.time() - start:.0f} s)", flush=True)


def um(value):
    return int(round(value / layout.dbu))


def mm2(region_or_area):
    area = region_or_area.area() if hasattr(region_or_area, "area") else region_or_area
    return area * layout.dbu ** 2 / 1e6


def layer(spec):
    return layout.layer(spec[0], spec[1])


def place(keepout, patterns, space):
    """Tiles inside the seal ring and off the keep-out, largest first."""
    free = inside - keepout
    bbox = inside.bbox()
    placed = pya.Region()
    for pattern in patterns:
        step_x, step_y = um(pattern["pitch"][0]), um(pattern["pitch"][1])
        width, height = um(pattern["width"]), um(pattern["height"])
        for shift in range(pattern["shifts"]):
            offset_x = shift * step_x // pattern["shifts"] if width < height else 0
            offset_y = shift * step_y // pattern["shifts"] if width >= height else 0
            candidates = pya.Region()
            for x in range(bbox.left + offset_x, bbox.right, step_x):
                for y in range(bbox.bottom + offset_y, bbox.top, step_y):
                    candidates.insert(pya.Box(x, y, x + width, y + height))

            # Keep the candidates that the free area holds whole
            tiles = (candidates & free).with_area(width * height, width * height + 1, False)
            placed += tiles
            free -= tiles.sized(um(space))
    return placed


def fill_metal(free, vertical, target):
    """Tiles in the free area, each shape placed from as many origins as fit."""
    holder = layout.create_cell("FILL_HOLDER")
    space = um(FILL_SPACE)
    remaining = free
    for length, width in METAL_TILES:
        size_x, size_y = (um(width), um(length)) if vertical else (um(length), um(width))
        tile = layout.create_cell(f"FILL_{size_x}_{size_y}")
        tile.shapes(target).insert(pya.Box(0, 0, size_x, size_y))
        left = pya.Region()
        holder.fill_region_multi(remaining, tile.cell_index(), pya.Box(0, 0, size_x, size_y),
                                 pya.Vector(size_x + space, 0), pya.Vector(0, size_y + space),
                                 pya.Vector(space, space), left)
        remaining = left
    tiles = pya.Region()
    tiles.insert(holder.begin_shapes_rec(target))
    holder.prune_cell()
    return tiles


class BinAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[bin_of(tile.center())] = obj


def bin_of(point):
    return ((point.x - die.left) // um(BIN), (point.y - die.bottom) // um(BIN))


def bin_areas(number):
    """Metal area of every bin, pads and SRAMs included, less the slits."""
    receiver = BinAreas()
    processor = pya.TilingProcessor()
    processor.input("metal", top.begin_shapes_rec(layout.layer(number, 0)))
    processor.input("slits", top.begin_shapes_rec(layout.layer(number, SLIT)))
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_size(BIN, BIN)
    processor.threads = THREADS
    processor.output("areas", receiver)
    processor.queue("_output(areas, (metal - slits).area(_tile.bbox))")
    processor.execute("metal area by bin")
    return receiver.areas


def bin_box(key):
    return pya.Box(die.left + key[0] * um(BIN), die.bottom + key[1] * um(BIN),
                   die.left + (key[0] + 1) * um(BIN), die.bottom + (key[1] + 1) * um(BIN)) & die


def thin(tiles, drawn_areas):
    """Tiles of each bin up to a common bin density, an even share in raster order."""
    bins = {}
    for polygon in tiles.each():
        box = polygon.bbox()
        bins.setdefault(bin_of(box.center()), []).append(box)
    fill_areas = {key: sum(box.area() for box in boxes) for key, boxes in bins.items()}
    bin_sizes = {key: bin_box(key).area() for key in bins}

    # Find the bin density that meets the layer goal by bisection
    def layer_area(level):
        area = sum(drawn_areas.values())
        for key, fill_area in fill_areas.items():
            drawn_area = drawn_areas.get(key, 0)
            area += min(fill_area, max(0, level * bin_sizes[key] - drawn_area))
        return area

    low, high = 0.0, BIN_CAP
    if layer_area(high) > METAL_GOAL * die.area():
        for _ in range(30):
            middle = (low + high) / 2
            low, high = (middle, high) if layer_area(middle) < METAL_GOAL * die.area() else (low, middle)
    level = high

    kept = pya.Region()
    for key, boxes in bins.items():
        fraction = (level * bin_sizes[key] - drawn_areas.get(key, 0)) / fill_areas[key]
        boxes.sort(key=lambda box: (box.bottom, box.left))
        for index, box in enumerate(boxes):
            if int((index + 1) * fraction) > int(index * fraction):
                kept.insert(box)
    return kept, level


def spaced(tiles):
    """Tiles less those closer to another tile than MxFil.b allows."""
    pairs = tiles.space_check(um(FILL_RULE_SPACE))
    single = tiles.dup()
    single.merged_semantics = False
    close = pairs.polygons(1)
    kept = single.not_interacting(close)
    kept.merged_semantics = True
    if not kept.space_check(um(FILL_RULE_SPACE)).is_empty():
        print("seal_fill: FAIL: fill tiles remain closer than the filler space")
        sys.exit(1)
    return kept, single.count() - kept.count()


start = time.time()

# Read the layout
try:
    input
    output
except NameError:
    print("seal_fill: FAIL: give -rd input=GDS -rd output=GDS")
    sys.exit(1)
layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"seal_fill: FAIL: {len(tops)} top cells in {input}")
    sys.exit(1)
top = tops[0]
die = top.bbox()
log(f"read {top.name}, die {die.to_dtype(layout.dbu)}")

# Sort the instances
block_cells = set()
device_cells = set()
blocks = pya.Region()
devices = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox().height() > um(BLOCK_HEIGHT):
        block_cells.add(cell.cell_index())
        blocks.insert(instance.bbox())
    if cell.cell_index() in block_cells or any(not cell.bbox_per_layer(layer(spec)).empty() for spec in FRONT_END):
        device_cells.add(cell.cell_index())
        devices.insert(instance.bbox())
blocks.merge()
devices.merge()
log(f"{len(block_cells)} block and {len(device_cells)} device cells")

# Place the seal ring on the die edge
library = pya.Library.library_by_name(SEAL_LIBRARY)
if library is None:
    print(f"seal_fill: FAIL: no {SEAL_LIBRARY} library, run klayout with -n sg13g2 and KLAYOUT_PATH set")
    sys.exit(1)
declaration = library.layout().pcell_declaration(SEAL_PCELL)
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(defaults["edgeBox"].default.rstrip("u"))
length = die.width() * layout.dbu - 2 * edge_box
width = die.height() * layout.dbu - 2 * edge_box
seal_cell = layout.add_pcell_variant(library, declaration.id(), {"l": f"{length}u", "w": f"{width}u"})
seal = top.insert(pya.CellInstArray(seal_cell, pya.Trans(die.left, die.bottom)))
seal_box = layout.cell(seal_cell).bbox_per_layer(layer(EDGESEAL_BOUNDARY)).moved(die.left, die.bottom)
if seal_box != die:
    print(f"seal_fill: FAIL: seal ring boundary {seal_box.to_dtype(layout.dbu)} is not the die")
    sys.exit(1)
seal.flatten()
layout.delete_cell(seal_cell)
ring = pya.Region(top.shapes(layer(EDGESEAL)))
ring.merge()
inside = ring.holes().sized(-um(SEAL_MARGIN))
log(f"seal ring {length:.1f} x {width:.1f} um inside an edge of {edge_box} um")

# Fill Activ and GatPoly off the cells
keepout = devices.sized(um(CELL_MARGIN))
for spec in FRONT_END:
    keepout += pya.Region(top.shapes(layer(spec))).sized(um(CELL_MARGIN))
gatpoly_fill = place(keepout, FRONT_END_TILES, 1.0)
activ_fill = gatpoly_fill.sized(-um(ACTIV_INSET))
top.shapes(layout.layer(GATPOLY[0], FILLER)).insert(gatpoly_fill)
top.shapes(layout.layer(ACTIV[0], FILLER)).insert(activ_fill)
log(f"Activ fill {mm2(activ_fill):.3f} mm2 and GatPoly fill {mm2(gatpoly_fill):.3f} mm2 "
    f"in {activ_fill.count()} tiles, die {mm2(die.area()):.3f} mm2")

# Fill Metal1 to Metal5 around the wiring
for name, number in METALS.items():
    shapes = top.begin_shapes_rec(layout.layer(number, 0))
    shapes.unselect_cells(list(block_cells))
    drawn = pya.Region(shapes)
    drawn.merge()
    keepout = blocks.sized(um(BLOCK_MARGIN)) + drawn.sized(um(METAL_SPACE))
    target = layout.layer(number, FILLER)
    fill = fill_metal(inside - keepout, name in VERTICAL, target)
    drawn_areas = bin_areas(number)
    kept, level = thin(fill, drawn_areas)

    # Drop tiles that stand too close to another
    # fill_region_multi keeps its margin within one origin only, so tiles of
    # two origins can end up 0.2 um apart.
    kept, dropped = spaced(kept)
    log(f"{name} fill: {dropped} tiles dropped for the filler space")
    top.shapes(target).insert(kept)
    density = (sum(drawn_areas.values()) + kept.area()) / die.area()
    log(f"{name} fill {mm2(kept):.3f} mm2 in {kept.count()} tiles, "
        f"{kept.area() / max(fill.area(), 1):.0%} of those that fit, bins up to {level:.1%}, "
        f"density about {density:.1%}")

# Write the sealed layout
if len(layout.top_cells()) != 1:
    print("seal_fill: FAIL: the seal ring left a second top cell")
    sys.exit(1)
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
log(f"wrote {output}")
