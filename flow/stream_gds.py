# GDS of either level: the partition with its cell library, the top with the partition's own
# layout as well

# Run as: klayout -zz -rd design_name=TOP -rd in_def=DEF -rd block_files="GDS ..."
#   -rd cell_files="GDS ..." -rd tech_file=LYT -rd allow_empty=REGEX -rd rename_vias=1|0
#   -rd out_file=GDS -r THIS
#
# The file is written without time stamps, so that two streams of the same DEF give the same
# bytes: the top's sign-off ties each partition to the checksum of the GDS that the partition's
# own sign-off read, and a rebuild must not break that tie.
#
# The blocks' GDS files already hold the standard cells and the vias that the blocks use.
# Read with the default conflict rule, each shared cell would get its shapes twice, and
# sign-off's lvs then finds the block not drawn as in its own GDS. A via of the same name may
# also differ between the levels, since each level's grid generator sizes its own vias, and a
# merged via then bends the metal around it. The top's own vias are therefore renamed after
# the top, and every file is read with cells of the same name overwritten, the cell library
# last, so that each block keeps the cell names of its own GDS.

import re
import sys

import pya

errors = 0


def fail(message):
    global errors
    print(f"stream: ERROR {message}")
    errors += 1


# read the routed DEF with the technology's LEF files
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# Empty every abstract that the DEF brought, and keep the vias and fill that it drew itself.
# At the top (rename_vias=1) those take the top's name, so that they differ from the
# partition's vias of the same name.
try:
    rename = rename_vias != "0"
except NameError:
    rename = True
renamed = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        if rename:
            cell.name = f"{design_name}_{cell.name}"
            renamed += 1
        continue
    cell.clear()
print(f"stream: {renamed} vias of {design_name} renamed")

# blocks first, then the cell library
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_files.split():
    print(f"stream: block layout {path}")
    layout.read(path, options)
for path in cell_files.split():
    print(f"stream: cell library {path}")
    layout.read(path, options)

# keep the top's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(layout.cell(design_name))

# Every cell must have a layout, except those that allow_empty names.
pattern = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if pattern is not None and pattern.match(cell.name):
            print(f"stream: {cell.name} has no layout and is allowed to stay empty")
        else:
            fail(f"{cell.name} has no layout")
    if cell.name != design_name and cell.parent_cells() == 0:
        fail(f"{cell.name} is placed nowhere")

if errors:
    print(f"stream: {errors} errors, no GDS written")
    sys.exit(1)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"stream: wrote {out_file}")
