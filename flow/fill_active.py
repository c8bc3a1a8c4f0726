import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# FILL AREA
# Inside the seal ring and clear of every cell, macro and pad outline by 1.1 um, the
# largest Activ and GatPoly keep-out, so that no transistor shape needs to be read.
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("no seal ring on EdgeSeal in " + input)
# The ring stands the same distance inside each die edge.
ring = seal.bbox()
margin_x = float(die_width) - ring.width() * layout.dbu
margin_y = float(die_height) - ring.height() * layout.dbu
if not (0.0 <= margin_x <= 100.0 and abs(margin_x - margin_y) <= 1.0):
    raise RuntimeError("seal ring of %.1f x %.1f um on a die of %s x %s um"
                       % (ring.width() * layout.dbu, ring.height() * layout.dbu, die_width, die_height))

# Via arrays of the power grid are cells too, at every rail and strap crossing; they
# hold no transistor shape and stay out of the keep-out.
outlines = pya.Region()
seal_cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring"):
        seal_cells.append(instance)
    elif not (name.startswith("VIA_") or name.endswith("_FILL_CELL")):
        outlines.insert(instance.bbox())
outlines.merge()
keep_out = outlines.sized(1100)
for number in (1, 5):
    keep_out += pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))

# The ring's own front-end shapes are kept out by the same 1.1 um rather than by a
# margin off the ring: along the edges they end at the ring's inner edge, but at the
# corners they reach about 55 um in, where a GatPoly fill bar once stood 1 um from them
# (GFil.d on a test stream).
seal_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)]
for instance in seal_cells:
    for number, datatype in seal_layers:
        shapes = pya.Region(instance.cell.begin_shapes_rec(layout.layer(number, datatype)))
        keep_out += shapes.transformed(instance.cplx_trans).sized(1100)
area = inside - keep_out

# FILL CELL
# One 3.4 um Activ square and one 4.2 x 2.4 um GatPoly bar in a 5 x 8 um step, 1.1 um
# apart inside the step and across its edges; the bars of neighbouring steps stand
# 0.8 um apart (GFil.c). The bar is as tall as the step allows: with a 1.4 um bar and a
# 40 um margin off the seal ring, GatPoly read 14.5% on t22's test stream (GFil.g).
cell = layout.create_cell("keelson_fill_activ_gatpoly")
cell.shapes(layout.layer(1, 22)).insert(pya.Box(800, 800, 4200, 4200))
cell.shapes(layout.layer(5, 22)).insert(pya.Box(400, 5300, 4600, 7700))
top.fill_region(area, cell.cell_index(), pya.Box(0, 0, 5000, 8000), pya.Point(0, 0))

# fill_region places arrays of the cell.
count = 0
for instance in top.each_inst():
    if instance.cell_index == cell.cell_index():
        count += instance.size() if instance.is_regular_array() else 1
print("fill_active: %d fill cells over %.0f um2" % (count, area.area() * layout.dbu * layout.dbu))
if count == 0:
    raise RuntimeError("no Activ fill placed")
layout.write(output)
