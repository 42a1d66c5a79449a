# Chip GDS from the final DEF: the kit's cell, I/O and SRAM layouts, and a bond pad on every pad
# Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd design=DEF -rd output=GDS
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

lefs = [f"{refs}/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{refs}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{refs}/sg13g2_io/lef/sg13g2_io.lef"]
lefs += [f"{refs}/sg13g2_sram/lef/{name}.lef" for name in srams]
cell_layouts = [f"{refs}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
                f"{refs}/sg13g2_io/gds/sg13g2_io.gds"]
cell_layouts += [f"{refs}/sg13g2_sram/gds/{name}.gds" for name in srams]

# DEF with the kit's layer map
# LEF paths are given in full, since a technology's LEF paths would count from the DEF's folder.
options = pya.Technology.technology_by_name("sg13g2").load_layout_options
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell layouts
# The abstracts that the DEF brought are emptied, and the kit's layouts fill the cells of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).bbox().empty()})
if empty:
    print(f"GDS ERROR: no layout for {', '.join(empty)}")
    sys.exit(1)

# Bond pads
# The kit's bond pad sits outside each pad cell, centred on the pin at its outer edge. It stands 8 um
# off the pad cell, joined by a stub of its own width on every bond pad layer, because the metal that
# leaves a bond pad must run at least 7 um (Pad.fR) before it meets the pad cell.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("bondpad")
bond_pad = layout.add_pcell_variant(library, declaration.id(), {"diameter": "70u", "shape": "square"})
bond_pad_side = 70.0
exit_length = 8.0
exit_layers = [(30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
pad_count = 0
for instance in top.each_inst():
    if not instance.cell.name.startswith("sg13g2_IOPad"):
        continue
    outside = pya.DBox(5.0, -exit_length - bond_pad_side, 5.0 + bond_pad_side, -exit_length)
    top.insert(pya.DCellInstArray(bond_pad, pya.DTrans(outside.transformed(instance.dcplx_trans).center() - pya.DPoint())))
    stub = pya.DBox(5.0, -exit_length, 5.0 + bond_pad_side, 0.0).transformed(instance.dcplx_trans)
    for layer in exit_layers:
        top.shapes(layout.layer(*layer)).insert(stub)
    pad_count += 1
print(f"GDS {pad_count} bond pads")

# Only the chip's own tree is written, without the kit's gallery cells
chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top.name)
chip_top.copy_tree(top)
save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(output, save)
print(f"GDS wrote {output}: {chip_top.bbox().width() * chip.dbu:.2f} x {chip_top.bbox().height() * chip.dbu:.2f} um")
