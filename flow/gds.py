# ==============================================================================
# gds.py: final DEF to GDS with the kit's cell layouts
# ==============================================================================

import os

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
macro = globals().get("macro", "RM_IHPSG13_1P_512x32_c2_bm_bist")

lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/{macro}.lef",
]
cell_gds_files = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_sram/gds/{macro}.gds",
]

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------
# The platform's layer map and LEFs are given by absolute path. Relative ones
# are taken from the DEF's folder, and the vias are then lost with a warning.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = f"{platform}/sg13g2.map"
config.read_lef_with_def = False
config.read_all_layers = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

cell_layouts = []
for path in cell_gds_files:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Every placed master must come from a cell GDS, never from its LEF outline.
known = set()
for cell_layout in cell_layouts:
    known.update(cell.name for cell in cell_layout.each_cell())
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_") and name not in known:
        missing.add(name)
if missing:
    raise RuntimeError(f"no layout for {', '.join(sorted(missing))}")

# Some of the macro's own subcells are empty in the kit's GDS, so only the
# placed masters are held to having a layout.
masters = {instance.cell.name: instance.cell for instance in top.each_inst()}
empty = [name for name, cell in masters.items() if cell.is_empty()]
if empty:
    raise RuntimeError(f"empty cells {', '.join(sorted(empty)[:10])}")

layout.write(gds)
print(f"gds.py: {top.name} written to {gds} with {top.child_instances()} instances")
