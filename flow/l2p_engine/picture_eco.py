# l2p_engine patch picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, bank_lef, edits_file, spares_file, png_whole, png_patch = sys.argv[1:7]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Collect the patch's nets and spares
nets = set()
with open(edits_file) as edits:
    for line in edits:
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or plain for braced, plain in words]
        if words[:1] == ["eco_new_net"]:
            nets.add(words[1])
        elif words[:1] == ["eco_connect"]:
            nets.add(words[3])
with open(spares_file) as listed:
    spares = {line.strip() for line in listed if line.strip() and not line.startswith("#")}
if not nets or not spares:
    sys.exit(f"picture_eco: no net or spare in {edits_file}")
print(f"Patch: {len(nets)} nets, {len(spares)} spares")

# Read the patched top with net names on its wires
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
] + [os.path.abspath(bank_lef)]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
lefdef.produce_inst_names = True
print(f"Reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Gather the patch's wires, widened so that they show at full-die scale
wires = db.Region()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.property("net") in nets:
            wires.insert(shape.polygon)
if wires.is_empty():
    sys.exit("picture_eco: no wire of the patch's nets was found in the DEF")
marked = layout.layer(db.LayerInfo(300, 0, "patch wires"))
top.shapes(marked).insert(wires.merged().sized(1500))

# Box the spares that the patch takes
boxes = layout.layer(db.LayerInfo(301, 0, "used spares"))
found = db.Region()
for instance in top.each_inst():
    # The reader keeps the instance name under property key 1
    if instance.property(1) in spares:
        found.insert(instance.bbox().enlarged(6000))
top.shapes(boxes).insert(found)
if found.count() != len(spares):
    sys.exit(f"picture_eco: {found.count()} of {len(spares)} spares found in the DEF")
area = wires.bbox() + found.bbox()
print(f"Patch wires over {area.width() / 1000:.1f} x {area.height() / 1000:.1f} um")

# Show partitions, SRAMs and signal wires dimmed, the patch on top
shown = [
    ("17/3", 0xb0b0b0, 0xe8e8e8, 1),
    ("9/0", 0xc8d8c8, 0xe0ece0, 1),
    ("11/0", 0xd8c8d8, 0xece0ec, 1),
    ("13/0", 0xc8d0d8, 0xe0e8ec, 1),
    ("15/0", 0xe0c890, 0xf4e4c0, 1),
    ("13/3", 0x808080, 0xa0a0a0, 1),
    ("300/0", 0xd00000, 0xff2020, 0),
    ("301/0", 0x0030c0, 0x0030c0, 1),
]
view.clear_layers()
for source, frame, fill, pattern in shown:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Write the whole die and the patch's region
view.zoom_fit()
view.save_image_with_options(png_whole, 800, 700, 1, 1, 0, db.DBox(), False)
print(f"Wrote {png_whole} ({os.path.getsize(png_whole)} bytes)")
region = area.enlarged(40000).to_dtype(layout.dbu)
view.save_image_with_options(png_patch, 800, 700, 1, 1, 0, region, False)
print(f"Wrote {png_patch} ({os.path.getsize(png_patch)} bytes)")
