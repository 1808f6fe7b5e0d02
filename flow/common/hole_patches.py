import os
import pya

# INPUTS
# Given with -rd: design, def_file, lefs, tech (.lyt) and out.
lefs = [os.path.abspath(path) for path in lefs.split()]

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError("no cell %s in %s" % (design, def_file))

# SMALL HOLES
# The router can close a loop of one net around a gap smaller than the
# layer's least hole area (m1.7 to m4.7), which its own checker does not see.
# Such a gap lies inside one conductor, so filling it changes no connection.
# Only the level's own wires and vias are read: the cells and blocks are
# clean on their own.
least_hole = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2)}
dbu = layout.dbu
patches = []
for name, (number, least_area) in sorted(least_hole.items()):
    metal = pya.Region()
    for datatype in (20, 16):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            cell = layout.cell(shapes.cell_index())
            if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
                metal.insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
    merged = metal.merged()
    for polygon in merged.each():
        for hole in range(polygon.holes()):
            gap = pya.Polygon(list(polygon.each_point_hole(hole)))
            if gap.area() * dbu * dbu >= least_area:
                continue

            # The net is that of a wire of the level that borders the gap.
            net = None
            touching = pya.Region(gap.sized(1))
            for datatype in (20, 16):
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                for shape in top.shapes(index).each_touching(gap.bbox().enlarged(1, 1)):
                    value = shape.property("net")
                    if value is not None and not (pya.Region(shape.polygon) & touching).is_empty():
                        net = value
                        break
                if net is not None:
                    break
            if net is None:
                raise RuntimeError("no net borders the %s gap at %s" % (name, gap.bbox().to_dtype(dbu)))
            for piece in gap.decompose_trapezoids():
                box = piece.bbox().to_dtype(dbu)
                patches.append("%s %.3f %.3f %.3f %.3f %s" % (name, box.left, box.bottom, box.right, box.top, net))

with open(out, "w") as result:
    for line in patches:
        result.write(line + "\n")
print("hole patches: %d" % len(patches))
for line in patches:
    print("hole patch: " + line)
