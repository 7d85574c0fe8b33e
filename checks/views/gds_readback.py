import argparse
import os
import re
import sys

import klayout.db as db

CHECK = "VIEWS GDS"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def stop(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    return layout


def instances(path):
    """Master of every instance in a Verilog netlist, as name to count."""
    if not os.path.isfile(path):
        stop(f"{path} not found")
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    if not masters:
        stop(f"no instance in {path}")
    return masters


def contents(layout, cell):
    """Shapes per layer and child instances of one cell, an array counted by its members."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = 0
    for instance in cell.each_inst():
        children += instance.cell_inst.size()
    return shapes, children


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the top's GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True, help="the top's power-aware netlist")
parser.add_argument("--block", required=True, help="NAME=GDS of the hardened block")
parser.add_argument("--block-netlist", required=True, help="the block's power-aware netlist")
parser.add_argument("--kit-gds", nargs="+", required=True)
args = parser.parse_args()
block_name, block_gds = args.block.split("=", 1)
failures = []

# TOP CELL
layout = read_layout(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    stop(f"{args.gds} has top cells {', '.join(tops) or 'none'}, not {args.top} alone")
top = layout.cell(args.top)
print(f"{args.gds}: {layout.cells()} cells, top {args.top}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")

# REFERENCED AND DEFINED
# The kit's SRAM views hold a few empty cells of their own, which may stay empty.
kit_cells = {}
kit_empty = set()
for path in args.kit_gds:
    kit = read_layout(path)
    for cell in kit.each_cell():
        kit_cells[cell.name] = cell.dbbox()
        if cell.is_empty():
            kit_empty.add(cell.name)
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        failures.append(f"cell {cell.name} is referenced but not defined")
    elif cell.is_empty() and cell.name not in kit_empty:
        failures.append(f"cell {cell.name} is empty")
    elif cell.name in kit_cells and cell.dbbox() != kit_cells[cell.name]:
        failures.append(f"cell {cell.name} differs in size from the kit's")
print(f"{len(kit_empty)} kit cells may be empty")

# EVERY MASTER OF BOTH NETLISTS
netlists = {path: instances(path) for path in [args.netlist, args.block_netlist]}
for path, masters in netlists.items():
    missing = sorted(name for name in masters if layout.cell(name) is None)
    print(f"{path}: {sum(masters.values())} instances of {len(masters)} masters, {len(missing)} without a cell")
    for name in missing:
        failures.append(f"{name} of {path} has no cell")

# HARDENED BLOCK
# Each cell of the block's own GDS must come out whole in the top's, under its own name
# for a kit cell and with the block's name as a prefix otherwise.
block = layout.cell(block_name)
placements = netlists[args.netlist].get(block_name, 0)
if block is None:
    stop(f"{args.gds} holds no cell {block_name}")
used = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
print(f"{block_name}: {used} placements in the GDS, {placements} in the netlist")
if not used or used != placements:
    failures.append(f"{block_name} is placed {used} times in the GDS and {placements} times in the netlist")
source = read_layout(block_gds)
source_top = source.cell(block_name)
if source_top is None:
    stop(f"{block_gds} holds no cell {block_name}")
compared = 0
for index in [source_top.cell_index(), *source_top.called_cells()]:
    cell = source.cell(index)
    if cell.name == block_name:
        name = block_name
    elif cell.name in kit_cells:
        continue
    else:
        name = f"{block_name}_{cell.name}"
    copy = layout.cell(name)
    if copy is None:
        failures.append(f"{cell.name} of {block_gds} has no cell {name}")
        continue
    if contents(source, cell) != contents(layout, copy):
        failures.append(f"{name} differs from {cell.name} of {block_gds}")
    compared += 1
print(f"{block_name}: {compared} cells of its own GDS compared shape for shape count")
if not compared:
    failures.append(f"no cell of {block_gds} was compared")

for failure in failures[:20]:
    print(f"error: {failure}")
if failures:
    stop(f"{len(failures)} failures in {args.gds}")
print(f"{CHECK} PASS: {args.gds}, every cell defined and filled, {block_name} as in {block_gds}")
