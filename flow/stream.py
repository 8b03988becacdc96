# Layout stream with the cells' layouts

import fnmatch
import sys

import pya

lef_files = lefs.split()
gds_files = cells.split()
empty_patterns = empty.split()

# Read the DEF with the platform's layer map and LEF views
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"stream: {layout_def} has top cell {top.name} and {layout.cells()} cells")

# Empty every cell but the top and the DEF's vias, so that the libraries fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the cells' layouts into the same cells
for path in gds_files:
    layout.read(path)
    print(f"stream: read {path}")

# Keep the top and what it places, with the cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(layout.cell(top.name))

# Stop on a cell without layout, unless it may be empty
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        missing.append(cell.name)
if missing:
    print(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

result.write(out)
print(f"stream: wrote {out} with {result.cells()} cells")
