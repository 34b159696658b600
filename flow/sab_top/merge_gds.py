# ============================================================================
# merge_gds.py  Top GDS from the DEF, cell layouts and block GDS
# ============================================================================

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Settings from the command line
# ----------------------------------------------------------------------------
top_name = globals()["top"]
def_file = globals()["def"]
lef_files = [os.path.abspath(name) for name in globals()["lefs"].split()]
block_files = globals()["blocks"].split()
cell_files = globals()["cells"].split()
may_be_empty = re.compile(globals().get("empty", "^$"))
out_file = globals()["out"]
tech_file = globals()["tech"]


def same_drawing(first, second):
    """Whether two cells draw the same shapes on every layer."""
    layout = first.layout()
    for layer in layout.layer_indexes():
        here = pya.Region(first.begin_shapes_rec(layer))
        there = pya.Region(second.begin_shapes_rec(layer))
        if not (here ^ there).is_empty():
            return False
    return True


def move_instances(layout, old, new):
    """Points every instance of cell old at cell new."""
    for parent in list(old.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = new.cell_index()


# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------
# The reader takes LEF paths relative to the DEF's folder, so they are made
# absolute here, or the vias and the block abstracts would be lost.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
for file_name in cell_files:
    layout.read(file_name)

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# A block's GDS holds its own copies of the kit cells and vias. Each copy
# that draws the same as the top's own is dropped, and the block keeps any
# that differs under a new name.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for file_name in block_files:
    layout.read(file_name, block_options)

renamed = [cell for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name)]
kept = []
for cell in renamed:
    base = layout.cell(re.sub(r"\$\d+$", "", cell.name))
    if base is None:
        continue
    if base.bbox().empty():
        name = base.name
        move_instances(layout, base, cell)
        layout.delete_cell(base.cell_index())
        cell.name = name
    elif same_drawing(base, cell):
        move_instances(layout, cell, base)
        layout.delete_cell(cell.cell_index())
    else:
        kept.append(cell.name)
for name in kept:
    print(f"merge: the block's {name} differs from the top's cell and stays apart")

# ----------------------------------------------------------------------------
# Top cell tree alone
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

faults = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.bbox().empty():
        continue
    if may_be_empty.match(cell.name):
        print(f"merge: {cell.name} has no layout, as allowed")
    else:
        print(f"merge: {cell.name} has no layout")
        faults += 1

result.write(out_file)
print(f"merge: wrote {out_file} with {result.cells()} cells")
sys.exit(1 if faults else 0)
