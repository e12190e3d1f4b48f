import math
import re
import sys
from pathlib import Path

import odb

synth_odb, config_mk, pdn_tcl, out_dir = sys.argv[1:5]
out_dir = Path(out_dir)

# SETTINGS
settings = {}
for line in Path(config_mk).read_text().splitlines():
    match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
utilization = float(settings["LANE_UTILIZATION"])
growth = float(settings["LANE_GROWTH"])
aspect = float(settings["LANE_ASPECT"])
halo_x = float(settings["MACRO_ROWS_HALO_X"])
halo_y = float(settings["MACRO_ROWS_HALO_Y"])

# Straps from the grid script, so that pins keep off their tracks.
straps = {}
for line in Path(pdn_tcl).read_text().splitlines():
    if "add_pdn_stripe" not in line or "-followpins" in line:
        continue
    fields = dict(re.findall(r"-(\w+)\s+\{?([\d.A-Za-z]+)\}?", line))
    straps[fields["layer"]] = tuple(float(fields[key]) for key in ("width", "spacing", "pitch", "offset"))
for layer in ("M5", "M6"):
    if layer not in straps:
        sys.exit(f"floorplan.py: no {layer} straps in {pdn_tcl}")

# NETLIST AREA
db = odb.dbDatabase.create()
odb.read_db(db, synth_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# The outline follows the scan netlist: every DFFHQN becomes the SDFH of its drive.
cell_area = 0.0
macro_area = 0.0
rams = []
swapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        rams.append(inst)
        continue
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master.getName())
    if match:
        scan = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan is None:
            sys.exit(f"floorplan.py: no scan twin for {master.getName()}")
        master = scan
        swapped += 1
    cell_area += area_um2(master)

ram_master = {inst.getMaster().getName() for inst in rams}
if ram_master != {"fakeregfile_64x64"}:
    sys.exit(f"floorplan.py: unexpected macros {sorted(ram_master)}")
streams = sorted({int(re.search(r"g_stream\[(\d+)\]", inst.getName().replace("\\", "")).group(1)) for inst in rams})
if len(rams) != 2 * len(streams) or streams != list(range(len(streams))):
    sys.exit(f"floorplan.py: SRAMs do not form pairs by stream: {[inst.getName() for inst in rams]}")
ram = rams[0].getMaster()
ram_width = ram.getWidth() / dbu
ram_height = ram.getHeight() / dbu

# OUTLINE
# Sized for the routed lane: cells grow by LANE_GROWTH from the scan netlist to routing.
# Grid of 2.16 um: a whole number of rows (0.27), sites (0.054) and M4 tracks (0.048).
grid = 2.16
margin = grid
tap_area = 0.0
for attempt in range(2):
    core_area = (cell_area * (1 + growth) + macro_area + tap_area) / utilization
    core_width = math.ceil(math.sqrt(core_area / aspect) / grid) * grid
    core_height = math.ceil(core_area / core_width / grid) * grid
    # One TAPCELL (0.108 x 0.27) every 25 um of each row, and one at each end.
    tap_area = (core_height / 0.27) * (core_width / 25 + 2) * 0.108 * 0.27
stack_height = len(streams) * (ram_height + 2 * halo_y + 4 * 0.27)
if core_height < stack_height:
    sys.exit(f"floorplan.py: core height {core_height:.2f} um holds no stack of "
             f"{len(streams)} SRAMs ({stack_height:.2f} um)")
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

# SRAM HEIGHTS
# One pair per band, centred on the band, on the 2.16 um grid.
band = core_height / len(streams)
ram_y = []
for index in range(len(streams)):
    centre = margin + band * (index + 0.5)
    ram_y.append(round(round((centre - ram_height / 2) / grid) * grid, 3))
site = 0.054
west_x = margin
east_x = round(margin + math.floor((core_width - ram_width) / site) * site, 3)

# SOFT BLOCKAGES
# The placer packs the channels between stacked SRAMs, whose mouths then overflow in global routing.
edges = [margin] + [value for y in ram_y for value in (y, y + ram_height)] + [margin + core_height]
channels = [(edges[2 * k], edges[2 * k + 1]) for k in range(len(streams) + 1)]

out_dir.mkdir(parents=True, exist_ok=True)
(out_dir / "outline.mk").write_text(
    f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    f"export CORE_AREA = {margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}\n")

tcl = f"""set die_width {die_width:.3f}
set die_height {die_height:.3f}
set core_left {margin:.3f}
set core_right {margin + core_width:.3f}
set core_bottom {margin:.3f}
set core_top {margin + core_height:.3f}
set ram_y {{{" ".join(f"{y:.3f}" for y in ram_y)}}}
set west_x {west_x:.3f}
set east_x {east_x:.3f}
set ram_width {ram_width:.3f}
set halo_x {halo_x:.3f}
set halo_y {halo_y:.3f}
set channels {{{" ".join(f"{{{low:.3f} {high:.3f}}}" for low, high in channels)}}}
set m5_straps {{{" ".join(f"{value:g}" for value in straps["M5"])}}}
set m6_straps {{{" ".join(f"{value:g}" for value in straps["M6"])}}}
"""
tcl += (Path(__file__).parent / "floorplan_place.tcl").read_text()
(out_dir / "floorplan.tcl").write_text(tcl)

print(f"scan netlist: {cell_area:.1f} um2 of cells ({swapped} flops as SDFH), "
      f"{macro_area:.1f} um2 of {len(rams)} SRAMs")
print(f"core {core_width:.2f} x {core_height:.2f} um ({core_width * core_height:.0f} um2), "
      f"die {die_width:.2f} x {die_height:.2f} um")
print(f"utilization of the scan netlist {100 * (cell_area + macro_area + tap_area) / core_width / core_height:.1f}%, "
      f"routed with {100 * growth:.0f}% growth {100 * (cell_area * (1 + growth) + macro_area + tap_area) / core_width / core_height:.1f}%")
print(f"SRAM pairs at y = {' '.join(f'{y:.2f}' for y in ram_y)} um")
