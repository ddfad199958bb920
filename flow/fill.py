# Activ, GatPoly and Metal1 fill inside the seal ring, outside every cell
#
# Run as: klayout -b -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
# Cell outlines serve as the keep-out, so the fill never looks inside a
# cell and the whole die takes about a minute. The patterns and spacings
# follow the SG13G2 fill rules (AFil, GFil and M1Fil).
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Free area: inside the seal ring, away from every placed cell
seal = pya.Region(top.shapes(layer(39, 0)))
inside = seal.holes().sized(-um(2.0))
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()


# Tiles on a regular grid whose footprint lies wholly in the region, each
# with its shapes drawn flat in the top cell
def fill(name, shapes, pitch, region):
    step_x, step_y = um(pitch[0]), um(pitch[1])
    area = region.bbox()
    footprints = pya.Region()
    footprints.merged_semantics = False
    for x in range(area.left - area.left % step_x, area.right, step_x):
        for y in range(area.bottom - area.bottom % step_y, area.top, step_y):
            footprints.insert(pya.Box(x, y, x + step_x, y + step_y))
    footprints = footprints.inside(region)
    for number, datatype, box in shapes:
        target = top.shapes(layer(number, datatype))
        offset = pya.DBox(*box).to_itype(dbu)
        for footprint in footprints.each():
            corner = footprint.bbox().p1
            target.insert(offset.moved(corner.x, corner.y))
    print(f"{name}: {footprints.count()} tiles")


# Activ squares of 3.4 um with a GatPoly bar of 3.4 x 1.4 um above each,
# 1.1 um apart (AFil.c, GFil.d), on a 5 x 7 um grid. Both keep 1.5 um from
# any cell, which covers the largest device spacing of the fill rules (AFil.i).
device_region = inside - outlines.sized(um(1.5))
fill("Activ and GatPoly", [(1, 22, (0, 0, 3.4, 3.4)), (5, 22, (0, 4.5, 3.4, 5.9))], (5.0, 7.0), device_region)

# Metal1 blocks of 2 x 5 um, 1 um from cells and top-level Metal1 wires and
# 1.2 um apart
metal1 = pya.Region(top.shapes(layer(8, 0))) + pya.Region(top.shapes(layer(8, 2)))
metal1_region = inside - outlines.sized(um(1.0)) - metal1.sized(um(1.0))
fill("Metal1", [(8, 22, (0, 0, 2.0, 5.0))], (3.2, 6.2), metal1_region)

layout.write(output)
