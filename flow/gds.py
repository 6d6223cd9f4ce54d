import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path)
parser.add_argument("--cells", nargs="+", required=True, type=pathlib.Path)
parser.add_argument("--black-box", nargs="*", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

DRAWN, PIN = 0, 251
METALS = [19, 20] + [10 * level for level in range(3, 10)]

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are given by absolute paths: the technology file names them relative to the DEF,
# and a via that is not found is dropped with no more than a warning.
technology = db.Technology()
technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(str(args.def_file), options)
top = layout.cell(args.top)

# CELLS FROM THE KIT
# Each standard cell keeps its instances and takes the kit's drawing in place of its LEF abstract.
kit = db.Layout()
for path in args.cells:
    kit.read(str(path))
kit_names = {cell.name for cell in kit.each_cell()}
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in kit_names:
        cell.clear()
        cell.copy_tree(kit.cell(cell.name))
    elif cell.name in args.black_box:
        cell.clear()
    elif cell.is_empty() or not cell.name.upper().startswith("VIA"):
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {', '.join(sorted(missing))}")

# PINS
# The DEF reader puts pin shapes on the pin datatype alone, where the DRC deck does not look.
for layer in METALS:
    pins = top.shapes(layout.layer(layer, PIN))
    if not pins.is_empty():
        top.shapes(layout.layer(layer, DRAWN)).insert(db.Region(pins))

layout.write(str(args.out))
print(f"{args.out}: {len(list(top.each_inst()))} instances")
