# ============================================================================
# stream_gds.py : routed DEF merged with the kit's cell GDS
# ============================================================================

import sys

import klayout.db as db

(design, def_file, technology_file, lef_list, gds_list, gds_file) = sys.argv[1:7]
lef_files = lef_list.split()
gds_files = gds_list.split()

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere would silently lose every signal via. The LEF list is
# therefore replaced by absolute paths.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: no cell {design} in {def_file}")

via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")}
via_instances = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)

# ----------------------------------------------------------------------------
# Cells from the kit's GDS
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in gds_files:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell()
           if cell.name != design and cell.parent_cells() == 0]

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

print(f"stream_gds: {via_instances} vias of {len(via_cells)} kinds")
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells without layout: {' '.join(empty[:10])}")
if orphans:
    sys.exit(f"stream_gds: orphan cells {' '.join(orphans[:10])}")
if via_instances == 0:
    sys.exit("stream_gds: no via shapes were read from the DEF")

merged.write(gds_file)
print(f"stream_gds: wrote {gds_file}, {sum(1 for _ in merged.each_cell())} cells")
