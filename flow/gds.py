import os
import sys

import klayout.db as db


def environment(name, default):
    value = os.environ.get(name, "")
    return value if value else default


design = environment("DESIGN_NAME", "passaic_mfr")
flow_home = environment("FLOW_HOME", "/opt/orfs/flow")
platform = environment("PLATFORM_DIR", os.path.join(flow_home, "platforms", "ihp-sg13g2"))
pdk_root = environment("PDK_ROOT", "/opt/pdk")
sram = "RM_IHPSG13_1P_512x32_c2_bm_bist"
sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
final = os.path.join(environment("RESULTS_DIR", "build/flow"), "final")
def_file = os.path.join(final, design + ".def")
gds_file = os.path.join(final, design + ".gds")

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram + ".lef"),
]
cell_gds = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram + ".gds"),
]

# reader settings from the platform's technology file
# Its LEF and map paths are relative, and KLayout reads them from the DEF's
# folder, where the vias would be lost with only a warning. Every path is
# therefore given in full.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform, os.path.basename(lefdef.map_file))
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = cell_gds

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"gds: {def_file} has no top cell {design}")

# every cell below the top comes from the cell layouts, or is a via
cells = db.Layout()
for path in cell_gds:
    cells.read(path)
names = [layout.cell(index).name for index in top.called_cells()]
missing = [name for name in names if not name.startswith("VIA_") and cells.cell(name) is None]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# The map puts pin shapes on datatype 2 and their labels on 25, where the kit's
# decks look for them, so no pin layer is copied. The date records are written
# as zero, so that a rebuild of the same layout gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file} from {def_file}, {len(names)} cells below {design}")
