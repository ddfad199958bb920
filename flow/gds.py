# Stream the routed DEF with the cell layouts, and add the seal ring in the top cell
#
# Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=... -rd lef_files="..."
#         -rd gds_files="..." -rd map_file=... -rd output=...
import re
import sys

import pya

SEAL_LIBRARY = "SG13_dev"
SEAL_CELL = "sealring"

# LEF and DEF with absolute paths, since the reader would look for them
# beside the DEF otherwise and drop the vias with only a warning
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = False
config.produce_cell_outlines = False

cell_layouts = []
for path in gds_files.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every instantiated cell must have come from a GDS. The SRAM layouts hold a
# few empty placeholder cells of their own, which are allowed.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name):
        continue
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    print(f"cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Seal ring around the whole die, flattened into the top cell
die = top.bbox()
library = pya.Library.library_by_name(SEAL_LIBRARY)
declaration = library.layout().pcell_declaration(SEAL_CELL)
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * layout.dbu - 2 * edge
height = die.height() * layout.dbu - 2 * edge
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
instance.flatten()
layout.cleanup()

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"wrote {output}: top {top.name}, die {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um, seal ring {width:.1f} x {height:.1f} um")
