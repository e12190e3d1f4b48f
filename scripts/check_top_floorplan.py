import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

if len(sys.argv) != 2:
    sys.exit("usage: check_top_floorplan.py DATABASE")
odb_file = sys.argv[1]
if not Path(odb_file).is_file():
    print(f"check_top_floorplan: FAIL, no database {odb_file}")
    sys.exit(1)
project = Path(__file__).resolve().parent.parent
problems = []
checks = 0


def check(condition, text):
    global checks
    checks += 1
    print(("pass: " if condition else "FAIL: ") + text)
    if not condition:
        problems.append(text)
    return condition


package = (project / "rtl" / "mactan_pkg.sv").read_text()
constant = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package)}
lane_bits = constant["SYMBOLS"] * constant["SAMPLE_WIDTH"]
lane_count = constant["NUM_LANES"]

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"check_top_floorplan: FAIL, {odb_file} holds no block")
    sys.exit(1)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# LANES
lanes = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.search(r"g_lane\W*(\d+)\W", inst.getName())
        check(match is not None and inst.getMaster().getName() == "mactan_lane",
              f"macro {inst.getName()} is a lane")
        if match:
            lanes[int(match.group(1))] = inst
check(sorted(lanes) == list(range(lane_count)), f"{len(lanes)} lanes, {lane_count} expected")
if problems:
    print("check_top_floorplan: FAIL, " + "; ".join(problems))
    sys.exit(1)
order = [lanes[index] for index in range(lane_count)]
boxes = [inst.getBBox() for inst in order]
check(all(inst.getOrient() == "R0" for inst in order), "every lane stands in R0")
check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in order), "every lane is fixed")
check(len({box.yMin() for box in boxes}) == 1, "the lanes stand in one row")
check(all(a.xMax() < b.xMin() for a, b in zip(boxes, boxes[1:])), "lane 0 at the west, in index order")

# GRIDS
# A lane's own rows and tracks must line up with the top's, so that its pins
# lie on the top's tracks.
site = next(iter(block.getRows())).getSite()
for inst, box in zip(order, boxes):
    on_rows = (box.xMin() - core.xMin()) % site.getWidth() == 0 and (box.yMin() - core.yMin()) % site.getHeight() == 0
    check(on_rows, f"{inst.getName()} on the placement grid")
misses = []
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    if layer.getRoutingLevel() < 1 or layer.getRoutingLevel() > 7:
        continue
    for axis, count, pattern, position in (
            ("x", grid.getNumGridPatternsX(), grid.getGridPatternX, lambda box: box.xMin() - die.xMin()),
            ("y", grid.getNumGridPatternsY(), grid.getGridPatternY, lambda box: box.yMin() - die.yMin())):
        for index in range(count):
            pitch = pattern(index)[2]
            if any(position(box) % pitch for box in boxes):
                misses.append(f"{layer.getName()} {axis}")
check(not misses, "lane origins fall on every track pitch of M1 to M7" + (f" (off on {sorted(set(misses))})" if misses else ""))

# OUTLINE
width, height = um(die.dx()), um(die.dy())
ratio = width / height
channels = [um(b.xMin() - a.xMax()) for a, b in zip(boxes, boxes[1:])]
west = um(boxes[0].xMin() - core.xMin())
south = um(boxes[0].yMin() - core.yMin())
north = um(core.yMax() - boxes[0].yMax())
print(f"die {width:.3f} x {height:.3f} um, ratio {ratio:.2f}, west end {west:.3f} um, "
      f"south strip {south:.3f} um, north strip {north:.3f} um, channels {min(channels):.3f} to {max(channels):.3f} um")
check(4.0 <= ratio <= 5.0, f"outline ratio {ratio:.2f} about 4.5")
check(all(10.0 <= channel <= 12.0 for channel in channels),
      f"channels of {min(channels):.3f} to {max(channels):.3f} um, at most 12 um and at least 10 um")
check(27.0 <= west <= 33.0, f"west end of {west:.1f} um, about 30")
check(south >= 4.0 and north >= 2.5, "south and north strips hold rows beyond the lanes' halo")

# PINS
sample = re.compile(r"^(in_data|in_valid|out_data|out_valid)\[(\d+)\]$")
lane_pin_x = {}
for inst in order:
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if sample.match(name) or name in ("in_valid", "out_valid"):
            found, x, y = iterm.getAvgXY()
            lane_pin_x[inst.getName(), name] = x
