# GDS of a dwb layout: the DEF streamed with the platform's layer map and the
# standard cells' own layouts merged in
#   klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR
# The SRAM macros have no layout in the kit, so their cells stay empty and
# are read as black boxes.

import os
import re
import sys

import pya

black_boxes = re.compile(r"^(fakeram|fakeregfile)")


def fail(message):
    # KLayout turns sys.exit into a silent return, so the exit status is set directly
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")

# The technology file lists its LEFs relative to the DEF's folder, so the
# LEFs are named here in full instead.
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_128x64")]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Cell layouts replace the LEF views of the same name
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
for path in cell_gds:
    if not os.path.isfile(path):
        fail(f"missing cell library {path}")
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, cell_options)

# Macros without a layout are emptied; a standard cell without one is an error.
# The remaining cells are the vias that the DEF reader builds.
standard_cells = {name for name in used if re.search(r"_ASAP7_75t_(L|R|SL)$", name)}
missing = sorted(standard_cells - drawn)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
for name in sorted(used):
    if black_boxes.match(name):
        layout.cell(name).clear()
        print(f"black box: {name}")

# Cells of the libraries that the design does not use are dropped
for cell in list(layout.each_cell()):
    if cell.is_top() and cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(used)} cells used")
