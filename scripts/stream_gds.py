# ===========================================================================
# stream_gds.py : final DEF and kit cell GDS merged into one GDS
# ===========================================================================
# Run as: klayout -b -r scripts/stream_gds.py -rd NAME=VALUE ...
# with tech_file, lef_files, gds_files, black_boxes, def_file, top, gds_file.

import os
import re

import pya


# KLayout ends with exit code 0 after sys.exit, so a fault leaves by os._exit.
def stop(message):
    print(f"stream_gds: {message}", flush=True)
    os._exit(1)


def words(text):
    return [word for word in text.split() if word]


# ---------------------------------------------------------------------------
# DEF with the kit's layer map
# ---------------------------------------------------------------------------
# The LEF files are named in full, because the technology file's own paths
# count from the DEF's folder and vias go missing without a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = words(lef_files)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    stop(f"no cell {top} in {def_file}")

# ---------------------------------------------------------------------------
# Cells from the kit's GDS
# ---------------------------------------------------------------------------
# Every cell below the top loses its LEF abstract and takes the drawing of
# the kit's GDS. Vias of the DEF stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in words(gds_files):
    layout.read(gds)

# ---------------------------------------------------------------------------
# Top cell alone
# ---------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# The SRAMs have no drawing in the kit, so they stay empty black boxes.
allowed_empty = re.compile("|".join(f"^{name}$" for name in words(black_boxes)) or "^$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no drawing in the GDS files")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    stop(f"{errors} faults, no GDS written")

result.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {result.cells()} cells")
