import pya

# LAYOUT FROM THE DEF
# The LEFs are given by full path, since the technology file's LEF paths count from
# wherever the DEF lies. The top's vias get a prefix of their own, so that none of
# them shares a name with a via of the slice's layout.
via_prefix = "VIA_TOP_"
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.via_cellname_prefix = via_prefix
# The kit's and the slice's layouts are drawn on a 0.25 nm grid, and cells copied
# onto a coarser one would be rounded.
options.lefdef_config.dbu = 0.00025

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

placed = [cell for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)]
for cell in placed:
    cell.clear()

# SLICE
# The slice's own layout fills the emptied abstract of the same name, with the kit
# cells and vias beneath it.
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
slice_top = slice_layout.top_cell()
slice_cell = layout.cell(slice_top.name)
if slice_cell is None:
    raise RuntimeError("gds: the DEF places no %s" % slice_top.name)
slice_cell.copy_tree(slice_top)

# KIT CELLS
# Every other placed cell takes the kit's layout of its name. A cell that the kit's
# files lack would keep nothing, so it stops the merge.
kit_cells = {}
kit_layouts = []
for path in cells.split():
    kit = pya.Layout()
    kit.read(path)
    kit_layouts.append(kit)
    for cell in kit.each_cell():
        kit_cells.setdefault(cell.name, cell)

missing = sorted(cell.name for cell in placed
                 if cell.name != slice_top.name and cell.name not in kit_cells)
if missing:
    raise RuntimeError("gds: no layout for %d cells: %s" % (len(missing), ", ".join(missing[:10])))

for cell in placed:
    if cell.name != slice_top.name:
        cell.copy_tree(kit_cells[cell.name])

# The writer stamps every cell and the library with the time of writing. Those
# stamps are left out, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("gds: %s with %d cells under %s" % (out, layout.cells() - 1, top.name))
