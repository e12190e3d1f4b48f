import argparse
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

# The shared reader stays without a bytecode cache beside it in the repository.
sys.dont_write_bytecode = True
from scan_shift import (LANE_MODULE, PROJECT, CheckError, build_cell_models, lane_index, read_netlist, run_jobs,
                        stop_on_signal)

# CHECKED OUTPUTS
# Control outputs are those whose value the neighbour or the bus master acts on in every cycle. Payloads
# (out_data, request and response fields) are qualified by a valid bit, and scan_out is only read in shift mode.
CHECKED = {
    "lane": {
        "out_valid": "qualifies out_data",
        "req_out_valid": "qualifies a request to the east neighbour",
        "rsp_out_valid": "qualifies a response to the west neighbour",
        "rsp_out_feed_valid": "qualifies a correlator feed word",
        "req_out_feed_lane": "carried in every cycle, selects the lane that supplies the feed",
        "req_out_feed_delay": "carried in every cycle, a change clears feed_valid for 10 blocks",
    },
    "top": {
        "out_valid": "qualifies out_data of each lane",
        "hreadyout": "AHB-Lite transfer handshake",
        "hresp": "AHB-Lite response",
        "hrdata": "zero in idle cycles, by the interface note",
    },
}

READS = {"lane": 0, "top": 3}


# MIXED TOP
# Icarus elaborates every instance on its own, and eight lane netlists passed 11.5 GB in compilation. Each top
# run therefore takes some lanes from the lane netlist and the rest from the lane RTL, the same design
# at register level, and the runs together put the netlist in every lane position.
def mixed_top(netlist, netlist_lanes, folder):
    pattern = re.compile(r"^(\s*)" + LANE_MODULE + r"(\s+)(\\?\S+)")
    replaced = 0
    lines = []
    for line in Path(netlist).read_text().splitlines(keepends=True):
        found = pattern.match(line)
        if found and lane_index(found.group(3)) not in netlist_lanes:
            line = f"{found.group(1)}{LANE_MODULE}_rtl{found.group(2)}{line[found.end(2):]}"
            replaced += 1
        lines.append(line)
    if replaced != 8 - len(netlist_lanes):
        raise CheckError(f"{netlist}: {replaced} lane instances given the RTL, expected {8 - len(netlist_lanes)}")
    path = folder / "mactan_mixed.v"
    path.write_text("".join(lines))
    return path


def rtl_lane(folder):
    listing = subprocess.run([sys.executable, str(PROJECT / "flow/lane/rtl_files.py"), str(PROJECT / "rtl"),
                              LANE_MODULE], capture_output=True, text=True, check=True).stdout.split()
    files = [str(PROJECT / name) if not Path(name).is_absolute() else name for name in listing]
    top = [name for name in files if Path(name).name == f"{LANE_MODULE}.sv"]
    if len(top) != 1:
        raise CheckError(f"the lane RTL listing has no single {LANE_MODULE}.sv")
    text = Path(top[0]).read_text()
    renamed, count = re.subn(rf"^module {LANE_MODULE}\b", f"module {LANE_MODULE}_rtl", text, flags=re.M)
    if count != 1:
        raise CheckError(f"{top[0]}: cannot rename module {LANE_MODULE}")
    path = folder / f"{LANE_MODULE}_rtl.sv"
    path.write_text(renamed)
    return [name for name in files if name != top[0]] + [str(path)]


# SIMULATION
def simulation_jobs(args, folder, sources):
    bench = f"reset_xcheck_{args.level}_tb"
    simulation = folder / bench
    sources = sources + [str(PROJECT / f"tb/xcheck/{bench}.sv")]
    sample_file = folder / "samples.txt"
    sample_file.unlink(missing_ok=True)
    plusargs = [f"+reset_ps={args.reset_ps}", f"+cycles={args.cycles}", f"+samples={sample_file}"]
    if args.level == "top":
        plusargs.append(f"+bus_reset_ps={args.bus_reset_ps}")
    compile_job = (["iverilog", "-g2012", "-o", simulation, "-s", bench] + sources, folder / "iverilog.log",
                   f"{folder.name} compile")
    run_job = (["vvp", "-n", simulation] + plusargs, folder / "vvp.log", f"{folder.name} run")
    return compile_job, run_job


