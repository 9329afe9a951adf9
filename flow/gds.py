# ============================================================================
# gds.py  GDS merge of the final DEF with the kit's cell layouts
# ============================================================================

import os

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
# The technology's map file gives the GDS numbers of shapes, pins (datatype 2)
# and pin labels (25). A relative path counts from the DEF's folder, where
# KLayout would not find it.
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.environ["LAYER_MAP"]),
                                              options.lefdef_config.map_file)

layout = db.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.top_cell()

# Cell layouts replace the abstracts that the DEF brought
for path in os.environ["CELL_GDS"].split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)

# Every cell that the layout places must have received its layout; empty
# cells inside the SRAM's own library are the kit's.
placed = {instance.cell.name for instance in top.each_inst()}
missing = [name for name in placed if layout.cell(name).is_empty() and not name.startswith("VIA")]
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

layout.write(os.environ["FINAL_GDS"])
print(f"gds: {top.name} written to {os.environ['FINAL_GDS']}")
