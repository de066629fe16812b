# ==============================================================================
# layout_picture.py    PNG of a placed DEF or a GDS
# ==============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd png=FILE [-rd width=1200]

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
width = int(width) if "width" in globals() else 1200

options = pya.LoadLayoutOptions()
if layout.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
    lefdef.produce_cell_outlines = True
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
