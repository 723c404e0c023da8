# Top level GDS merge
#
# Puts each hardened block's own layout into the streamed top, in place of
# the empty cell that the stream leaves for it. Cells that the block shares
# with the top (the kit's cells) are read again from the block's file, which
# holds the same layouts.
#
# klayout -b -rd top_gds=... -rd block_gds="..." -rd design=... -rd out_gds=... -r top_merge_gds.py

import sys

import pya

layout = pya.Layout()
layout.read(top_gds)  # noqa: F821
if layout.cell(design) is None:  # noqa: F821
    print(f"merge: no cell {design} in {top_gds}")  # noqa: F821
    sys.exit(1)

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for block_gds_file in block_gds.split():  # noqa: F821
    block_layout = pya.Layout()
    block_layout.read(block_gds_file)
    block_tops = [cell.name for cell in block_layout.top_cells()]
    if len(block_tops) != 1:
        print(f"merge: {block_gds_file} has {len(block_tops)} top cells, not one")
        sys.exit(1)
    block_name = block_tops[0]
    if layout.cell(block_name) is None:
        print(f"merge: the top does not place {block_name}")
        sys.exit(1)
    layout.read(block_gds_file, options)
    if layout.cell(block_name).is_empty():
        print(f"merge: {block_name} is still empty after reading {block_gds_file}")
        sys.exit(1)
    print(f"merge: {block_name} from {block_gds_file}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:  # noqa: F821
    print(f"merge: top cells {tops}, expected only {design}")  # noqa: F821
    sys.exit(1)
layout.write(out_gds)  # noqa: F821
print(f"merge: wrote {out_gds}")  # noqa: F821
