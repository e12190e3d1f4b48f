import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py DATABASE CONFIG_MK")
odb_file, config_mk = sys.argv[1:3]
for path in (odb_file, config_mk):
    if not Path(path).is_file():
        print(f"FLOORPLAN CHECK FAILED: no file {path}")
        sys.exit(1)
project = Path(config_mk).resolve().parent.parent.parent
problems = []


def check(condition, text):
    print(("pass: " if condition else "FAIL: ") + text)
    if not condition:
        problems.append(text)
    return condition


# SETTINGS
settings = {}
for line in Path(config_mk).read_text().splitlines():
    match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
utilization_target = float(settings["LANE_UTILIZATION"])
aspect_target = float(settings["LANE_ASPECT"])
halo_x = float(settings["MACRO_ROWS_HALO_X"])
halo_y = float(settings["MACRO_ROWS_HALO_Y"])
chains_expected = int(settings["LANE_SCAN_CHAINS"])
package = (project / "rtl" / "mactan_pkg.sv").read_text()
num_sections = int(re.search(r"NUM_SECTIONS\s*=\s*(\d+)", package).group(1))

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"FLOORPLAN CHECK FAILED: {odb_file} holds no block")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def layer_number(name):
    return tech.findLayer(name).getRoutingLevel()


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# UTILIZATION
# Before routing: cells, taps and macros over the core, as sign-off counts it, and the rest of the target is left
# for growth to routing. Once routed: cells and macros over the core without taps, as the plan counts it, within
# 3 points of the target.
fill = re.compile(r"^(FILLER|DECAP)")
taps = re.compile(r"^TAPCELL")
routed_nets = sum(1 for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire())
routed = routed_nets > 0
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in cells if not fill.match(inst.getMaster().getName()))
tap_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in cells if taps.match(inst.getMaster().getName()))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
core_area = core.dx() * core.dy()
utilization = (cell_area + macro_area) / core_area
plan_utilization = (cell_area - tap_area + macro_area) / core_area
allowance = (utilization_target * core_area - macro_area) / cell_area - 1
print(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, utilization {100 * utilization:.1f}%, "
      f"room for {100 * allowance:.1f}% cell growth to {100 * utilization_target:.0f}%")
print(f"{'routed' if routed else 'not routed'} ({routed_nets} nets with wires), utilization without taps "
      f"{100 * plan_utilization:.1f}%")
if routed:
    check(abs(plan_utilization - utilization_target) <= 0.03,
          f"routed utilization {100 * plan_utilization:.1f}% within 3 points of {100 * utilization_target:.0f}%")
else:
    check(utilization <= utilization_target, f"utilization {100 * utilization:.1f}% within the routed target")
    check(0.08 <= allowance <= 0.24, f"cell growth allowance {100 * allowance:.1f}% within 8 to 24%")
aspect = core.dy() / core.dx()
check(abs(aspect - aspect_target) <= 0.2 * aspect_target, f"core height over width {aspect:.2f}")

# MACROS
ram_names = defaultdict(dict)
for inst in macros:
    match = re.search(r"g_stream\[(\d+)\].*u_(west|east)$", inst.getName().replace("\\", ""))
    if not check(match is not None and inst.getMaster().getName() == "fakeregfile_64x64",
                 f"macro {inst.getName()} is an SRAM of a stream pair"):
        continue
    ram_names[int(match.group(1))][match.group(2)] = inst
check(sorted(ram_names) == list(range(num_sections + 1))
      and all(len(pair) == 2 for pair in ram_names.values()),
      f"{num_sections + 1} SRAM pairs for NUM_SECTIONS = {num_sections}")
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
heights = set()
for stream, pair in sorted(ram_names.items()):
    for side, inst in sorted(pair.items()):
        box = inst.getBBox()
        name = inst.getName()
        orient = inst.getOrient()
        if side == "west":
            check(orient == "MY" and box.xMin() == core.xMin(),
                  f"{name} on the core's west edge, mirrored with pins east ({orient})")
        else:
            check(orient == "R0" and core.xMax() - site_width < box.xMax() <= core.xMax(),
                  f"{name} on the core's east edge with pins west ({orient})")
        check((box.xMin() - core.xMin()) % site_width == 0 and (box.yMin() - core.yMin()) % row_height == 0,
              f"{name} on the placement grid")
        check(box.yMin() % round(0.048 * dbu) == 0, f"{name} pins on M4 tracks")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} inside the core")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed")
        heights.add(box.yMin())
    check(pair.get("west") is not None and pair.get("east") is not None
          and pair["west"].getBBox().yMin() == pair["east"].getBBox().yMin(), f"pair {stream} at one height")
