# GDS of the routed block: the DEF streamed with the kit's layer map, every
# cell abstract replaced by the cell's own layout, and pin shapes also drawn
# as metal so that DRC and extraction see them.
#
# klayout -b -r flow/gds.py -rd def_in=DEF -rd gds_out=GDS -rd lefs="A B" -rd cells="C D" -rd layer_map=MAP

import klayout.db as db

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.produce_pins = True
lefdef.produce_labels = True

layout = db.Layout()
layout.read(def_in, options)
top = layout.top_cell()

# Cell layouts. Each abstract that the DEF placed is emptied and filled
# with the kit's layout of the same name.
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith(lefdef.via_cellname_prefix)}
found = set()
for path in cells.split():
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in placed and cell.name not in found:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
missing = sorted(placed - found)
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Pins. The kit reads a pin's metal on datatype 0 and its label on 25, so
# each pin shape on datatype 2 is copied to 0 as well.
for info in list(layout.layer_infos()):
    if info.datatype == 2:
        pin_layer = layout.layer(info)
        drawing = layout.layer(db.LayerInfo(info.layer, 0))
        top.shapes(drawing).insert(top.shapes(pin_layer))

# No write time in the library header, so that a rebuild from the same DEF
# gives the same GDS byte for byte and the release checksums repeat.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print(f"gds: {len(found)} cell layouts, top {top.name}, written to {gds_out}")
