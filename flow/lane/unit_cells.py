import re
import sys
from collections import defaultdict

import odb

# Cell count of the synthesized lane by unit, from the instance names that
# hierarchical synthesis keeps.
DEPTH = 3
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
TIE_OR_BUFFER = re.compile(r"^(TIE|BUF|HB)")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def unit_path(name):
    """Instance path of a cell, split at '/' and at dots outside brackets."""
    parts = []
    depth = 0
    current = ""
    for character in name.replace("\\", ""):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character in "./" and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    return parts + [current]


cells = defaultdict(int)
flops = defaultdict(int)
gates = defaultdict(int)
area = defaultdict(float)
macros = defaultdict(int)
total = 0
total_flops = 0
total_area = 0.0
buffers = 0
for inst in block.getInsts():
    master = inst.getMaster()
    hierarchy = unit_path(inst.getName())[:-1] or ["(lane)"]
    units = ["/".join(hierarchy[:level]) for level in range(0, min(len(hierarchy), DEPTH) + 1)]
    if master.isBlock():
        for unit in units:
            macros[unit] += 1
        continue
    cell_area = master.getWidth() * master.getHeight() / dbu / dbu
    name = master.getName()
    total += 1
    total_area += cell_area
    buffers += bool(TIE_OR_BUFFER.match(name))
    for unit in units:
        cells[unit] += 1
        area[unit] += cell_area
        if SEQUENTIAL.match(name) and not name.startswith("ICG"):
            flops[unit] += 1
        if name.startswith("ICG"):
            gates[unit] += 1
    if SEQUENTIAL.match(name) and not name.startswith("ICG"):
        total_flops += 1

print(f"{'unit':60s} {'cells':>7s} {'flops':>6s} {'gates':>5s} {'um2':>9s} {'macros':>6s}")
# Generate copies below the top level show as their first copy.
copies = defaultdict(set)
for unit in cells:
    match = re.match(r"^(.+/\w+)\[(\d+)\]$", unit)
    if match:
        copies[match.group(1)].add(int(match.group(2)))
for unit in sorted(cells, key=lambda text: [int(part) if part.isdigit() else part
                                            for part in re.split(r"(\d+)", text)]):
    if unit == "":
        continue
    level = unit.count("/")
    label = "  " * level + unit.split("/")[-1]
    match = re.search(r"(^|/)(.+/\w+)\[(\d+)\]", unit)
    if match and level >= 1:
        if int(match.group(3)) != 0:
            continue
        if unit.endswith("[0]"):
            label += f" (1 of {len(copies[match.group(2)])})"
    print(f"{label:60s} {cells[unit]:7d} {flops[unit]:6d} {gates[unit]:5d} "
          f"{area[unit]:9.1f} {macros.get(unit, 0):6d}")
print(f"{'total':60s} {total:7d} {total_flops:6d} {gates['']:5d} {total_area:9.1f} {macros['']:6d}")
print(f"ties and buffers among them: {buffers}")