check(len(heights) == num_sections + 1, f"SRAM pairs at {len(heights)} heights")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        check(a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin(),
              f"{first.getName()} clear of {second.getName()}")

# KEEP-OUTS
# No cell stands in a macro's halo, and a soft blockage covers every channel beside a stack.
halo_boxes = []
for inst in macros:
    box = inst.getBBox()
    halo_boxes.append((box.xMin() - round(halo_x * dbu), box.yMin() - round(halo_y * dbu),
                       box.xMax() + round(halo_x * dbu), box.yMax() + round(halo_y * dbu)))
# Rows stop at every halo, so no cell can be legalized there; once placement is legal, no cell stands in one.
cut = [row.getName() for row in block.getRows()
       for x1, y1, x2, y2 in halo_boxes
       if row.getBBox().xMin() < x2 and x1 < row.getBBox().xMax()
       and row.getBBox().yMin() < y2 and y1 < row.getBBox().yMax()]
check(not cut, f"no row inside a macro halo ({len(cut)} found{': ' + cut[0] if cut else ''})")
origin_x = rows[0].getOrigin()[0]
legal = all((inst.getLocation()[0] - origin_x) % site_width == 0 for inst in cells if inst.isPlaced())
intruders = []
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    for x1, y1, x2, y2 in halo_boxes:
        if x1 < x < x2 and y1 < y < y2:
            intruders.append(inst.getName())
