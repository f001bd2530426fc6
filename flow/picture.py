# ==============================================================================
# picture.py: layout picture from a stage DEF
# ==============================================================================

import os

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
macro = globals().get("macro", "RM_IHPSG13_1P_512x32_c2_bm_bist")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/{macro}.lef",
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_lef_pins = False

# Cells are drawn from their LEF shapes. Without this they stay empty, because
# the macros name a GDS cell that is not loaded.
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
for name in ("grid-visible", "text-visible", "cell-box-visible", "ghost-cells-visible"):
    view.set_config(name, "false")

# Pin shapes and Metal1 are hidden. On a routed DEF (-rd outlines=0) the cell
# outlines go too, because the fillers close every row and cover the wiring.
show_outlines = globals().get("outlines", "1") != "0"
layer = view.begin_layers()
while not layer.at_end():
    source = layer.current().source
    if ".PIN" in source or source.startswith("Metal1") or ".OBS" in source:
        layer.current().visible = False
    if source.startswith("OUTLINE") and not show_outlines:
        layer.current().visible = False
    layer.next()

view.zoom_fit()
view.save_image(png, 800, 500)
