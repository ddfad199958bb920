# Activ, GatPoly and Metal1 to Metal5 fill inside the seal ring
#
# Run as: klayout -b -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
# The patterns and spacings follow the SG13G2 fill rules (AFil, GFil and
# MxFil). The kit's own fill script then adds only TopMetal1 and TopMetal2.
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Cells by kind
#
# The DEF reader makes a cell of every via, and those cells are no keep-out.
# Macros and pads keep their whole outline free of our fill on every layer.
def kind(cell):
    if cell.name.startswith("RM_IHPSG13_"):
        return "macro"
    if cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pad"
    if cell.name.startswith("sg13g2_fill_"):
        return "filler"
    if cell.name.startswith("sg13g2_"):
        return "standard"
    return "via"


outlines = {"macro": pya.Region(), "pad": pya.Region(), "filler": pya.Region(), "standard": pya.Region()}
for instance in top.each_inst():
    cell_kind = kind(instance.cell)
    if cell_kind != "via":
        outlines[cell_kind].insert(instance.bbox())
for region in outlines.values():
    region.merge()
cells = outlines["macro"] + outlines["pad"] + outlines["filler"] + outlines["standard"]
cells.merge()

seal = pya.Region(top.shapes(layer(39, 0)))
inside = seal.holes().sized(-um(2.0))


# Shapes of one layer in the top cell and the via cells, flat
skipped_cells = [cell.cell_index() for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and kind(cell) != "via"]

def routing(number):
    iterator = top.begin_shapes_rec(layer(number, 0))
    iterator.unselect_cells(skipped_cells)
    return pya.Region(iterator)


# Tiles on a regular grid whose shapes lie wholly in the region. Each tile
# is a cell whose box adds half the spacing around its shapes, and the
# region grows by the same margin, so that the shapes keep the region's own
# spacing to other shapes and the full spacing to the next tile.
def fill(name, shapes, pitch, region, origin=(0.0, 0.0)):
    extent = pya.Box()
    for number, datatype, box in shapes:
        extent += pya.DBox(*box).to_itype(dbu)
    margin_x = (um(pitch[0]) - extent.width()) // 2
    margin_y = (um(pitch[1]) - extent.height()) // 2
    tile = layout.create_cell(f"fill_{name.replace(' ', '_')}")
    for number, datatype, box in shapes:
        offset = pya.DBox(*box).to_itype(dbu)
        tile.shapes(layer(number, datatype)).insert(offset.moved(margin_x - extent.left, margin_y - extent.bottom))
    footprint = pya.Box(0, 0, extent.width() + 2 * margin_x, extent.height() + 2 * margin_y)
    start = pya.Point(um(origin[0]) - margin_x, um(origin[1]) - margin_y)
    remaining = pya.Region()
    top.fill_region(region.sized(margin_x, margin_y), tile.cell_index(), footprint, start, remaining,
                    pya.Vector(0, 0), None)
    count = sum(parent.inst().size() for parent in tile.each_parent_inst())
    print(f"{name}: {count} tiles")
    return remaining.sized(-margin_x, -margin_y)


# Activ and GatPoly
#
# Activ blocks of 4.6 x 3.8 um with a GatPoly bar of 4.6 x 2.0 um above
# each, 1.1 um apart (GFil.d), on a 5.4 x 8.0 um grid, which gives 40% Activ
# and 21% GatPoly where it fits. Both keep 1.5 um from any cell, which
# covers the largest device spacing of the fill rules (AFil.i).
device_region = inside - cells.sized(um(1.5))
fill("Activ and GatPoly", [(1, 22, (0, 0, 4.6, 3.8)), (5, 22, (0, 4.9, 4.6, 6.9))], (5.4, 8.0), device_region)

# Metal1 outside the cells
#
# Blocks of 2 x 5 um, 1 um from cells and top-level Metal1 and 1.2 um apart
metal1 = routing(8)
metal1_region = inside - cells.sized(um(1.0)) - metal1.sized(um(1.0))
fill("Metal1 outside cells", [(8, 22, (0, 0, 2.0, 5.0))], (3.2, 6.2), metal1_region)

# Metal1 inside filler cells
#
# Between the rails of a run of filler cells, 0.44 um from each rail
# (M1Fil.b asks 0.42 from Metal1) and 0.5 um from the next logic cell, bars
# of 1.0 x 2.4 um stand 0.42 um apart. Mirrored rows have their rails at the
# same heights, so the band sits alike in every row.
boundary = layer(189, 4)
logic = outlines["standard"] + outlines["macro"] + outlines["pad"]
bands = pya.Region()
for instance in top.each_inst():
    if kind(instance.cell) == "filler":
        box = instance.cell.bbox(boundary).transformed(instance.trans)
        bands.insert(pya.Box(box.left, box.bottom + um(0.66), box.right, box.top - um(0.66)))
bands.merge()
bands = bands - logic.sized(um(0.5), 0) - metal1.sized(um(0.42))
row_origin = bands.bbox().bottom
# fill_region places nothing in these thin bands, so the bars are set one by
# one on the row grid
bar = pya.Box(0, 0, um(1.0), um(2.4))
candidates = pya.Region()
candidates.merged_semantics = False
area = bands.bbox()
for x in range(area.left, area.right, um(1.42)):
    for y in range(row_origin + um(0.03), area.top, um(3.78)):
        candidates.insert(bar.moved(x, y))
bars = candidates.inside(bands)
metal1_fill = top.shapes(layer(8, 22))
for polygon in bars.each():
    metal1_fill.insert(polygon)
print(f"Metal1 in filler cells: {bars.count()} tiles")

# Metal2 to Metal5
#
# Squares of 2.0 um on a 2.6 um grid where they fit, then squares of 1.0 um
# on a 1.42 um grid in what is left, twice with the grid shifted by half a
# pitch the second time, each 0.42 um from any other metal of
# the layer (MxFil.b and Mx.b). The macros leave Metal5 free, so it is
# filled over them as well.
for number, name in ((10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    keep_out = outlines["pad"] if number == 67 else outlines["pad"] + outlines["macro"]
    wires = routing(number)
    free = inside - keep_out.sized(um(1.0)) - wires.sized(um(0.42))
    rest = fill(f"{name} large", [(number, 22, (0, 0, 2.0, 2.0))], (2.6, 2.6), free)
    rest = fill(f"{name} small", [(number, 22, (0, 0, 1.0, 1.0))], (1.42, 1.42), rest)
    fill(f"{name} small offset", [(number, 22, (0, 0, 1.0, 1.0))], (1.42, 1.42), rest, origin=(0.71, 0.71))

layout.write(output)