wrong_edge, off_lane, west_edge = [], [], []
columns = defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        wrong_edge.append(name)
        continue
    match = sample.match(name)
    if not match:
        if x != die.xMin() and abs(x - die.xMin()) > dbu:
            west_edge.append(name)
        continue
    base, bit = match.group(1), int(match.group(2))
    lane, lane_pin = (bit, base) if base.endswith("valid") else (bit // lane_bits, f"{base}[{bit % lane_bits}]")
    edge = die.yMin() if base.startswith("in_") else die.yMax()
    if abs(y - edge) > dbu:
        wrong_edge.append(name)
    if lane_pin_x.get((order[lane].getName(), lane_pin)) != x:
        off_lane.append(name)
    if not base.endswith("valid"):
        columns[base, lane].append((bit, x))
out_of_order = [f"{base} lane {lane}" for (base, lane), pins in columns.items()
                if [x for _, x in sorted(pins)] != sorted(x for _, x in pins)]
check(not wrong_edge, f"sample pins on their edge ({len(wrong_edge)} not: {wrong_edge[:3]})")
check(not off_lane, f"sample pins straight below or above their lane pin ({len(off_lane)} not: {off_lane[:3]})")
check(not out_of_order, f"sample pins in bit order under each lane ({out_of_order[:3]})")
check(not west_edge, f"every other pin on the west edge ({west_edge[:3]})")

# WEST END
# The top's own logic keeps the names of its units (u_*) and the chain's lockup
# latches; all of it stays west of lane 0, except each lane's reset branch: two
# registers and their buffers, which stand along the south strip. The fences
# that kept them there through global placement are released before
# legalization.
def driver_through_buffers(net, passed):
    for _ in range(16):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers:
            return None
        # Repair may size a data inverter up to the clock inverter CKINVDC.
        if not re.match(r"(BUF|INV|CKINV)", drivers[0].getMaster().getName()):
            return drivers[0]
        passed.add(drivers[0].getName())
        net = drivers[0].findITerm("A").getNet()
    return None


branch, far = set(), []
for index, lane in enumerate(order):
    net = lane.findITerm("rst_n").getNet()
    for stage in ("second", "first"):
        register = driver_through_buffers(net, branch)
        if not check(register is not None and register.findITerm("D") is not None,
                     f"lane {index} has a {stage} reset branch register"):
            break
        branch.add(register.getName())
        x, y = centre(register.getBBox())
        if y > boxes[0].yMin():
            far.append(register.getName())
        net = register.findITerm("D").getNet()
check(not far, f"reset branch registers in the south strip ({far[:3]})")
own = [inst for inst in block.getInsts() if re.match(r"(u_|scan_lockup)", inst.getName())
       and not inst.getMaster().isBlock() and inst.getName() not in branch]
stray = [inst.getName() for inst in own if inst.isPlaced() and centre(inst.getBBox())[0] >= boxes[0].xMin()]
check(len(own) > 0 and not stray, f"{len(own)} cells of the top's own logic west of lane 0 ({len(stray)} not: {stray[:3]})")
region = block.findRegion("west_end")
if region is not None:
    fence = region.getBoundaries()[0]
    check(fence.xMax() <= boxes[0].xMin(), "the west end fence ends west of lane 0")
on_lanes = [inst.getName() for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.isPlaced() and any(overlaps(inst.getBBox(), box) for box in boxes)]
check(not on_lanes, f"no standard cell over a lane ({on_lanes[:3]})")

# CHANNELS
# Placement leaves the scan returns' buffers between the lanes and the tree step moves them into the south strip,
# so the channels are judged once the top is routed. Taps and fill may stand there.
routed = any(net.getWire() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
in_channels = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
        continue
    x, y = centre(inst.getBBox())
    if any(a.xMax() <= x <= b.xMin() and a.yMin() <= y <= a.yMax() for a, b in zip(boxes, boxes[1:])):
        in_channels.append(inst.getName())
if routed:
    check(not in_channels, f"no cell but taps and fill in the channels ({len(in_channels)} found: {in_channels[:3]})")
else:
    print(f"note: not routed, so the {len(in_channels)} cells in the channels are left to the tree step")

# SUPPLY
# The M7 straps reach every lane's M6 supply pins through via arrays whose cuts keep 45 nm apart.
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if not check(net is not None, f"{net_name} exists"):
        continue
    straps = defaultdict(int)
    landing = defaultdict(int)
    close = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia()
                if via is None:
                    continue
                params = via.getViaParams()
                if params.getTopLayer().getName() != "M7" or params.getBottomLayer().getName() != "M6":
                    continue
                if min(params.getXCutSpacing(), params.getYCutSpacing()) < 0.045 * dbu and (
                        params.getNumCutRows() > 1 or params.getNumCutCols() > 1):
                    close.append(via.getName())
                for index, lane in enumerate(boxes):
                    if overlaps(box, lane):
                        landing[index] += 1
            elif box.getTechLayer().getName() == "M7":
                straps["M7"] += 1
    check(straps["M7"] > 0, f"{net_name} has M7 straps")
    check(all(landing[index] > 0 for index in range(lane_count)),
          f"{net_name} lands on every lane's M6 pins ({[landing[index] for index in range(lane_count)]} via arrays)")
    check(not close, f"{net_name} M6 to M7 cuts at least 45 nm apart ({sorted(set(close))[:2]})")

if problems:
    print(f"check_top_floorplan: FAIL, {len(problems)} of {checks} checks")
    sys.exit(1)
print(f"check_top_floorplan: PASS, all {checks} checks")
