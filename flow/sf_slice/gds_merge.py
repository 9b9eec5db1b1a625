# ============================================================================
# gds_merge.py
# Slice GDS from the final DEF and cell layouts
# ============================================================================

# klayout -zz -rd def=FINAL.def -rd out=SLICE.gds -rd platform=DIR -r gds_merge.py
import glob
import os
import sys

import klayout.db as db

platform = globals()["platform"]
def_file = globals()["def"]
out_file = globals()["out"]

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LR]_1x_220121a.lef"))
) + [os.path.join(platform, "lef", "fakeram7_64x256.lef")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each placed cell's abstract is replaced by the kit's layout; the SRAM has
# none and stays an empty box
cells = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LR]_220121a.gds"))):
    cells.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# Vias that the DEF reader makes are cells of their own and stay as read
unexpected = [name for name in missing if not name.startswith(("fakeram", "VIA_", "via"))]
if unexpected:
    sys.stderr.write("gds_merge: no layout for " + ", ".join(sorted(set(unexpected))) + "\n")
    os._exit(1)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pin shapes come out on the pin datatype only; they are copied onto the
# drawn metal so that the top's wires and the checks see metal there
for number in range(1, 10):
    layer = 10 * number if number > 1 else 19
    pin = layout.find_layer(layer, 251)
    if pin is None:
        continue
    drawn = layout.layer(layer, 0)
    top.shapes(drawn).insert(top.shapes(pin))

layout.write(out_file)
print("gds_merge: wrote %s" % out_file)
