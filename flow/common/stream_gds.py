import os
import pya

# INPUTS
# Given with -rd: design, def_file, lefs, gds (cell layouts), tech (.lyt) and out.
# The DEF reader looks for a relative LEF path beside the DEF, and a macro whose
# LEF it misses becomes an empty cell whose mirrored placements land one
# macro height off, so every LEF path is made absolute.
lefs = [os.path.abspath(path) for path in lefs.split()]
cell_gds = gds.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DESIGN FROM DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError("no cell %s in %s" % (design, def_file))

# Every cell other than a via must be a macro of the given LEF files.
macros = set()
for path in lefs:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
kept = ("VIA_", design + "_DEF_FILL")
unknown = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and not cell.name.startswith(kept) and cell.name not in macros]
if unknown:
    raise RuntimeError("cells with no LEF view: %s" % " ".join(sorted(unknown)[:20]))

# CELL LAYOUTS
# The DEF reader makes each cell from its LEF view. Those views are emptied
# and then filled from the kit's and the blocks' GDS, merged by name.
# Vias and the fill cell come from the DEF itself and are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(kept):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# PIN SHAPES
# On sky130 the DEF's pins land on datatype 16 alone, and a wire of the level
# above that ends on such a shape would stop short of the metal.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(design)
copy.copy_tree(top)
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.cell_index() != copy.cell_index()]
if missing:
    raise RuntimeError("cells without a layout: %s" % " ".join(sorted(missing)[:20]))

# A GDS without a time stamp is the same file for the same database, which
# sign-off needs to match a block's GDS with its own run.
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
result.write(out, save)
