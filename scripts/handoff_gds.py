# ============================================================================
# handoff_gds.py
# Top cell, layers and outline of the hand-off GDS
# ============================================================================

# klayout -zz -rd gds=TOP.gds -rd lef=TOP.lef -rd platform=DIR -r handoff_gds.py
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

gds_file = globals()["gds"]
lef_file = globals()["lef"]
platform = globals()["platform"]
failures = []

# ----------------------------------------------------------------------------
# Layer names from the platform's layer properties
# ----------------------------------------------------------------------------
names = {}
for entry in tree.parse(os.path.join(platform, "KLayout", "asap7.lyp")).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    name = entry.findtext("name") or ""
    match = re.match(r"(\d+)/(\d+)", source)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split("/", 1)[-1].split()[1:])

# ----------------------------------------------------------------------------
# Top cell and hierarchy
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)

tops = [cell.name for cell in layout.top_cells()]
print("top cells: " + ", ".join(tops))
if tops != ["argus_sf"]:
    failures.append("top cells are %s, not argus_sf alone" % ", ".join(tops))

top = layout.cell("argus_sf")
if top is not None:
    slices = sum(1 for instance in top.each_inst() if instance.cell.name == "sf_slice")
    print("FIGURE gds_slices %d" % slices)
    if slices != 8:
        failures.append("%d sf_slice instances in argus_sf, not 8" % slices)

    box = top.dbbox()
    print("FIGURE gds_outline_um %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef_file).read(), re.M)
    if not size:
        failures.append("no SIZE in %s" % lef_file)
    elif (abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3
          or abs(box.width() - float(size.group(1))) > 1e-3
          or abs(box.height() - float(size.group(2))) > 1e-3):
        failures.append("outline %s differs from the abstract's %s x %s" % (box, size.group(1), size.group(2)))

for name in ("sf_slice", "fakeram7_64x256"):
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        failures.append("cell %s is missing or empty" % name)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print("FIGURE gds_layers %d" % len(layers))
for layer, datatype in layers:
    print("layer %3d/%-3d %s" % (layer, datatype, names.get((layer, datatype), "")))
for metal in range(1, 10):
    if not any(names.get(key) == "M%d drawing" % metal for key in layers):
        failures.append("no M%d drawing layer" % metal)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for failure in failures:
    print("check_gds: " + failure)
if failures:
    sys.stdout.flush()
    os._exit(1)
print("check_gds: pass")
