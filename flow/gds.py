# GDS of the routed tile
import os
import sys
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
run = os.environ["RUN"]
top_name = "llc_tile"

# Read the DEF with the kit's layer map and LEFs
# The LEFs are given by absolute path. The technology file names them
# relative to the DEF's folder, and a DEF read from elsewhere then loses its
# vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [f"{platform}/lef/{name}.lef" for name in ("fakeram7_256x256", "fakeram7_2048x39", "fakeram_256x128")]

layout = db.Layout()
print(f"gds: reading {run}/final.def")
layout.read(f"{run}/final.def", options)

# Empty every cell but the top and the vias, then read the cells' layout
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    print(f"gds: merging the {vt} cell library")
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Keep the top and what it instantiates
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(layout.cell(top_name))

# The kit ships no layout for the fakeram macros, so they stay empty cells
# and the checks treat them as black boxes. Any other empty cell is an error.
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"gds: error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: cell {cell.name} is not placed in {top_name}")
        errors += 1

streamed.write(f"{run}/final.gds")
print(f"gds: wrote {run}/final.gds with {streamed.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
