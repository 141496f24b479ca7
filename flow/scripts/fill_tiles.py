# Activ, GatPoly, Metal1 and Metal5 fill in tiles, for klayout -zz
# usage: klayout -zz -r fill_tiles.py -rd input=in.gds -rd output=out.gds
#
# Each tile is a dummy transistor, an Activ square with a GatPoly bar across
# it that overhangs both sides by 0.2 um. The two layers are always placed
# together because a bar that overlaps a square in any other way breaks the
# 0.18 um end cap of GFil.j. The fill runs after the kit's metal fill, from
# 5 um inside the seal ring, and keeps 1.5 um from every instance outline.
import pya

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
METAL1 = (8, 0)
METAL1_FILL = (8, 22)
EDGE_SEAL = (39, 0)
CLEARANCE = 1.5
SEAL_CLEARANCE = 5.0

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region(layer, nested=False):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    if nested:
        return pya.Region(top.begin_shapes_rec(index))
    return pya.Region(top.shapes(index))


# keep-out: instance outlines and the seal ring
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if "sealring" not in name and "FILL_CELL" not in name:
        outlines.insert(instance.bbox())
seal = region(EDGE_SEAL, nested=True).merged()
if seal.is_empty():
    inside = pya.Region(top.bbox())
else:
    inside = seal.holes().sized(-um(SEAL_CLEARANCE))
free = inside - outlines.sized(um(CLEARANCE))

# dummy transistor tile
tile = layout.create_cell("zamora_activ_fill")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(um(0.2), 0, um(3.6), um(3.4)))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(0, um(0.5), um(3.8), um(2.9)))

# The 4.8 um pitch leaves 1.0 um between bars and 1.4 um between squares.
# Later passes on grids shifted by half a pitch fill what the first left at
# polygon edges, 1.0 um clear of the tiles already placed.
pitch = um(4.8)
tile_free = free - region(ACTIV).sized(um(CLEARANCE)) - region(GATPOLY).sized(um(CLEARANCE))
for origin in ((0.0, 0.0), (2.4, 0.0), (0.0, 2.4), (2.4, 2.4)):
    placed = region(ACTIV_FILL, nested=True) + region(GATPOLY_FILL, nested=True)
    top.fill_region(tile_free - placed.sized(um(1.0)), tile.cell_index(), tile.bbox(),
                    pya.Vector(pitch, 0), pya.Vector(0, pitch), pya.Point(um(origin[0]), um(origin[1])),
                    None, pya.Vector(), None, pya.Box())

# Metal1 squares
metal1 = layout.create_cell("zamora_metal1_fill")
metal1.shapes(layout.layer(*METAL1_FILL)).insert(pya.Box(0, 0, um(3.0), um(3.0)))
metal1_free = free - region(METAL1).sized(um(CLEARANCE)) \
    - region(METAL1_FILL, nested=True).sized(um(CLEARANCE))
top.fill_region(metal1_free, metal1.cell_index(), metal1.bbox(), pya.Vector(um(5.0), 0),
                pya.Vector(0, um(5.0)), pya.Point(0, 0), None, pya.Vector(), None, pya.Box())

# Metal5 bars
# Over the macros the grid's Metal5 straps (2 um at a 7.5 um pitch) leave
# 5.5 um gaps in which the kit's 1 um squares on their 3 um raster seldom
# land, and route-6 ECO's window from (800, 1,600) um over the payload and
# link macros read 24.6% of Metal5 and fill against the 25% of rule 5.18
# M5Fil.h. Bars of 4 x 2 um, 1 um clear of every Metal5 shape and fill
# square and 1.2 um from one another, go into what the kit's fill left,
# on rasters shifted by a quarter pitch in y so that each gap gets a row.
# The pad ring keeps its own metal and gets none.
METAL5 = (67, 0)
METAL5_PIN = (67, 2)
METAL5_FILL = (67, 22)
METAL5_NOFILL = (67, 23)
pads = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
metal5 = layout.create_cell("zamora_metal5_fill")
metal5.shapes(layout.layer(*METAL5_FILL)).insert(pya.Box(0, 0, um(4.0), um(2.0)))
metal5_free = inside - pads.sized(um(CLEARANCE)) - region(METAL5, nested=True).sized(um(1.0)) \
    - region(METAL5_PIN, nested=True).sized(um(1.0)) - region(METAL5_NOFILL, nested=True)
for origin in ((0.0, 0.0), (2.6, 0.8), (0.0, 1.6), (2.6, 2.4)):
    placed = region(METAL5_FILL, nested=True).sized(um(1.0))
    top.fill_region(metal5_free - placed, metal5.cell_index(), metal5.bbox(), pya.Vector(um(5.2), 0),
                    pya.Vector(0, um(3.2)), pya.Point(um(origin[0]), um(origin[1])),
                    None, pya.Vector(), None, pya.Box())

# A fill cell that found no room would be left as a second top cell.
for cell in (tile, metal1, metal5):
    if cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

layout.write(output)  # noqa: F821 (set by -rd)
