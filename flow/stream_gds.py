# GDS from the final DEF and the kit's cell and SRAM layouts
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
srams = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
lefs = [os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
        os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
lefs += [os.path.join(refs, "sg13g2_sram/lef", name + ".lef") for name in srams]
layouts = [os.path.join(refs, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
layouts += [os.path.join(refs, "sg13g2_sram/gds", name + ".gds") for name in srams]

# Reader options from the kit's technology, with the LEF files given by absolute path: the
# technology's own LEF list counts from the DEF's folder and loses the vias when streamed from
# elsewhere. The kit's layer map puts pins on datatype 2 and their labels on 25.
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

# Only the cells under the top go out, and every one must have a layout.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != design]
# The SRAM layouts hold some empty placeholder cells of their own.
empty = [name for name in empty if not name.startswith("RM_IHPSG13_") or name in srams]
if empty:
    print("stream_gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)
output.write(gds_file)
print("stream_gds: wrote " + gds_file)
