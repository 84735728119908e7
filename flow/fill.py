import time

import pya

layout = pya.Layout()
layout.read(input)
chip = layout.cell(top)
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


def box(left, bottom, right, top):
    return pya.Box(um(left), um(bottom), um(right), um(top))


def drawn(*layers):
    region = pya.Region()
    for number, purpose in layers:
        index = layout.find_layer(number, purpose)
        if index is not None:
            region.insert(chip.begin_shapes_rec(index))
    return region.merged()


def local(number, purposes, window):
    region = pya.Region()
    for purpose in purposes:
        index = layout.find_layer(number, purpose)
        if index is not None:
            region.insert(chip.begin_shapes_rec_touching(index, window))
    return region


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for (number, purpose), outline in shapes:
        cell.shapes(layout.layer(number, purpose)).insert(outline)
    return cell


def fill(cell, region, passes):
    # Every pass keeps its grid on the origin, so all fill lands on the 5 nm grid.
    for pattern_cell, footprint, step, margin in passes:
        remaining = pya.Region()
        cell.fill_region(region, pattern_cell.cell_index(), footprint, pya.Vector(step[0], 0), pya.Vector(0, step[1]),
                         pya.Point(0, 0), remaining, pya.Vector(*margin), None)
        region = remaining
    return region


def report(name, layer, note=""):
    area = pya.Region(chip.begin_shapes_rec(layout.layer(*layer))).area() * dbu * dbu
    print(f"{name}: {area:.0f} um2 of fill{note}, {time.time() - started:.0f} s", flush=True)


# KEEP-OUTS
# Fill stays 5 um inside the seal ring, which covers Seal.b for Activ.
die = drawn((39, 4)).bbox()
inside = drawn((39, 0)).holes().sized(-um(5.0))
transistors = drawn((26, 0))
no_metal_fill = drawn((160, 0))
openings = drawn((41, 0), (9, 0)).sized(um(5.0)) & inside

outlines = pya.Region()
macro_outlines = pya.Region()
for instance in chip.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    outlines.insert(instance.bbox())
    if name in macros.split():
        macro_outlines.insert(instance.bbox())
print(f"keep-outs: {outlines.count()} cells, {macro_outlines.count()} of them macros", flush=True)
outlines.merge()

# ACTIV AND GATPOLY
# Outside every cell, with GatPoly across each Activ square and 0.2 um of end cap (GFil.j).
# The 1.2 um margin from the cells' drawn extent covers AFil.c, AFil.c1, AFil.d, GFil.d and
# GFil.e, and bond pads keep 11.2 um to Activ (Pad.d1R).
coarse = pattern("fill_activ_poly_5000", [((1, 22), box(0.2, 0.0, 4.8, 5.0)), ((5, 22), box(0.0, 0.5, 5.0, 4.5))])
medium = pattern("fill_activ_poly_2400", [((1, 22), box(0.2, 0.0, 2.2, 2.4)), ((5, 22), box(0.0, 0.5, 2.4, 1.9))])
front = inside - outlines.sized(um(1.2)) - transistors.sized(um(1.1)) - drawn((41, 0)).sized(um(11.3))
front -= drawn((1, 23), (5, 23))
fill(chip, front, [(coarse, box(0.0, 0.0, 5.0, 5.0), (um(5.9), um(5.6)), (um(0.9), um(0.6))),
                   (medium, box(0.0, 0.0, 2.4, 2.4), (um(3.3), um(3.0)), (um(0.9), um(0.6)))])
report("Activ", (1, 22))
report("GatPoly", (5, 22))

# METAL1 TO METAL5
# Tiles of 24 fill pitches are filled up to a target density with the sparsest pattern that
# reaches it. The target is set per layer so that the die as a whole comes to about 45%, well
# inside the global limits of 35% and 60%, since the pad ring alone is up to 88% dense. Fill
# keeps 1 um from every other shape on its layer, over twice MFil.c, to hold down coupling
# that extraction from the database does not see. Metal2 keeps 0.5 um (MFil.c is 0.42 um)
# and ends with a pass of 1 um squares (M2Fil.a1) every 1.45 um between the routes: with 1 um
# and no such pass, the 800 um windows over the core centre came to 22.0 to 24.0%, under the
# 25% of M2Fil.h, since the routes crowd Metal2 there and the macros take it below them; with
# 0.5 um alone, the lowest came to 25.0%. The macros' own layers get no fill over them.
pitch = 4.2
tile_size = 24 * pitch
aim = 0.45
candidates = [(1.6, None), (2.2, 1.0), (2.6, 1.2), (2.8, 1.2), (3.0, 1.2), (3.4, 1.2)]
fine_size, fine_step = 1.0, 1.45
metals = {"Metal1": (8, 1.0, False), "Metal2": (10, 0.5, True), "Metal3": (30, 1.0, False), "Metal4": (50, 1.0, False),
          "Metal5": (67, 1.0, False)}
