# Activ, GatPoly and Metal1 to Metal5 fill for the sealed chip (klayout -zz -r, -rd input= -rd output=)

import resource
import time

import pya

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(left, bottom, right, upper):
    return pya.Box(um(left), um(bottom), um(right), um(upper))


# Keep-outs
# An outline over 20 um on a side is a macro, an I/O cell or a bond pad, and no fill goes over
# one. Standard cells block only Activ and GatPoly fill.
cells, macros, blocks = pya.Region(), pya.Region(), pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sealring") or name == f"{top.name}_DEF_FILL":
        continue
    outline = instance.bbox()
    if name == "fit_engine":
        blocks.insert(outline)
    elif max(outline.width(), outline.height()) > um(20):
        macros.insert(outline)
    else:
        cells.insert(outline)
cells.merge()
macros.merge()
blocks.merge()

edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if edge_seal.is_empty():
    raise RuntimeError(f"{input} has no seal ring: fill is placed inside it")
inside = edge_seal.holes().sized(-um(10))

holder = layout.create_cell(f"{top.name}_FILL")


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), (left, bottom, right, upper) in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(box(left, bottom, right, upper))
    return cell


def report(name, layers):
    area = sum(pya.Region(holder.begin_shapes_rec(layout.layer(*layer))).area() for layer in layers)
    print(f"{name}: {area * dbu * dbu / 1e6:.3f} mm2, {100 * area / top.bbox().area():.2f}% of the die")


# Activ and GatPoly
# Each 5.8 um step holds a 4.8 um GatPoly square over a 4.4 um Activ square, so the poly ends
# 0.2 um beyond the Activ on every side (GFil.j) and never crosses it. Cell outlines are grown by
# 2 um, which covers the 1.1 um spacing to drawn Activ, GatPoly, Cont and NWell (AFil.c, GFil.d, GFil.e).
front_free = inside - cells.sized(um(2)) - macros.sized(um(2)) - blocks.sized(um(2))
front = fill_cell("chinook_fill_activ_gatpoly", [((5, 22), (0.5, 0.5, 5.3, 5.3)), ((1, 22), (0.7, 0.7, 5.1, 5.1))])
holder.fill_region(front_free, front.cell_index(), box(0, 0, 5.8, 5.8), pya.Point())
report("Activ fill", [(1, 22)])
report("GatPoly fill", [(5, 22)])

# Metal1 to Metal5
# Fill lies on a grid of 5 um squares at a 5.6 um step, so no fill shape is wider than 5 um
# (MnFil.a2). Whole squares go in first as cell instances. The rest of each square, between the
# wires, is kept where it is at least 1 um wide and 0.45 um from itself, which fills the routing
# channels. Every fill shape is 0.45 um from other metal and fill (MFil.c is 0.42), and tiles are
# a multiple of the step, so no square is lost at a tile edge.
# The engines' own GDS carries no fill, and over engine 1 a Metal3 window read 24.9% against
# 25% (M3Fil.h, run seventh-1), so metal fill goes inside their outlines too, clear of their
# wires like everywhere else.
metal_free = inside - macros.sized(um(3))
step = um(5.6)
tile = 36 * step
extent = top.bbox()

for number, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    square = fill_cell(f"chinook_fill_metal{number}", [((number, 22), (0.3, 0.3, 5.3, 5.3))])
    metal = [layout.find_layer(number, datatype) for datatype in (0, 2, 22)]
    pieces = holder.shapes(layout.layer(number, 22))
    for x in range(0, extent.right, tile):
        for y in range(0, extent.top, tile):
            window = pya.Box(x, y, x + tile, y + tile)
            free = metal_free & pya.Region(window)
            if free.is_empty():
                continue
            blocked = pya.Region()
            for layer in (layer for layer in metal if layer is not None):
                blocked.insert(top.begin_shapes_rec_touching(layer, window.enlarged(um(1), um(1))))
            free -= blocked.sized(um(0.15))

            left, untouched = pya.Region(), pya.Region()
            holder.fill_region(free, square.cell_index(), pya.Box(0, 0, step, step), pya.Point(), left, pya.Vector(), untouched)

            grid = pya.Region()
            for column in range(x, x + tile, step):
                for row in range(y, y + tile, step):
                    grid.insert(pya.Box(column, row, column + step, row + step).enlarged(-um(0.3), -um(0.3)))
            rest = ((left + untouched).sized(-um(0.3)) & grid).sized(-um(0.5)).sized(um(0.5)).merged()
            narrow = rest.width_check(um(1.0)).edges() + rest.space_check(um(0.45)).edges()
            pieces.insert(rest - rest.interacting(narrow))
    report(f"{name} fill", [(number, 22)])

top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"fill: {time.time() - started:.0f} s, peak memory {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 2**20:.1f} GB")
