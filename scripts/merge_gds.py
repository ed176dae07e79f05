# GDS merge

import re
import sys

import pya


def fail(text):
    print(f"merge_gds: FAILED: {text}")
    sys.exit(1)


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


# Read the routed DEF with the technology's layer map and our own LEF list.
# The LEF paths inside the technology file are relative and would lose the vias.
lef_files = lef_files.split()
cell_gds_files = cell_gds_files.split()
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
print(f"merge_gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: top cell {top.name}, {layout.cells()} cells")

# Empty the cells that the libraries define, so that their drawn layout replaces the LEF view
macros = set()
for path in lef_files:
    macros |= lef_macros(path)
library_cells = set()
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    library_cells |= {cell.name for cell in library.each_cell()}

used = [cell for cell in layout.each_cell() if cell.name in macros]
for cell in used:
    cell.clear()
print(f"merge_gds: {len(used)} library cells in use")

for path in cell_gds_files:
    print(f"merge_gds: merging {path}")
    layout.read(path)

# Keep cells without a layout only where they are allowed to stay black boxes
allowed = re.compile(allow_empty)
black_boxes = []
for cell in used:
    if cell.name in library_cells:
        continue
    if not allowed.fullmatch(cell.name):
        fail(f"cell {cell.name} has no layout")
    black_boxes.append(cell.name)
print(f"merge_gds: black boxes {' '.join(sorted(black_boxes)) or 'none'}")

# Drop cells of the libraries that the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after the merge")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