macro_layers = ("Metal1", "Metal2", "Metal3", "Metal4")
scratch = layout.create_cell("fill_scratch")
tiles = [box(x * tile_size, y * tile_size, (x + 1) * tile_size, (y + 1) * tile_size) & die
         for x in range(int(die.left * dbu // tile_size), int(die.right * dbu // tile_size) + 1)
         for y in range(int(die.bottom * dbu // tile_size), int(die.top * dbu // tile_size) + 1)]



def lowest_window(number, size=800.0, step=400.0):
    # The densest deck's local rule: metal and its fill in each window of 800 um, stepped
    # by 400 um over the die, as M1Fil.h to M5Fil.h read it.
    metal = pya.Region()
    for purpose in (0, 22):
        index = layout.find_layer(number, purpose)
        if index is not None:
            metal.insert(chip.begin_shapes_rec(index))
    metal.merge()
    lowest, where = 1.0, None
    x = die.left * dbu
    while x + size <= die.right * dbu + 1e-6:
        y = die.bottom * dbu
        while y + size <= die.top * dbu + 1e-6:
            window = box(x, y, x + size, y + size)
            ratio = (metal & pya.Region(window)).area() / window.area()
            if ratio < lowest:
                lowest, where = ratio, (x, y)
            y += step
        x += step
    return lowest, where


for name, (number, spacing, fine) in metals.items():
    squares = {}
    for size in sorted({size for pair in candidates for size in pair if size}):
        squares[size] = pattern(f"fill_{name.lower()}_{um(size)}", [((number, 22), box(0.0, 0.0, size, size))])
    keep_out = transistors.sized(um(1.0)) + no_metal_fill + openings
    if name in macro_layers:
        keep_out += macro_outlines.sized(um(1.0))
    fill_layer = layout.layer(number, 22)

    def fill_tile(tile, coarse, medium):
        scratch.clear_insts()
        passes = [(squares[coarse], box(0.0, 0.0, coarse, coarse), (um(pitch), um(pitch)), (um(spacing), um(spacing)))]
        if medium:
            margin = (um(spacing), um(spacing)) if fine else (0, 0)
            passes.append((squares[medium], box(0.0, 0.0, medium, medium), (um(pitch / 2), um(pitch / 2)), margin))
        remaining = fill(scratch, free[tile], passes)
        if fine:
            # The fine grid does not line up with the coarse one, so its squares keep the spacing from
            # the tile's edge, beyond which the next tile's squares may stand (M2Fil.a1, a2 and b).
            inner = pya.Region(tile.enlarged(-um(spacing), -um(spacing)))
            fill(scratch, remaining & inner,
                 [(squares[fine_size], box(0.0, 0.0, fine_size, fine_size), (um(fine_step), um(fine_step)), (0, 0))])
        return pya.Region(scratch.begin_shapes_rec(fill_layer)).area()

    # density and room
    have, free, most = {}, {}, {}
    for tile in tiles:
        window = tile.enlarged(um(spacing) + 1, um(spacing) + 1)
        have[tile] = ((local(number, (0, 22), window) - local(number, (24,), window)) & pya.Region(tile)).area()
        free[tile] = (inside & pya.Region(tile)) - keep_out - local(number, (0, 2, 4, 22, 23, 24), window).merged().sized(um(spacing))
        most[tile] = fill_tile(tile, *candidates[-1])

    # target by bisection
    low, high = 0.30, 0.65
    for step in range(20):
        target = (low + high) / 2
        reached = sum(max(have[tile], min(target * tile.area(), have[tile] + most[tile])) for tile in tiles)
        if reached < aim * die.area():
            low = target
        else:
            high = target

    # sparsest pattern per tile
    for tile in tiles:
        if have[tile] >= target * tile.area():
            continue
        for coarse, medium in candidates:
            if have[tile] + fill_tile(tile, coarse, medium) >= target * tile.area():
                break
        chip.move_instances(scratch)
    total = sum(have.values()) + pya.Region(chip.begin_shapes_rec(fill_layer)).area()
    lowest, where = lowest_window(number)
    report(name, (number, 22), f" for tiles of {100 * target:.1f}%, {100 * total / die.area():.1f}% of the die, "
           f"lowest 800 um window {100 * lowest:.1f}% at {where[0]:.0f} {where[1]:.0f} um")
scratch.delete()

# TOPMETAL1 AND TOPMETAL2
# Long sides follow each layer's straps. The 3.05 um gap keeps clear of TM1Fil.b and TM2Fil.b
# at exactly 3.0 um, which the decks flag at random on some fill edges. Fill keeps 5.1 um from
# other shapes, beyond the 4.9 um of the platform's fill table and TM2.bR's 5 um beside wide straps.
top_metals = {"TopMetal1": (126, 5.0, 10.0), "TopMetal2": (134, 10.0, 5.0)}
for name, (number, width, height) in top_metals.items():
    cell = pattern(f"fill_{name.lower()}", [((number, 22), box(0.0, 0.0, width, height))])
    keep_out = drawn((number, 0), (number, 2), (number, 4), (number, 22), (number, 23), (number, 24)).sized(um(5.1))
    keep_out += transistors.sized(um(4.9)) + no_metal_fill + openings
    fill(chip, inside - keep_out, [(cell, box(0.0, 0.0, width, height), (um(width + 3.05), um(height + 3.05)), (0, 0))])
    report(name, (number, 22))

# Patterns that no tile took would stand as extra top cells.
for cell in list(layout.each_cell()):
    if cell.cell_index() != chip.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(output)
print(f"wrote {output}", flush=True)
