# Bromo-RTE GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]
cell_layouts = [
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Read the DEF with the kit's technology and layer map. Name every LEF by its full
# path, because the kit's .lyt counts its LEF paths from the DEF's folder, and a DEF
# read from elsewhere would lose its vias with a warning only.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821, given by klayout -rd
top = layout.cell("bromo_rte")
print(f"gds: read {in_def}, {layout.cells()} cells")  # noqa: F821

# Empty the cells that the DEF drew from LEF, keeping its vias, and read the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# Copy the design's own tree, leaving the libraries' unused cells behind
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell("bromo_rte")
merged_top.copy_tree(top)

# Check that only the memories, which have no layout in the kit, stay empty
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if cell.name.startswith("fakeram_"):
            print(f"gds: {cell.name} kept as an empty box, the kit has no layout for it")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed in the design")
        errors += 1

merged.write(out_gds)  # noqa: F821
print(f"gds: wrote {out_gds}, {merged.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
