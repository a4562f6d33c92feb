"""Layout picture of a placed or routed level."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]
extra_lefs = [os.path.abspath(name) for name in sys.argv[3:]]

# read the DEF with the kit's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeregfile_64x64.lef",
    )
] + extra_lefs
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# show cell outlines, pins and the supply straps
view.clear_layers()
layout = view.active_cellview().layout()
colors = {"OUTLINE": 0x2040c0, "M2": 0x9090c0, "M3": 0x80b0b0, "M4": 0xc0a000, "M5": 0x30a030,
          "M6": 0xa03030, "M7": 0x8030a0}
for info in layout.layer_infos():
    if info.name not in colors:
        continue
    name = info.name
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1200
height = max(300, min(1100, int(width * box.height() / box.width()) + 60))
view.save_image(png_file, width, height)
print(f"wrote {png_file}")
