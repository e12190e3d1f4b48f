import re
import sys
from collections import Counter
from pathlib import Path

import odb

if len(sys.argv) not in (3, 4):
    sys.exit("usage: vt_share.py DATABASE LIMIT_PERCENT [LANE_DATABASE]")
database, limit = sys.argv[1], float(sys.argv[2])
lane_database = sys.argv[3] if len(sys.argv) == 4 else None
for path in (database, lane_database):
    if path is not None and not Path(path).is_file():
        print(f"vt_share: FAIL, no database {path}")
        sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"vt_share: FAIL, {path} holds no block")
        sys.exit(1)
    return db, chip.getBlock()


# COUNT BY FLAVOUR
# ASAP7 names end in _L, _R or _SL. Taps, fill and decap are not logic and are left out, and so are macros, whose
# cells are counted in their own database.
def flavours(block):
    counts = Counter()
    unknown = []
    macros = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
            continue
        if master.getType() != "CORE":
            continue
        name = master.getName()
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            continue
        match = re.search(r"_(SL|L|R)$", name)
        if not match:
            unknown.append(name)
            continue
        counts[match.group(1)] += 1
    return counts, unknown, macros


problems = []


def judge(level, counts):
    total = sum(counts.values())
    if total == 0:
        problems.append(f"{level} has no cells to count")
        print(f"FAIL: {level} has no cells to count")
        return
    share = 100.0 * counts["SL"] / total
    print(f"{level}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > limit:
        problems.append(f"{level} SLVT share {share:.1f}%")
        print(f"FAIL: {level} SLVT share {share:.1f}% over {limit:.1f}%")
    else:
        print(f"pass: {level} SLVT share {share:.1f}% within {limit:.1f}%")


db, block = read_block(database)
counts, unknown, macros = flavours(block)
if unknown:
    problems.append(f"{len(unknown)} cells of no known flavour")
    print(f"FAIL: {len(unknown)} cells of no known flavour ({sorted(set(unknown))[:3]})")
judge(block.getName(), counts)

# WHOLE CHIP
# The top's own cells and each hardened copy of the lane, counted from the lane's database.
lanes = macros.get("mactan_lane", 0)
if lane_database is not None:
    lane_db, lane_block = read_block(lane_database)
    lane_counts, lane_unknown, _ = flavours(lane_block)
    if lane_block.getName() != "mactan_lane" or lanes == 0:
        problems.append("no lane to count")
        print(f"FAIL: {lane_database} holds {lane_block.getName()}, and {block.getName()} places {lanes} mactan_lane")
    elif lane_unknown:
        problems.append(f"{len(lane_unknown)} lane cells of no known flavour")
        print(f"FAIL: {len(lane_unknown)} lane cells of no known flavour ({sorted(set(lane_unknown))[:3]})")
    else:
        judge("mactan_lane", lane_counts)
        chip = Counter(counts)
        for flavour, count in lane_counts.items():
            chip[flavour] += lanes * count
        judge(f"chip ({block.getName()} and {lanes} lanes)", chip)
elif lanes:
    print(f"note: {block.getName()} places {lanes} lanes; without the lane's database the chip is not counted")

if problems:
    print(f"vt_share: FAIL, {len(problems)} of the levels above")
    sys.exit(1)
print(f"vt_share: PASS, SLVT within {limit:.1f}% at every level counted")
