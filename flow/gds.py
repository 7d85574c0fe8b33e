import argparse
import os
import re
import sys

import klayout.db as db


def stop(message):
    print(f"GDS FAILED: {message}")
    sys.exit(1)


def read_map(path):
    """Metal and cut layers of the stream map, bottom to top, as (name, layer, datatype, is_cut)."""
    stack = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
            stop(f"{path}:{number} is no layer map line")
        name, purposes, layer, datatype = fields
        if name in [entry[0] for entry in stack]:
            continue
        if "NET" in purposes.split(","):
            stack.append((name, int(layer), int(datatype), False))
        elif purposes == "VIA":
            stack.append((name, int(layer), int(datatype), True))
    return stack


def design_name(def_path):
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if found:
                return found.group(1)
    stop(f"no DESIGN statement in {def_path}")


def routing_vias(def_path):
    """Names of the vias that the DEF's wiring places."""
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                inside = True
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                inside = False
            elif inside:
                names.update(re.findall(r"\)\s+(\w[^\s()+;]*)", line))
    return names - {"NEW", "RECT", "VIRTUAL", "MASK"}


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--out", required=True)
args = parser.parse_args()
blocks = dict(entry.split("=", 1) for entry in args.block)
for path in [args.def_path, args.map, *args.lef, *args.gds, *blocks.values()]:
    if not os.path.isfile(path):
        stop(f"{path} not found")
stack = read_map(args.map)
failures = []

# DEF WITH ITS LEFS
# Every LEF is named with its full path. A technology file's LEF paths would count from the
# DEF's folder, and a DEF read from elsewhere then loses its vias with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
options.lefdef_config = config
layout = db.Layout()
try:
    layout.read(args.def_path, options)
except RuntimeError as error:
    stop(error)
top_name = design_name(args.def_path)
top = layout.cell(top_name)
if top is None:
    stop(f"{args.def_path} gave no cell {top_name}")

# MASTERS
# The LEF views of the placed masters are emptied and filled again from their GDS. Via
# and fill cells that the DEF made stay as they are.
macros = set()
for path in args.lef:
    macros.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
masters = set()
for cell in layout.each_cell():
    if cell.name in macros and cell.cell_index() != top.cell_index():
        masters.add(cell.name)
        cell.clear()
made_by_def = {cell.name for cell in layout.each_cell()} - masters

kit_options = db.LoadLayoutOptions()
kit_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    kit = db.Layout()
    kit.read(path)
    for name in sorted({cell.name for cell in kit.each_cell()} & made_by_def):
        failures.append(f"{path} holds {name}, a cell that the DEF made")
    layout.read(path, kit_options)
kit_cells = {cell.name: cell for cell in layout.each_cell()
             if cell.name not in made_by_def and cell.name not in blocks}

# The SRAM views hold a few empty cells of their own, which are kept as they are.
kit_empty = {name for name, cell in kit_cells.items() if cell.is_empty() and name not in masters}

# HARDENED BLOCKS
# A block's kit cells are taken as the kit's own, already loaded. Its other cells, such as
# its via cells, are copied under the block's name, since the same via name at two levels
# need not hold the same geometry.
for name, path in blocks.items():
    source = db.Layout()
    try:
        source.read(path)
    except RuntimeError as error:
        stop(error)
    block_top = source.cell(name)
    target = layout.cell(name)
    if block_top is None or block_top.is_empty():
        failures.append(f"{path} holds no cell {name} or it is empty")
        continue
    if target is None:
        failures.append(f"block {name} is not placed in {top_name}")
        continue
    cells = {block_top.cell_index(): target.cell_index()}
    copied = [block_top]
    for cell in source.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in kit_cells:
            if cell.bbox() != kit_cells[cell.name].bbox():
                failures.append(f"{name} holds {cell.name} with a size other than the kit's")
            cells[cell.cell_index()] = kit_cells[cell.name].cell_index()
        else:
            cells[cell.cell_index()] = layout.create_cell(f"{name}_{cell.name}").cell_index()
            copied.append(cell)
    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    for cell in copied:
        copy = layout.cell(cells[cell.cell_index()])
        for index, target_index in layers.items():
            copy.shapes(target_index).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[array.cell_index]
            copy.insert(array)

# TOP CELL ALONE
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
top = output.cell(top_name)

# EMPTY, MISSING AND ORPHAN CELLS
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in kit_empty:
        failures.append(f"cell {cell.name} is empty")
placed = {cell.name for cell in output.each_cell()}
for name in sorted(masters - placed):
    failures.append(f"master {name} has no cell in the output")
for cell in output.top_cells():
    if cell.cell_index() != top.cell_index():
        failures.append(f"orphan cell {cell.name}")

# VIAS
# Every via that the DEF places must have come out as a cell with a cut in it. A via that
# the reader could not resolve is dropped with only a warning.
via_prefix = options.lefdef_config.via_cellname_prefix
missing = sorted(name for name in routing_vias(args.def_path)
                 if output.cell(via_prefix + name) is None or output.cell(via_prefix + name).is_empty())
if missing:
    failures.append(f"{len(missing)} vias of the DEF are missing, such as {', '.join(missing[:3])}")
kit_indices = [cell.cell_index() for cell in output.each_cell() if cell.name in kit_cells]
total = 0
for name, number, datatype, is_cut in stack:
    index = output.find_layer(number, datatype)
    if not is_cut or index is None:
        continue
    shapes = db.RecursiveShapeIterator(output, top, index)
    shapes.unselect_cells(kit_indices)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    total += count
    print(f"{name:10s} {count:10d} cuts")
if not total:
    failures.append("no via in the layout")

# STREAM
# A failed stream leaves no file behind, so make cannot take it for a finished one.
print(f"{len(placed)} cells, {len(masters)} masters, top {top_name}")
for failure in failures:
    print(f"error: {failure}")
if failures:
    if os.path.exists(args.out):
        os.remove(args.out)
    stop(args.out)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(args.out, save)
print(f"GDS PASSED: {args.out}")
