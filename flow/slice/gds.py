import pya

# LAYOUT FROM THE DEF
# The technology file's LEF paths count from wherever the DEF lies, so the LEFs are
# given by full path here. Without them the routed vias vanish with only a warning.
via_prefix = "VIA_"
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.via_cellname_prefix = via_prefix

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# KIT CELLS
# The DEF reader draws each cell from its LEF abstract. Those abstracts are emptied,
# and the kit's own layouts are read into the same cells by name. A cell that the
# kit's files lack would keep its abstract, so it stops the merge.
kit_names = set()
for path in cells.split():
    kit = pya.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())

placed = [cell for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)]
missing = sorted(cell.name for cell in placed if cell.name not in kit_names)
if missing:
    raise RuntimeError("gds: no layout for %d cells: %s" % (len(missing), ", ".join(missing[:10])))

for cell in placed:
    cell.clear()
for path in cells.split():
    layout.read(path)

# Kit cells that the slice does not use arrive as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The writer stamps every cell and the library with the time of writing. Those
# stamps are left out, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("gds: %s with %d cells under %s" % (out, layout.cells() - 1, top.name))
