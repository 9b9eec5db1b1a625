# ============================================================================
# gds_merge.py
# Top GDS from the final DEF, cell layouts and slice GDS
# ============================================================================

# klayout -zz -rd def=FINAL.def -rd out=TOP.gds -rd platform=DIR
#   -rd slice_lef=SLICE.lef -rd slice_gds=SLICE.gds -r gds_merge.py
import glob
import os
import sys

import klayout.db as db

platform = globals()["platform"]
def_file = globals()["def"]
out_file = globals()["out"]
slice_lef = globals()["slice_lef"]
slice_gds = globals()["slice_gds"]

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    + [os.path.abspath(slice_lef)]
)
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
cells = db.Layout()
for path in [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]:
    cells.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name == "sf_slice":
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

unexpected = [name for name in missing if not name.startswith(("VIA_", "via", "Via"))]
if unexpected:
    sys.stderr.write("gds_merge: no layout for " + ", ".join(sorted(set(unexpected))) + "\n")
    os._exit(1)

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The abstract gives way to the slice's own GDS. Its shapes are copied, and
# its instances point at this layout's cells of the same name, so that each
# standard cell stays a single cell of the kit's layout.
slice_layout = db.Layout()
slice_layout.read(slice_gds)
slice_top = slice_layout.cell("sf_slice")
if slice_top is None:
    sys.stderr.write("gds_merge: %s has no cell sf_slice\n" % slice_gds)
    os._exit(1)

target = layout.cell("sf_slice")
target.clear()
target.copy_shapes(slice_top)


def local_cell(source):
    cell = layout.cell(source.name)
    if cell is None:
        cell = layout.create_cell(source.name)
        cell.copy_tree(source)
    return cell


scale = slice_layout.dbu / layout.dbu
for instance in slice_top.each_inst():
    cell_array = instance.cell_inst.dup()
    cell_array.cell_index = local_cell(slice_layout.cell(instance.cell_index)).cell_index()
    if scale != 1.0:
        cell_array.transform(db.ICplxTrans(scale))
    target.insert(cell_array)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pin shapes come out on the pin datatype only; they are copied onto the
# drawn metal so that the checks see metal there
for number in range(1, 10):
    layer = 10 * number if number > 1 else 19
    pin = layout.find_layer(layer, 251)
    if pin is None:
        continue
    drawn = layout.layer(layer, 0)
    top.shapes(drawn).insert(top.shapes(pin))

layout.write(out_file)
print("gds_merge: wrote %s" % out_file)
