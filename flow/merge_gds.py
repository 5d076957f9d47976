import pya

# layouts of the standard cells and the SRAM take the place of their LEF views
cell_layouts = []
for path in layouts.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.dbu = 0.001

layout = pya.Layout()
layout.read(design, options)

# every instance must have found its layout, or the GDS would hold abstracts; vias are drawn from the LEF
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in top]}")
names = set()
for cell_layout in cell_layouts:
    names |= {cell.name for cell in cell_layout.each_cell()}
children = {layout.cell(index).name for index in top[0].each_child_cell()}
missing = sorted(name for name in children - names if not name.startswith("VIA_"))
if missing:
    raise RuntimeError(f"cells without a layout: {missing}")

layout.write(output)
print(f"merge_gds: {top[0].name} with {top[0].child_instances()} instances written to {output}")