# UNKNOWN VALUES
def judge(args, folder, log):
    sample_file = folder / "samples.txt"
    if not sample_file.is_file():
        raise CheckError(f"the bench wrote no {sample_file}")
    checked = CHECKED[args.level]
    seen = {name: {"samples": 0, "unknown": 0, "high": 0, "first": None, "last": None} for name in checked}
    transfers = []
    for line in sample_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "release":
            continue
        if fields[0] == "transfer":
            transfers.append(dict(field.split("=", 1) for field in fields[1:]))
            continue
        if fields[0] not in ("clk", "hclk") or len(fields) < 3:
            raise CheckError(f"{sample_file}: unreadable line {line!r}")
        cycle = f"{fields[0]} {fields[1]}"
        for field in fields[2:]:
            name, _, value = field.partition("=")
            if name not in seen or not value or set(value.lower()) - set("01xz"):
                raise CheckError(f"{sample_file}: unreadable field {field!r}")
            record = seen[name]
            record["samples"] += 1
            record["last"] = value
            record["high"] += "1" in value
            if set(value.lower()) & set("xz"):
                record["unknown"] += 1
                if record["first"] is None:
                    record["first"] = f"{cycle}: {value}"
    failures = 0
    log(f"{'output':20} {'samples':>7} {'unknown':>7} {'high':>5}  state  reason")
    for name, reason in checked.items():
        record = seen[name]
        if record["samples"] == 0:
            state = "FAIL"
            detail = "never sampled"
        elif record["unknown"]:
            state = "FAIL"
            detail = f"first unknown at {record['first']}"
        else:
            state = "PASS"
            detail = f"last value {record['last']}"
        failures += state == "FAIL"
        log(f"{name:20} {record['samples']:7} {record['unknown']:7} {record['high']:5}  {state}   {reason}; {detail}")

    # BUS READS
    # A read that ends unknown or is still waiting when the bench stops counts as a failure.
    for transfer in transfers:
        done = transfer.get("hreadyout") == "1" and set(transfer.get("hresp", "x") + transfer.get("hrdata", "x")) <= \
            set("0123456789abcdef")
        failures += not done
        log(f"read of 0x{transfer.get('address')}: hresp {transfer.get('hresp')}, hrdata 0x{transfer.get('hrdata')}, "
            f"{transfer.get('waits')} wait states  {'PASS' if done else 'FAIL'}")
    if len(transfers) != READS[args.level]:
        failures += 1
        log(f"FAIL {len(transfers)} bus reads completed, {READS[args.level]} expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a netlist in Icarus")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--reset-ps", type=float, default=20000.0, help="rst_n low time, the specification's 20 ns")
    parser.add_argument("--bus-reset-ps", type=float, default=20000.0,
                        help="hresetn low time, 20 ns as for both resets together")
    parser.add_argument("--cycles", type=int, default=240, help="clk cycles checked after the release")
    parser.add_argument("--netlist-lanes", type=int, default=2, choices=[1, 2, 4, 8],
                        help="lanes taken from the lane netlist in each top run")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    report = open(build / "reset_xcheck.rpt", "w")
    signal.signal(signal.SIGTERM, stop_on_signal)

    def log(text):
        print(text, flush=True)
        report.write(text + "\n")
        report.flush()

    started = time.time()
    try:
        paths = [args.netlist]
        if args.level == "top":
            if not args.lane_netlist:
                raise CheckError("the top needs --lane-netlist")
            paths.append(args.lane_netlist)
        for path in paths:
            if not Path(path).is_file():
                raise CheckError(f"no netlist {path}")
        design_modules = {}
        for path in paths:
            design_modules.update(read_netlist(path))
        top_name = "mactan" if args.level == "top" else LANE_MODULE
        if top_name not in design_modules or LANE_MODULE not in design_modules:
            raise CheckError(f"netlists hold {sorted(design_modules)}, need {top_name} and {LANE_MODULE}")
        cells = sum(len(module.instances) for module in design_modules.values())
        log(f"read {', '.join(paths)} ({cells} instances in {len(design_modules)} modules) "
            f"in {time.time() - started:.0f} s")
        model_files, _ = build_cell_models(design_modules, build / "models", log)

        runs = [None]
        if args.level == "top":
            positions = sorted(lane_index(instance.name) for instance in design_modules[top_name].instances
                               if instance.cell == LANE_MODULE)
            if positions != list(range(8)):
                raise CheckError(f"{top_name} holds lanes {positions}, not 0 to 7")
            runs = [positions[first:first + args.netlist_lanes] for first in range(0, 8, args.netlist_lanes)]
        folders = []
        compiles = []
        simulations = []
        for run_index, netlist_lanes in enumerate(runs):
            folder = build / f"run_{run_index}"
            folder.mkdir(parents=True, exist_ok=True)
            sources = [str(path) for path in model_files] + [str(path) for path in paths]
            if netlist_lanes is not None and len(netlist_lanes) < 8:
                log(f"run {run_index}: lanes {', '.join(map(str, netlist_lanes))} from the lane netlist, "
                    f"the others from the lane RTL")
                sources[len(model_files)] = str(mixed_top(args.netlist, netlist_lanes, folder))
                sources += rtl_lane(folder)
            compile_job, run_job = simulation_jobs(args, folder, sources)
            folders.append(folder)
            compiles.append(compile_job)
            simulations.append(run_job)

        # Compiling two netlist lanes takes about 5 GB, so compiles run in pairs.
        run_jobs(compiles, log, threads=2 if args.level == "top" else 1)
        reset_text = f"rst_n low {args.reset_ps / 1000:g} ns"
        if args.level == "top":
            reset_text += f", hresetn low {args.bus_reset_ps / 1000:g} ns"
        log(f"{reset_text}, {args.cycles} clk cycles checked after the release")
        run_jobs(simulations, log)
        failures = 0
        for folder in folders:
            log(f"{folder.name}:")
            failures += judge(args, folder, log)
        if failures:
            raise CheckError(f"{failures} control outputs unknown after reset")
    except CheckError as error:
        log(f"FAIL {error}")
        log(f"RESET XCHECK {args.level}: FAIL after {time.time() - started:.0f} s")
        sys.exit(1)
    log("note: outputs only, so a register without reset that is overwritten before an output reads it is not "
        "seen" + (", and lanes in RTL positions are judged at register level" if args.level == "top" else ""))
    log(f"RESET XCHECK {args.level}: PASS, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