if legal:
    check(not intruders, f"no cell in a macro halo ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
else:
    print(f"note: placement not yet legalized, so the {len(intruders)} cells now in halos are judged "
          "by the rows alone; detailed placement moves them out")
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for side in ("west", "east"):
    stack = sorted((pair[side].getBBox() for pair in ram_names.values() if side in pair), key=lambda box: box.yMin())
    if not stack:
        continue
    edges = [core.yMin()] + [value for box in stack for value in (box.yMin(), box.yMax())] + [core.yMax()]
    for low, high in zip(edges[0::2], edges[1::2]):
        if high - low < row_height:
            continue
        inner = stack[0].xMax() if side == "west" else stack[0].xMin()
        covered = any(box.yMin() <= low and high <= box.yMax()
                      and box.xMin() <= min(inner, core.xMax() if side == "east" else core.xMin())
                      and box.xMax() >= max(inner, core.xMin() if side == "west" else core.xMax())
                      for box in soft)
        check(covered, f"soft blockage over the {side} channel {um(low):.2f} to {um(high):.2f} um")

# PINS
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [(bpin, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not check(len(boxes) == 1, f"port {bterm.getName()} has one pin shape"):
        continue
    bpin, box = boxes[0]
    if box.xMin() <= die.xMin():
        edge = "west"
    elif box.xMax() >= die.xMax():
        edge = "east"
    elif box.yMin() <= die.yMin():
        edge = "south"
    elif box.yMax() >= die.yMax():
        edge = "north"
    else:
        edge = "inside"
    centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    pins[bterm.getName()] = (edge, centre, box.getTechLayer().getName())

rules = [(r"^(in_data\[\d+\]|in_valid|clk|rst_n|scan_en)$", "south"),
         (r"^(out_data\[\d+\]|out_valid)$", "north"),
         (r"^(req_in_|rsp_out_|scan_in\[)", "west"),
         (r"^(req_out_|rsp_in_|scan_out\[)", "east")]
for name, (edge, centre, layer) in sorted(pins.items()):
    expected = next((side for pattern, side in rules if re.search(pattern, name)), None)
    check(expected == edge, f"port {name} on the {edge} edge, expected {expected}")
    check(layer_number(layer) <= layer_number("M6"), f"port {name} on {layer}, not above M6")


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


for bus in ("in_data", "out_data"):
    order = sorted((name for name in pins if name.startswith(bus + "[")), key=bit)
    xs = [pins[name][1][0] for name in order]
    check(len(order) > 0 and all(a < b for a, b in zip(xs, xs[1:])), f"{bus} in bit order from west to east")
middle = (die.xMin() + die.xMax()) / 2
for name in ("clk", "rst_n", "scan_en"):
    if name in pins:
        check(abs(pins[name][1][0] - middle) <= 0.05 * die.dx(), f"{name} at the centre of the south edge")
partners = {"req_in_": "req_out_", "rsp_out_": "rsp_in_", "scan_in": "scan_out"}
for name, (edge, centre, layer) in sorted(pins.items()):
    if edge != "west":
        continue
    partner = name
    for west, east in partners.items():
        if name.startswith(west):
            partner = east + name[len(west):]
    other = pins.get(partner)
    check(other is not None and other[1][1] == centre[1] and layer == "M6" and other[2] == "M6",
          f"{name} and {partner} at one height on M6")

# ROUTING LAYERS
check(settings.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
supply_layers = defaultdict(set)
top_layer = 0
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            top_layer = max(top_layer, box.getTechLayer().getRoutingLevel())
    if net.getSigType() in ("POWER", "GROUND"):
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_layers[net.getName()].add(box.getTechLayer().getName())
check(0 < top_layer <= layer_number("M6"), f"supply grid up to routing level {top_layer}")
for net in ("VDD", "VSS"):
    check(supply_layers.get(net) == {"M6"}, f"{net} pins on {sorted(supply_layers.get(net, []))}")
for inst in macros:
    for net_name in ("VDD", "VSS"):
        box = inst.getBBox()
        net = block.findNet(net_name)
        reached = net is not None and any(
            via.isVia() and via.getTechVia() is not None and via.getTechVia().getBottomLayer().getName() == "M4"
            and box.xMin() <= via.xMin() and via.xMax() <= box.xMax()
            and box.yMin() <= via.yMin() and via.yMax() <= box.yMax()
            for wire in net.getSWires() for via in wire.getWires())
        reached = reached or (net is not None and any(
            via.isVia() and via.getBlockVia() is not None and via.getBlockVia().getBottomLayer().getName() == "M4"
            and box.xMin() <= via.xMin() and via.xMax() <= box.xMax()
            and box.yMin() <= via.yMin() and via.yMax() <= box.yMax()
            for wire in net.getSWires() for via in wire.getWires()))
        check(reached, f"{inst.getName()} {net_name} pins reached by vias from M5")

# SCAN CHAINS
# Once the tree step frees scan_en for repair, its buffers run in chains of up to 48 across the lane, so the walks
# below go up to 256 buffers deep.
BUFFER = re.compile(r"^(BUF|HB)")


def loads_through_buffers(net, depth=0):
    """Input pins that a net reaches, through buffers inserted by repair."""
    found = []
    if net is None or depth > 256:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            found += loads_through_buffers(inst.findITerm("Y").getNet(), depth + 1)
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net, depth=0):
    found = []
    if net is None or depth > 256:
        return found
    found += [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and BUFFER.match(inst.getMaster().getName()):
            found += ports_through_buffers(inst.findITerm("Y").getNet(), depth + 1)
    return found


def source_through_buffers(net, depth=0, inverters=False):
    """The port or cell pin behind a net, through buffers (and inverters if asked)."""
    if net is None or depth > 256:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if BUFFER.match(master) or (inverters and master.startswith("INV")):
                return source_through_buffers(inst.findITerm("A").getNet(), depth + 1, inverters)
            return f"{inst.getName()}/{iterm.getMTerm().getName()}"
    return None


def clock_root(iterm, depth=0):
    net = iterm.getNet()
    while net is not None and depth < 64:
        depth += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return net.getName()
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return None


scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in cells if re.match(r"^DFF", inst.getMaster().getName())]
check(not plain, f"no flop without scan ({len(plain)} found{': ' + plain[0] if plain else ''})")
off_enable = [name for name, inst in scan_flops.items()
              if source_through_buffers(inst.findITerm("SE").getNet()) != "scan_en"]
check(not off_enable, f"SE of every scan flop on scan_en ({len(off_enable)} off)")
gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
off_gates = [inst.getName() for inst in gates if source_through_buffers(inst.findITerm("SE").getNet()) != "scan_en"]
check(not off_gates, f"SE of every clock gate on scan_en ({len(gates)} gates, {len(off_gates)} off)")


def netlist_modules():
    """Module instances of the hierarchical netlist that synthesis wrote beside the database."""
    netlist = Path(odb_file).parent / "1_2_yosys.v"
    if not netlist.exists():
        return None
    modules = {}
    module = None
    for line in netlist.read_text().splitlines():
        match = re.match(r"^\s*module\s+\\?(\S+?)\s*\(", line)
        if match:
            module = match.group(1)
            modules[module] = []
            continue
        match = re.match(r"^\s*\\?(\S+)\s+\\?(\S+)\s*\($", line)
        if module and match and "_ASAP7_" not in match.group(1):
            modules[module].append((match.group(1), match.group(2)))
    found = []
    pending = [(block.getName(), "")]
    while pending:
        module, path = pending.pop()
        for child, name in modules.get(module, []):
            found.append((re.sub(r"\$.*", "", child), path + name))
            pending.append((child, path + name + "/"))
    return found


instances = netlist_modules()
check(instances is not None, "hierarchical netlist beside the database")
instances = instances or []
wrappers = sum(1 for module, path in instances if module == "clock_gate")
check(len(gates) == wrappers, f"{len(gates)} clock gates for {wrappers} clock_gate wrappers in the netlist")

# A synchronizer's first stage takes its D from outside the synchronizer.
first_stages = set()
for module, prefix in instances:
    if module != "synchronizer":
        continue
    flat = prefix.replace("/", ".")
    for name, inst in scan_flops.items():
        plain_name = name.replace("\\", "")
        if not (plain_name.startswith(prefix + "/") or plain_name.startswith(flat + ".")):
            continue
        source = (source_through_buffers(inst.findITerm("D").getNet(), inverters=True) or "").replace("\\", "")
        if not (source.startswith(prefix + "/") or source.startswith(flat + ".")):
            first_stages.add(name)

seen = set()
lengths = []
for chain in range(chains_expected):
    port = block.findBTerm(f"scan_in[{chain}]")
    if not check(port is not None and port.getNet() is not None, f"scan_in[{chain}] connected"):
        continue
    order = []
    net = port.getNet()
    ended = False
    while net is not None and len(order) <= len(scan_flops):
        if f"scan_out[{chain}]" in ports_through_buffers(net):
            ended = True
            break
        following = [iterm for iterm in loads_through_buffers(net)
                     if iterm.getMTerm().getName() == "SI"
                     or (iterm.getInst().getMaster().getName().startswith("DLL") and iterm.getMTerm().getName() == "D")]
        if len(following) != 1:
            break
        inst = following[0].getInst()
        if inst.getMaster().getName().startswith("DLL"):
            net = inst.findITerm("Q").getNet()
            order.append(("lockup", inst))
            continue
        order.append(("flop", inst))
        net = inst.findITerm("QN").getNet()
    flops = [inst for kind, inst in order if kind == "flop"]
    check(ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(flops)} flops)")
    lengths.append(len(flops))
    repeated = [inst.getName() for inst in flops if inst.getName() in seen]
    check(not repeated, f"chain {chain} shares no flop with another chain")
    seen.update(inst.getName() for inst in flops)
    if flops:
        check(flops[0].getName() not in first_stages and flops[-1].getName() not in first_stages,
              f"chain {chain} ends on no synchronizer's first stage")
    previous = None
    for kind, inst in order:
        if kind == "lockup":
            previous = None
            continue
        root = clock_root(inst.findITerm("CLK"))
        if previous is not None and root != previous:
            check(False, f"chain {chain} changes clock tree at {inst.getName()} without a lockup latch")
        previous = root
check(len(seen) == len(scan_flops), f"every scan flop on a chain ({len(seen)} of {len(scan_flops)})")
if lengths:
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
check(block.findBTerm(f"scan_in[{chains_expected}]") is None, f"no more than {chains_expected} chains")

if problems:
    print(f"FLOORPLAN CHECK FAILED: {len(problems)} problems")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
