import collections
import sys

import odb

BIN_UM = 10.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# SIGNAL PINS AND CELL AREA BY BIN
pins = collections.Counter()
area = collections.Counter()
cells = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    x, y = inst.getLocation()
    key = (int((x - core.xMin()) / dbu // BIN_UM), int((y - core.yMin()) / dbu // BIN_UM))
    pins[key] += sum(1 for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    cells[key] += 1

# DENSEST BINS
print("x um   y um  pins/um2  cell area %  cells")
for (column, row), count in sorted(pins.items(), key=lambda item: -item[1])[:15]:
    print(f"{column * BIN_UM:5.0f} {row * BIN_UM:5.0f}  {count / BIN_UM ** 2:8.2f}  "
          f"{100 * area[(column, row)] / BIN_UM ** 2:11.1f}  {cells[(column, row)]}")
core_area = core.dx() * core.dy() / dbu / dbu
print(f"mean pins/um2 {sum(pins.values()) / core_area:.2f}")
