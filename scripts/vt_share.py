import re
import sys
from collections import Counter
from pathlib import Path

import odb

if len(sys.argv) != 3:
    sys.exit("usage: vt_share.py DATABASE LIMIT_PERCENT")
database, limit = sys.argv[1], float(sys.argv[2])
if not Path(database).is_file():
    sys.exit(f"vt_share: no database {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# COUNT BY FLAVOUR
# ASAP7 names end in _L, _R or _SL. Taps, fill and decap are not logic and are left out.
flavours = Counter()
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or master.isBlock():
        continue
    name = master.getName()
    if re.match(r"(TAPCELL|FILLER|DECAP)", name):
        continue
    match = re.search(r"_(SL|L|R)$", name)
    if not match:
        unknown.append(name)
        continue
    flavours[match.group(1)] += 1

total = sum(flavours.values())
if total == 0 or unknown:
    sys.exit(f"vt_share: {total} cells counted, {len(unknown)} of no known flavour ({sorted(set(unknown))[:3]})")
share = 100.0 * flavours["SL"] / total
print(f"{block.getName()}: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%)")
if share > limit:
    print(f"FAIL: SLVT share {share:.1f}% over {limit:.1f}%")
    sys.exit(1)
print(f"pass: SLVT share {share:.1f}% within {limit:.1f}%")
