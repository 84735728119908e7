import os
import re
import subprocess
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2")
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# DEF WITH THE PLATFORM'S READER OPTIONS
# The technology's LEF paths count from the DEF's folder, and a missing LEF
# only loses the vias with a warning, so every LEF is given by its full path.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]

merged = pya.Layout()
merged.read(def_file, options)
top_index = merged.cell(top).cell_index()

# CELL LAYOUTS
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    merged.read(path)

layout = pya.Layout()
layout.dbu = merged.dbu
chip = layout.create_cell(top)
chip.copy_tree(merged.cell(top))
del merged

# empty cells and orphans
allowed_empty = re.compile(allow_empty) if allow_empty else None
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed_empty and allowed_empty.fullmatch(cell.name)):
        fail(f"empty cell {cell.name}: no layout among the GDS files")
    if cell.cell_index() != chip.cell_index() and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")

# SEAL RING
# The kit's script is run from the kit's folder, where it finds its PCell
# library. Its width argument is the ring's extent in y and its height the
# extent in x, so the die's sizes are passed crosswise.
die = pya.Region(chip.shapes(layout.layer(189, 4))).bbox().to_dtype(layout.dbu)
seal_file = os.path.splitext(output)[0] + "_sealring.gds"
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=f"{kit}/libs.tech/klayout")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", f"{kit}/libs.tech/klayout/tech/scripts/sealring.py",
                "-rd", f"width={die.height()}", "-rd", f"height={die.width()}",
                "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}",
                "-rd", f"output={os.path.abspath(seal_file)}"],
               cwd=os.environ["PDK_ROOT"], env=environment, check=True)

seal = pya.Layout()
seal.read(seal_file)
for placed in seal.cell("sealring_top").each_inst():
    ring = layout.create_cell("sealring")
    ring.copy_tree(placed.cell)
    chip.insert(pya.CellInstArray(ring.cell_index(), placed.trans))

edge_seal = pya.Region(ring.begin_shapes_rec(layout.layer(39, 4))).bbox().to_dtype(layout.dbu)
if edge_seal != die:
    fail(f"seal ring boundary {edge_seal} is not the die area {die}")

# Bond pads keep the recommended 25 um for wedge bonding (Pad.dR) from the ring.
pad_clearance = 25.0
ring_metal = pya.Region(ring.begin_shapes_rec(layout.layer(39, 0)))
pads = pya.Region(chip.begin_shapes_rec(layout.layer(41, 0)))
if pads.is_empty():
    fail("no bond pad opening (41/0) in the layout")
close = ring_metal.separation_check(pads, int(pad_clearance / layout.dbu), False, pya.Region.Euclidian)
for pair in close.each():
    where = pair.second.bbox().center().to_dtype(layout.dbu)
    fail(f"seal ring {pair.distance() * layout.dbu:.2f} um from a bond pad at ({where.x:.1f}, {where.y:.1f}), "
         f"under {pad_clearance} um")

layout.write(output)
print(f"wrote {output}: {chip.dbbox()}")
if failures:
    sys.exit(1)
