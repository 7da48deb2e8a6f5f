import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
def_file, picture = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
                    f"{platform}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
                    f"{platform}/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
                    f"{sram_kit}/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"] + [os.path.abspath(path) for path in sys.argv[3:]]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_inst_names = True
config.instance_property_name = "name"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# a plain drawing: cells, macros, pins and the chosen wiring layers, without names
drawing = db.Layout()
drawing.dbu = source.dbu
canvas = drawing.create_cell("view")
wiring = os.environ.get("PICTURE_WIRES", "").split()
names = ["die", "cells", "macros", "pins", "spares", "marked"] + wiring
# cells whose names start with this prefix, such as an ECO's, drawn like spares
marked = os.environ.get("PICTURE_MARK")
kinds = {name: drawing.layer(index, 0) for index, name in enumerate(names, 1)}
canvas.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    child = instance.cell
    if not child.name.startswith(("sg13g2_", "RM_", "desync_")):
        continue
    box = instance.bbox()
    large = box.width() * source.dbu > 50 and box.height() * source.dbu > 50
    canvas.shapes(kinds["macros" if large else "cells"]).insert(box)
    # spare cells, drawn larger so that their clusters show at the picture's scale
    if str(instance.property("name") or "").startswith("spare_"):
        canvas.shapes(kinds["spares"]).insert(box.enlarged(round(4 / source.dbu)))
    if marked and str(instance.property("name") or "").startswith(marked):
        canvas.shapes(kinds["marked"]).insert(box.enlarged(round(2 / source.dbu)))
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    name = info.name or ""
    if name.endswith(".PIN") and not name.startswith("TopMetal"):
        canvas.shapes(kinds["pins"]).insert(top.shapes(layer_index))
    elif name in wiring:
        canvas.shapes(kinds[name]).insert(top.shapes(layer_index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(drawing)
view.select_cell(view.cellview(cellview).layout().cell("view").cell_index(), cellview)
styles = {"die": (0x000000, 1), "cells": (0x9ab8d8, 0), "macros": (0x505050, 2), "pins": (0xd03020, 0),
          "spares": (0xe65100, 0), "marked": (0xc2185b, 0)}
palette = [0x2e7d32, 0xf9a825, 0x6a1b9a, 0xc62828, 0x00838f, 0x000000]
for position, name in enumerate(wiring):
    styles[name] = (palette[position % len(palette)], 1)
for name, (colour, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{names.index(name) + 1}/0@{cellview + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("cell-box-visible", "false")
if os.environ.get("PICTURE_AREA"):
    left, bottom, right, top_edge = (float(value) for value in os.environ["PICTURE_AREA"].split())
    view.zoom_box(db.DBox(left, bottom, right, top_edge))
else:
    view.zoom_fit()
view.save_image(picture, 1400, 1400)
