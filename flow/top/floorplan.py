import argparse
import math
import re
from pathlib import Path

LANES = 8
SITE_X, ROW_Y = 0.054, 0.27
# Lanes sit where their own tracks and rows coincide with the top's: every
# routing pitch of M1 to M7 divides 1.728 um across and 8.64 um upright.
LANE_STEP_X, LANE_STEP_Y = 1.728, 8.64
MARGIN = 2.16
SAMPLE_PINS = ("in_data", "in_valid", "out_data", "out_valid")
TRACKS = {"M5": (0.048, 0.012), "M7": (0.064, 0.016)}


def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        raise SystemExit(f"{path}: no MACRO {macro}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
        layer = rect = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and rect is None:
                rect = tuple(map(float, words[1:5]))
        pins[name] = (layer, rect)
    return width, height, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--west", type=float, default=30.0)
    parser.add_argument("--east", type=float, default=6.0)
    parser.add_argument("--south", type=float, default=6.48)
    parser.add_argument("--north", type=float, default=4.05)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, "mactan_lane")

    # OUTLINE
    core_x0 = core_y0 = MARGIN
    lane_x0 = up(core_x0 + args.west, LANE_STEP_X)
    # The channel is at most the given width, so the pitch rounds down to the step.
    pitch = down(width + args.channel, LANE_STEP_X)
    lane_y = up(core_y0 + args.south, LANE_STEP_Y)
    lane_xs = [round(lane_x0 + lane * pitch, 4) for lane in range(LANES)]
    east_edge = lane_xs[-1] + width
    core_x1 = round(core_x0 + up(east_edge + args.east - core_x0, SITE_X), 4)
    core_y1 = round(core_y0 + up(lane_y + height + args.north - core_y0, ROW_Y), 4)
    die = (0.0, 0.0, round(core_x1 + MARGIN, 4), round(core_y1 + MARGIN, 4))
    core = (core_x0, core_y0, core_x1, core_y1)

    # SAMPLE PINS OF THE LANE
    sample = {}
    misses = []
    for name, (layer, rect) in sorted(pins.items()):
        if name.split("[")[0] not in SAMPLE_PINS:
            continue
        if layer not in TRACKS:
            raise SystemExit(f"lane pin {name} is on {layer}; the top places sample pins on M5 or M7 only")
        x = (rect[0] + rect[2]) / 2
        track, offset = TRACKS[layer]
        if abs((x - offset) / track - round((x - offset) / track)) > 1e-3:
            misses.append(name)
        sample[name] = (layer, round(x, 4), round(rect[2] - rect[0], 4))
    expected = 2 * (416 + 1)
    if len(sample) != expected:
        raise SystemExit(f"lane LEF has {len(sample)} sample pins, {expected} expected")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "export DIE_AREA = {} {} {} {}\n".format(*die) + "export CORE_AREA = {} {} {} {}\n".format(*core))

    tcl = [
        f"set die_area {{{' '.join(map(str, die))}}}",
        f"set core_area {{{' '.join(map(str, core))}}}",
        f"set lane_size {{{width} {height}}}",
        f"set lane_x {{{' '.join(map(str, lane_xs))}}}",
        f"set lane_y {lane_y}",
        f"set lane_pitch {pitch}",
        "set lane_pins [dict create]",
    ]
    for name, (layer, x, wide) in sample.items():
        tcl.append(f"dict set lane_pins {{{name}}} {{{layer} {x} {wide}}}")
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    die_w, die_h = die[2] - die[0], die[3] - die[1]
    channel = pitch - width
    report = [
        f"lane {width} x {height} um",
        f"die {die_w:.3f} x {die_h:.3f} um, ratio {die_w / die_h:.2f}",
        f"core {core}",
        f"lane x {lane_xs}, y {lane_y}, pitch {pitch}, channel {channel:.3f} um",
        f"west end {lane_xs[0] - core_x0:.3f} um, east end {core_x1 - east_edge:.3f} um",
        f"south strip {lane_y - core_y0:.3f} um, north strip {core_y1 - lane_y - height:.3f} um",
        f"sample pins off the top's tracks: {len(misses)}",
    ]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if misses:
        raise SystemExit(f"lane sample pins off track, e.g. {misses[:4]}")


if __name__ == "__main__":
    main()
