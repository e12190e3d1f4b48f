import argparse
import gzip
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MODEL_DIR = PROJECT / "tb/models"
THREADS = 3
MEMORY_LIMIT_MB = float(os.environ.get("SIM_MEMORY_LIMIT_MB", 12000))

BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDFHx\d")
LOCKUP_LATCH = re.compile(r"^DLLx\d")
LANE_MODULE = "mactan_lane"


class CheckError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes: non-ANSI module headers, declarations, assigns and
# instances with named connections. Every connection is kept as a list of bit names, most significant first.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1"}


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None
        self.conflicts = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base.lower()]
    if per_digit is None:
        text = bin(int(digits))[2:]
    else:
        text = "".join(
            digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b") for digit in digits
        )
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if bit == "?" else bit) for bit in text]


def parse_expression(module, tokens, index):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(module, tokens, index)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if CONSTANT.fullmatch(token):
        return constant_bits(token), index + 1
    name = token[1:] if token.startswith("\\") else token
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        high = int(tokens[index + 2])
        if tokens[index + 3] == ":":
            low = int(tokens[index + 4])
            index += 6
        else:
            low = high
            index += 4
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return module.bits(name), index + 1


def parse_statement(module, tokens):
    head = tokens[0]
    if head in DECLARATIONS:
        index = 1
        while tokens[index] in DECLARATIONS or tokens[index] == "signed":
            index += 1
        bus = None
        if tokens[index] == "[":
            bus = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        for token in tokens[index:]:
            if token == ",":
                continue
            name = token[1:] if token.startswith("\\") else token
            if bus:
                module.ranges[name] = bus
            if head in ("input", "output", "inout"):
                module.direction[name] = head
        return
    if head == "assign":
        equal = tokens.index("=")
        left, _ = parse_expression(module, tokens[1:equal], 0)
        right, _ = parse_expression(module, tokens[equal + 1:], 0)
        if len(left) != len(right):
            raise CheckError(f"{module.path}: assign of {len(right)} bits to {len(left)} in {' '.join(tokens)}")
        module.assigns.extend(zip(left, right))
        return
    index = 1
    if tokens[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            index += 1
            if depth == 0:
                break
    name = tokens[index]
    name = name[1:] if name.startswith("\\") else name
    if tokens[index + 1] != "(":
        raise CheckError(f"{module.path}: cannot read statement {' '.join(tokens[:8])}")
    index += 2
    pins = {}
    while tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise CheckError(f"{module.path}: instance {name} uses positional connections")
        pin = tokens[index + 1]
        index += 3
        if tokens[index] == ")":
            pins[pin] = []
        else:
            pins[pin], index = parse_expression(module, tokens, index)
        if tokens[index] != ")":
            raise CheckError(f"{module.path}: cannot read pin {pin} of {name}")
        index += 1
    module.instances.append(Instance(head, name, pins))


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens:
            if tokens[0] == "endmodule":
                module = None
                tokens = tokens[1:]
                continue
            if tokens[0] == "module":
                name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
                module = Module(name, path)
                modules[name] = module
                if "input" in tokens or "output" in tokens:
                    raise CheckError(f"{path}: module {name} has an ANSI header, which this reader does not take")
                module.ports = [token for token in tokens[2:] if token not in "(),"]
                break
            if module is None:
                raise CheckError(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
            parse_statement(module, tokens)
            break
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def read_model_directions(paths):
    # Port directions of cell models, from either header style.
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            direction = None
            for part in header.split(","):
                found = re.match(r"\s*(input|output|inout)\b", part)
                if found:
                    direction = found.group(1)
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", part))
                words = [word for word in words if word not in DECLARATIONS and word != "signed"]
                if direction and words:
                    pins[words[-1]] = direction
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration.group(2)))
                for word in words:
                    if word not in DECLARATIONS and word != "signed":
                        pins[word] = declaration.group(1)
            directions[name.lstrip("\\")] = pins
    return directions


# CELL MODELS
# Logic cells come from the typical-corner Liberty through Yosys at run time. Cells whose Liberty has no
# function that Yosys reads (the clock gate's statetable) come from tb/models, and the shift runs bring
# their own scan flop model. Physical-only cells without connections (taps, fill) get empty modules.
def liberty_cells():
    cells = {}
    for path in sorted(LIBERTY_DIR.glob("asap7sc7p5t_*_TT_*")):
        if "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cells.setdefault(found.group(1), path)
    if not cells:
        raise CheckError(f"no ASAP7 Liberty found in {LIBERTY_DIR}")
    return cells


def hand_models(extra=()):
    models = {}
    for path in sorted(MODEL_DIR.glob("*.v")) + sorted(MODEL_DIR.glob("*.sv")) + list(extra):
        for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
            models[name] = Path(path)
    return models


def check_clock_gate_liberty(liberty):
    # The hand-written clock gate follows this statetable; a kit that says otherwise stops the run.
    opener = gzip.open if liberty.suffix == ".gz" else open
    with opener(liberty, "rt") as stream:
        text = stream.read()
    start = text.find("cell (ICGx1_ASAP7_75t_R)")
    if start < 0:
        raise CheckError(f"{liberty}: no ICGx1_ASAP7_75t_R")
    cell = text[start:text.find("\n  cell (", start + 1)]
    table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]*)"', cell)
    rows = [" ".join(row.replace("\\", " ").split()) for row in table.group(1).split(",")] if table else []
    expected = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]
    if rows != expected or 'state_function : "CLK & IQ"' not in cell:
        raise CheckError(f"{liberty}: ICGx1_ASAP7_75t_R is not the latch and AND gate of its hand-written model")


def build_cell_models(design_modules, build, log, own_models=()):
    used = {}
    for module in design_modules.values():
        for instance in module.instances:
            if instance.cell not in design_modules:
                used.setdefault(instance.cell, []).append(instance)
    hand = hand_models(own_models)
    liberty = liberty_cells()
    from_liberty = {}
    stubs = []
    missing = []
    for cell, instances in sorted(used.items()):
        if cell in hand:
            continue
        if cell in liberty:
            from_liberty.setdefault(liberty[cell], []).append(cell)
        elif all(not any(instance.pins.values()) for instance in instances):
            stubs.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    if "ICGx1_ASAP7_75t_R" in used:
        if "ICGx1_ASAP7_75t_R" not in liberty:
            raise CheckError("no Liberty view of ICGx1_ASAP7_75t_R to compare its model with")
        check_clock_gate_liberty(liberty["ICGx1_ASAP7_75t_R"])

    build.mkdir(parents=True, exist_ok=True)
    script = build / "cell_models.ys"
    liberty_models = build / "cell_models.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in sorted(from_liberty)]
    lines.append("select -none")
    lines += [f"select -add {cell}" for cells in from_liberty.values() for cell in sorted(cells)]
    lines.append(f"write_verilog -noattr -selected {liberty_models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "cell_models.log", log, "yosys read_liberty")
    stub_models = build / "physical_cells.v"
    stub_models.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in stubs))

    files = [liberty_models, stub_models] + sorted({hand[cell] for cell in used if cell in hand})
    directions = read_model_directions(files)
    absent = [cell for cell in used if cell not in directions]
    if absent:
        raise CheckError(f"Yosys wrote no model for {', '.join(sorted(absent))}")
    log(f"cell models: {sum(len(cells) for cells in from_liberty.values())} from Liberty, "
        f"{len([cell for cell in used if cell in hand])} hand-written, {len(stubs)} physical-only")
    return files, directions


# RUNS
# Tools run with their output in logs, at most THREADS at once. Resident memory is sampled every second for
# each job's process tree and for all of them together, and every job stops when the sum passes the limit.
def tree_resident_mb(roots):
    parents = {}
    resident = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            parents[int(entry)] = int(fields[1])
            resident[int(entry)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    totals = dict.fromkeys(roots, 0.0)
    for pid in resident:
        ancestor = pid
        while ancestor not in (0, 1) and ancestor not in totals and ancestor in parents:
            ancestor = parents[ancestor]
        if ancestor in totals:
            totals[ancestor] += resident[pid] / 2**20
    return totals


def run_jobs(jobs, log, threads=THREADS):
    # jobs: (command, log path, label) each; returns the wall time of each.
    waiting = list(jobs)
    active = {}
    finished = {}
    peak_total = 0.0
    peaks = {}
    stopped = False
    failures = []
    try:
        while waiting or active:
            while waiting and len(active) < threads and not stopped:
                command, log_path, label = waiting.pop(0)
                stream = open(log_path, "w")
                try:
                    process = subprocess.Popen([str(part) for part in command], stdout=stream,
                                               stderr=subprocess.STDOUT, start_new_session=True,
                                               env={**os.environ, "TMPDIR": "/tmp"})
                except OSError as error:
                    raise CheckError(f"{label} cannot start: {error}")
                active[process.pid] = (process, stream, log_path, label, time.time())
                peaks[process.pid] = 0.0
            if stopped and not active:
                break
            time.sleep(1)
            sizes = tree_resident_mb(set(active))
            for pid, size in sizes.items():
                peaks[pid] = max(peaks[pid], size)
            total = sum(sizes.values())
            peak_total = max(peak_total, total)
            if total > MEMORY_LIMIT_MB and not stopped:
                stopped = True
                for pid in active:
                    os.killpg(pid, 9)
            for pid in list(active):
                done, status = os.waitpid(pid, os.WNOHANG)
                if not done:
                    continue
                process, stream, log_path, label, start = active.pop(pid)
                stream.close()
                seconds = time.time() - start
                code = os.waitstatus_to_exitcode(status)
                log(f"{label}: {seconds:.0f} s, {peaks.pop(pid):.0f} MB, exit {code}, log {log_path}")
                finished[label] = seconds
                if code != 0 and not stopped:
                    tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
                    failures.append(f"{label} failed (exit {code}):\n  " + "\n  ".join(tail))
    finally:
        for pid in active:
            try:
                os.killpg(pid, 9)
            except ProcessLookupError:
                pass
    if jobs:
        log(f"all jobs together: at most {peak_total:.0f} MB resident")
    if stopped:
        raise CheckError(f"stopped at {peak_total:.0f} MB, over the limit of {MEMORY_LIMIT_MB:.0f} MB")
    if failures:
        raise CheckError("\n".join(failures))
    return finished


def stop_on_signal(number, frame):
    raise CheckError(f"stopped by signal {number}")


def run(command, log_path, log, label):
    return run_jobs([(command, log_path, label)], log)[label]


# DRIVERS
def build_drivers(module, design_modules, directions):
    drivers = {}
    conflicts = set()

    def add(bit, driver):
        if bit.startswith("1'b"):
            conflicts.add(bit)
        elif bit in drivers:
            conflicts.add(bit)
        else:
            drivers[bit] = driver

    for port in module.ports:
        if module.direction.get(port) == "input":
            for bit in module.port_bits(port):
                add(bit, ("port", bit))
    for left, right in module.assigns:
        add(left, ("assign", right))
    for instance in module.instances:
        if instance.cell in design_modules:
            child = design_modules[instance.cell]
            pins = child.direction
        else:
            child = None
            pins = directions[instance.cell]
        for pin, bits in instance.pins.items():
            if pin not in pins:
                raise CheckError(f"{module.name}: {instance.name} connects {pin}, which {instance.cell} lacks")
            if pins[pin] != "output":
                continue
            names = child.port_bits(pin) if child else [pin] if len(bits) == 1 else [
                f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            if len(names) != len(bits):
                raise CheckError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
            for bit, name in zip(bits, names):
                add(bit, ("cell", instance, pin, name))
    module.drivers = drivers
    module.conflicts = conflicts


# CHAIN TRACE
# Backwards from a scan output to the scan input that feeds it, through buffers, inverters, scan flops
# (QN to SI), lockup latches (Q to D) and, at the top, lane chains (scan_out[k] to scan_in[k]).
class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.latches = 0
        self.buffers = 0
        self.lanes = []
        self.source = None

    def length(self):
        return len(self.flops) + sum(lane.length() for _, _, lane in self.lanes)

    def total_inversions(self):
        return self.inversions + sum(lane.total_inversions() for _, _, lane in self.lanes)

    def total_latches(self):
        return self.latches + sum(lane.total_latches() for _, _, lane in self.lanes)


def driver_of(module, bit, what):
    if bit in module.conflicts:
        raise CheckError(f"{module.name}: {what} net {bit} has more than one driver or is a constant")
    if bit not in module.drivers:
        raise CheckError(f"{module.name}: {what} net {bit} has no driver")
    return module.drivers[bit]


def single_bit(instance, pin, module):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise CheckError(f"{module.name}: {instance.name}.{pin} is not connected")
    return bits[0]


def trace_to_port(module, bit, port, what):
    # Through buffers and assigns only, as the scan enable runs.
    for _ in range(256):
        driver = driver_of(module, bit, what)
        if driver[0] == "port":
            if driver[1] != port:
                raise CheckError(f"{module.name}: {what} comes from port {driver[1]}, not {port}")
            return
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance = driver[1]
        if not BUFFER.match(instance.cell):
            raise CheckError(f"{module.name}: {what} is driven by {instance.cell} {instance.name}, not from {port}")
        bit = single_bit(instance, "A", module)
    raise CheckError(f"{module.name}: {what} runs through more than 256 buffers")


def trace_chain(module, output_bit, design_modules, lane_chains):
    chain = Chain()
    bit = output_bit
    seen = set()
    while True:
        if bit in seen:
            raise CheckError(f"{module.name}: chain from {output_bit} loops at {bit}")
        seen.add(bit)
        if bit.startswith("1'b"):
            after = f" at {chain.flops[-1].name}.SI" if chain.flops else ""
            raise CheckError(f"{module.name}: chain to {output_bit} is tied to {bit}{after}")
        driver = driver_of(module, bit, f"chain to {output_bit}:")
        if driver[0] == "port":
            chain.source = driver[1]
            break
        if driver[0] == "assign":
            bit = driver[1]
            continue
        _, instance, pin, port_bit = driver
        cell = instance.cell
        if cell in design_modules:
            found = re.fullmatch(r"scan_out\[(\d+)\]", port_bit)
            if not found:
                raise CheckError(f"{module.name}: chain to {output_bit} reaches {instance.name}.{port_bit}")
            inner = lane_chains.get((cell, port_bit))
            if inner is None:
                raise CheckError(f"{module.name}: chain to {output_bit} passes {cell} {port_bit}, whose trace failed")
            entry = inner.source
            chain.lanes.append((instance.name, port_bit, inner))
            child = design_modules[cell]
            bits = instance.pins.get("scan_in", [])
            names = child.port_bits("scan_in")
            if len(bits) != len(names):
                raise CheckError(f"{module.name}: {instance.name}.scan_in has {len(bits)} bits")
            bit = bits[names.index(entry)]
        elif BUFFER.match(cell):
            chain.buffers += 1
            bit = single_bit(instance, "A", module)
        elif INVERTER.match(cell):
            chain.inversions += 1
            bit = single_bit(instance, "A", module)
        elif SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops.append(instance)
            chain.inversions += 1
            bit = single_bit(instance, "SI", module)
        elif LOCKUP_LATCH.match(cell) and pin == "Q":
            chain.latches += 1
            bit = single_bit(instance, "D", module)
        else:
            raise CheckError(f"{module.name}: chain to {output_bit} cannot be traced through {cell} "
                             f"{instance.name} (pin {pin})")
    chain.flops.reverse()
    chain.lanes.reverse()
    return chain


def lane_index(name):
    found = re.search(r"\[(\d+)\]", name)
    return int(found.group(1)) if found else None


def trace_level(level, top, design_modules, log):
    for module in design_modules.values():
        log(f"{module.name}: {len(module.instances)} instances, "
            f"{sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))} scan flops")
    lane_chains = {}
    failures = []
    ordered = [design_modules[LANE_MODULE]] if level == "top" else []
    ordered.append(top)
    results = {}
    for module in ordered:
        outputs = [bit for bit in module.port_bits("scan_out")]
        outputs.sort(key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
        chained = {}
        for bit in outputs:
            index = int(re.search(r"\[(\d+)\]", bit).group(1))
            try:
                chain = trace_chain(module, bit, design_modules, lane_chains)
                if chain.source != f"scan_in[{index}]":
                    raise CheckError(f"{module.name}: {bit} is fed from {chain.source}, not scan_in[{index}]")
                if module.name != LANE_MODULE and index < 8:
                    expected = [(lane, f"scan_out[{index}]") for lane in range(8)]
                    passed = [(lane_index(name), port) for name, port, _ in chain.lanes]
                    if passed != expected:
                        raise CheckError(f"{module.name}: chain {index} passes {passed}, not lanes 0 to 7 in order")
                for flop in chain.flops:
                    trace_to_port(module, single_bit(flop, "SE", module), "scan_en", f"SE of {flop.name}")
                    if id(flop) in chained:
                        raise CheckError(f"{module.name}: {flop.name} is on chains {chained[id(flop)]} and {index}")
                    chained[id(flop)] = index
            except CheckError as error:
                failures.append(str(error))
                log(f"FAIL {module.name} {bit}: {error}")
                continue
            results[(module.name, index)] = chain
            if module.name == LANE_MODULE:
                lane_chains[(LANE_MODULE, bit)] = chain
        flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
        orphans = [flop.name for flop in flops if id(flop) not in chained]
        if orphans:
            failures.append(f"{module.name}: {len(orphans)} scan flops on no chain, first {orphans[:3]}")
            log(f"FAIL {module.name}: {len(orphans)} scan flops on no chain, first {orphans[:3]}")
        for instance in module.instances:
            if instance.cell in design_modules:
                try:
                    trace_to_port(module, single_bit(instance, "scan_en", module), "scan_en",
                                  f"scan_en of {instance.name}")
                except CheckError as error:
                    failures.append(str(error))
                    log(f"FAIL {error}")
        log(f"{module.name}: {len(flops)} scan flops, {len(chained)} on chains")
    return results, failures


# CHAIN REPORTS
# The stitcher writes the length and the end flops of each chain it builds. These are the expected
# chains: the trace and the simulation must both find them.
class Expected:
    def __init__(self, length, first, last):
        self.length = length
        self.first = first
        self.last = last


def read_chain_report(path, first_chain=0):
    if not path or not Path(path).is_file():
        raise CheckError(f"no chain report {path}")
    rows = {}
    summary = None
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
            names = [field.replace("\\[", "[").replace("\\]", "]") for field in fields[2:]]
            rows[first_chain + int(fields[0])] = Expected(int(fields[1]), *names)
        elif line.startswith("scan flops"):
            summary = [int(number) for number in re.findall(r"\d+", line)]
        elif line.strip():
            raise CheckError(f"{path}: unreadable line {line!r}")
    if not rows or summary is None:
        raise CheckError(f"{path}: no chains or no summary line")
    return rows, summary[0], summary[1]


def check_against_report(module, traced, rows, flops, latches, log):
    failures = []
    count = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
    if count != flops:
        failures.append(f"{module.name}: {count} scan flops in the netlist, {flops} in the chain report")
    for index, expected in sorted(rows.items()):
        chain = traced.get((module.name, index))
        if chain is None:
            failures.append(f"{module.name}: chain {index} of the report was not traced")
            continue
        found = (len(chain.flops), chain.flops[0].name if chain.flops else None,
                 chain.flops[-1].name if chain.flops else None)
        if found != (expected.length, expected.first, expected.last):
            failures.append(f"{module.name}: chain {index} traced as {found[0]} flops from {found[1]} to {found[2]}, "
                            f"reported {expected.length} from {expected.first} to {expected.last}")
    found_latches = sum(traced[(module.name, index)].latches for index in rows if (module.name, index) in traced)
    if found_latches != latches:
        failures.append(f"{module.name}: {found_latches} lockup latches traced, {latches} in the chain report")
    for failure in failures:
        log(f"FAIL {failure}")
    return failures


# SHIFT FLOP MODEL
# The Liberty model of a scan flop evaluates its next-state logic at every change of SI, which made the
# shift runs three times slower. Shift runs use a registered select instead, once each flop's Liberty is
# seen to give that function. With SE at 1 it ignores D, as the Liberty expression does when D is X.
SHIFT_NEXT_STATE = "(!D * !SE) + (!D * !SI) + (SE * !SI)"

# An edge into X counts as a rising edge in Verilog, so a flop behind a clock gate that shift mode leaves
# unknown would still shift. Here an unknown clock makes the flop unknown instead.
SHIFT_FLOP = """module CELL (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output reg QN;

  always @(posedge CLK) begin
    QN <= CLK === 1'b1 ? (SE ? ~SI : ~D) : 1'bx;
  end

endmodule
"""
_liberty_text = {}


def liberty_cell_text(path, cell):
    if path not in _liberty_text:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            _liberty_text[path] = stream.read()
    text = _liberty_text[path]
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"{path}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def shift_flop_models(cells, path):
    liberty = liberty_cells()
    text = []
    for cell in sorted(cells):
        if cell not in liberty:
            raise CheckError(f"no Liberty view of {cell}")
        body = liberty_cell_text(liberty[cell], cell)
        flop = re.search(r"\bff\s*\(\s*\"?IQN\"?\s*,\s*\"?IQNN\"?\s*\)\s*\{([^}]*)\}", body)
        output = re.search(r"\bpin\s*\(\s*\"?QN\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body)
        if not flop or not output or output.group(1).strip() != "IQN" \
                or not re.search(r"clocked_on\s*:\s*\"CLK\"", flop.group(1)) \
                or f'next_state : "{SHIFT_NEXT_STATE}"' not in flop.group(1):
            raise CheckError(f"{liberty[cell]}: {cell} is not the flop of the shift model "
                             f"(QN = IQN, next state {SHIFT_NEXT_STATE} on the rising CLK)")
        text.append(SHIFT_FLOP.replace("CELL", cell))
    path.write_text("\n".join(text))
    return path


# SHIFT CONE
# In shift mode only the scan path, the clocks and the scan enable can reach scan_out. A chain's cone is
# the fan-in of its scan_out bit, cut at each scan flop's D and each clock gate's ENA, which are tied to
# X. Since X only ever spreads, a known value at scan_out shows that it is independent of everything cut
# away, so the cone gives the same scan_out as the whole netlist whenever it gives no X.
CLOCK_GATE = re.compile(r"^ICGx\d")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"(.*)\[(\d+)\]$")


def cut_pin(cell, pin):
    return (SCAN_FLOP.match(cell) and pin == "D") or (CLOCK_GATE.match(cell) and pin == "ENA")


class Cone:
    def __init__(self):
        self.instances = {}
        self.child_outputs = {}
        self.assigns = []
        self.inputs = set()


def port_name(module, bit):
    found = BUS_BIT.match(bit)
    return found.group(1) if found and found.group(1) in module.ranges else bit


def shift_cone(module, start_bits, design_modules, directions, child_cones):
    cone = Cone()
    seen = set()
    frontier = list(start_bits)
    while frontier:
        bit = frontier.pop()
        if bit in seen or bit.startswith("1'b"):
            continue
        seen.add(bit)
        if bit in module.conflicts:
            raise CheckError(f"{module.name}: net {bit} in a shift cone has more than one driver")
        driver = module.drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "port":
            cone.inputs.add(bit)
            continue
        if driver[0] == "assign":
            cone.assigns.append((bit, driver[1]))
            frontier.append(driver[1])
            continue
        _, instance, pin, port_bit = driver
        cone.instances[id(instance)] = instance
        if instance.cell in design_modules:
            reached = cone.child_outputs.setdefault(id(instance), set())
            if port_bit in reached:
                continue
            reached.add(port_bit)
            key = (instance.cell, port_bit)
            if key not in child_cones:
                child = design_modules[instance.cell]
                child_cones[key] = shift_cone(child, [port_bit], design_modules, directions, child_cones)
            child = design_modules[instance.cell]
            for child_bit in child_cones[key].inputs:
                port = port_name(child, child_bit)
                bits = instance.pins.get(port, [])
                names = child.port_bits(port)
                if len(bits) != len(names):
                    raise CheckError(f"{module.name}: {instance.name}.{port} has {len(bits)} bits for {len(names)}")
                frontier.append(bits[names.index(child_bit)])
            continue
        for pin_name, bits in instance.pins.items():
            if directions[instance.cell].get(pin_name) == "input" and not cut_pin(instance.cell, pin_name):
                frontier.extend(bits)
    return cone


def verilog_name(module, bit):
    if bit.startswith("1'b"):
        return bit
    found = BUS_BIT.match(bit)
    if found and found.group(1) in module.ranges:
        return f"{verilog_name(module, found.group(1))}[{found.group(2)}]"
    return bit if SIMPLE_NAME.match(bit) else f"\\{bit} "


def connection(module, bits):
    if len(bits) == 1:
        return verilog_name(module, bits[0])
    return "{" + ", ".join(verilog_name(module, bit) for bit in bits) + "}"


def write_cone_module(module, instances, assigns, child_pins):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        bus = module.ranges.get(port)
        lines.append(f"  {module.direction[port]} {'[%d:%d] ' % bus if bus else ''}{verilog_name(module, port)};")
    nets = set()
    body = []
    for left, right in assigns:
        nets.update((left, right))
        body.append(f"  assign {verilog_name(module, left)} = {verilog_name(module, right)};")
    for instance in instances:
        pins = []
        for pin, bits in instance.pins.items():
            if instance.cell in child_pins and pin not in child_pins[instance.cell]:
                continue
            if cut_pin(instance.cell, pin):
                pins.append(f".{pin}(1'bx)")
                continue
            nets.update(bits)
            pins.append(f".{pin}({connection(module, bits) if bits else ''})")
        body.append(f"  {instance.cell} {verilog_name(module, instance.name)} ({', '.join(pins)});")
    declared = set()
    for bit in sorted(nets):
        name = port_name(module, bit)
        if bit.startswith("1'b") or name in module.direction or name in declared:
            continue
        declared.add(name)
        bus = module.ranges.get(name)
        lines.append(f"  wire {'[%d:%d] ' % bus if bus else ''}{verilog_name(module, name)};")
    return "\n".join(lines + body + ["endmodule", ""])


def write_chain_netlist(top, index, design_modules, directions, path):
    child_cones = {}
    cone = shift_cone(top, [f"scan_out[{index}]"], design_modules, directions, child_cones)
    text = []
    child_pins = {}
    cells = {}
    for instance in cone.instances.values():
        if instance.cell not in design_modules:
            cells[instance.cell] = cells.get(instance.cell, 0) + 1
    for cell in sorted({instance.cell for instance in cone.instances.values() if instance.cell in design_modules}):
        child = design_modules[cell]
        reached = sorted({bit for key, outputs in cone.child_outputs.items() for bit in outputs
                          if cone.instances[key].cell == cell})
        instances = {}
        assigns = []
        ports = set()
        for bit in reached:
            part = child_cones[(cell, bit)]
            instances.update(part.instances)
            assigns += [pair for pair in part.assigns if pair not in assigns]
            ports |= {port_name(child, name) for name in part.inputs | {bit}}
        child_pins[cell] = ports
        for instance in instances.values():
            cells[instance.cell] = cells.get(instance.cell, 0) + cone_copies(cone, cell)
        text.append(write_cone_module(child, instances.values(), assigns, {}))
    text.append(write_cone_module(top, cone.instances.values(), cone.assigns, child_pins))
    path.write_text("\n".join(text))
    return cells, sorted({port_name(top, bit) for bit in cone.inputs})


def cone_copies(cone, cell):
    return sum(1 for instance in cone.instances.values() if instance.cell == cell)


# SIMULATION CHECK
# scan_out is sampled before each rising edge. Every flop starts at X, so a chain of L flops shows X for
# the first L samples and then the data sent L cycles before, inverted if the chain holds an odd number of
# inversions.
def check_chain(index, expected, chain, patterns, responses_path, width, cycles, log):
    lines = Path(responses_path).read_text().split()
    if len(lines) != cycles or any(len(line) != width or set(line.lower()) - set("01xz") for line in lines):
        raise CheckError(f"{responses_path}: {len(lines)} readable samples for {cycles} cycles")
    seen = [line[width - 1 - index].lower() for line in lines]
    sent = [row[index] for row in patterns]
    first_known = next((cycle for cycle, value in enumerate(seen) if value in "01"), cycles)
    unknown_after = [cycle for cycle in range(first_known, cycles) if seen[cycle] not in "01"]
    polarity = chain.total_inversions() % 2 if chain else expected % 2
    checked = range(expected, cycles)
    mismatches = [cycle for cycle in checked
                  if seen[cycle] in "01" and int(seen[cycle]) != sent[cycle - expected] ^ polarity]
    state = "PASS" if first_known == expected and not unknown_after and not mismatches else "FAIL"
    traced = f"traced {chain.length()}" if chain else "trace failed"
    measured = f"first known value at cycle {first_known}" if first_known < cycles else f"X in all {cycles} samples"
    detail = ""
    if unknown_after:
        detail += f", X at cycle {unknown_after[0]} and {len(unknown_after) - 1} more"
    if mismatches:
        detail += f", {len(mismatches)} of {len(checked)} samples differ, first at cycle {mismatches[0]}"
    log(f"  chain {index}: expected {expected}, {traced}, {measured}"
        f"{', inverting' if polarity else ', non-inverting'}{detail}  {state}")
    return [] if state == "PASS" else [f"chain {index}: expected length {expected}, {measured}{detail}"]


def main():
    parser = argparse.ArgumentParser(description="Four-state scan shift check of a netlist in Icarus")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--lane-netlist", help="lane netlist, at the top")
    parser.add_argument("--chain-report", required=True, help="the stitcher's report for the level's own chains")
    parser.add_argument("--lane-chain-report", help="the lane's chain report, at the top")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    report = open(build / "scan_shift.rpt", "w")
    signal.signal(signal.SIGTERM, stop_on_signal)

    def log(text):
        print(text, flush=True)
        report.write(text + "\n")
        report.flush()

    started = time.time()
    failures = []
    try:
        # NETLISTS AND REPORTS
        paths = [args.netlist] + ([args.lane_netlist] if args.level == "top" else [])
        if args.level == "top" and not (args.lane_netlist and args.lane_chain_report):
            raise CheckError("the top needs --lane-netlist and --lane-chain-report")
        for path in paths:
            if not Path(path).is_file():
                raise CheckError(f"no netlist {path}")
        design_modules = {}
        for path in paths:
            design_modules.update(read_netlist(path))
        top_name = "mactan" if args.level == "top" else LANE_MODULE
        if top_name not in design_modules or LANE_MODULE not in design_modules:
            raise CheckError(f"netlists hold {sorted(design_modules)}, need {top_name} and {LANE_MODULE}")
        top = design_modules[top_name]
        log(f"read {', '.join(paths)} in {time.time() - started:.0f} s")
        if args.level == "lane":
            reports = {LANE_MODULE: read_chain_report(args.chain_report)}
        else:
            reports = {LANE_MODULE: read_chain_report(args.lane_chain_report),
                       top_name: read_chain_report(args.chain_report, 8)}

        used = {instance.cell for module in design_modules.values() for instance in module.instances}
        flop_models = shift_flop_models({cell for cell in used if SCAN_FLOP.match(cell)},
                                        build / "shift_flops.v")
        model_files, directions = build_cell_models(design_modules, build / "models", log, [flop_models])
        for module in design_modules.values():
            build_drivers(module, design_modules, directions)

        # TRACE
        traced, trace_failures = trace_level(args.level, top, design_modules, log)
        for name, (rows, flops, latches) in reports.items():
            trace_failures += check_against_report(design_modules[name], traced, rows, flops, latches, log)
        failures += trace_failures
        width = len(top.port_bits("scan_in"))
        lane_rows = reports[LANE_MODULE][0]
        if args.level == "lane":
            expected = {index: row.length for index, row in lane_rows.items()}
        else:
            expected = {index: 8 * lane_rows[index].length for index in range(8) if index in lane_rows}
            expected.update({index: row.length for index, row in reports[top_name][0].items()})
        if sorted(expected) != list(range(width)):
            raise CheckError(f"chain reports give chains {sorted(expected)} for {width} scan outputs")
        chains = {index: chain for (name, index), chain in traced.items() if name == top_name}
        for index in range(width):
            chain = chains.get(index)
            if chain:
                lanes = f", through {len(chain.lanes)} lane chains" if chain.lanes else ""
                log(f"  chain {index}: {chain.length()} flops ({len(chain.flops)} at this level{lanes}), "
                    f"{chain.total_inversions()} inversions, {chain.total_latches()} lockup latches, "
                    f"{chain.buffers} buffers at this level, expected {expected[index]}")
        log(f"traced {len(chains)} chains of {top_name} in {time.time() - started:.0f} s, "
            f"{len(trace_failures)} trace failures")

        # SHIFT CONES
        cycles = {index: expected[index] + 256 for index in range(width)}
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(max(cycles.values()) + 1)]
        bench = f"scan_shift_{args.level}_tb"
        compiles = []
        runs = []
        for index in range(width):
            folder = build / f"chain_{index}"
            folder.mkdir(exist_ok=True)
            cells, inputs = write_chain_netlist(top, index, design_modules, directions, folder / "cone.v")
            summary = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items(), key=lambda item: -item[1]))
            log(f"chain {index} cone: {summary}; from ports {', '.join(inputs)}")
            sources = [str(path) for path in model_files]
            sources += [str(folder / "cone.v"), str(PROJECT / f"tb/scan/{bench}.sv")]
            compiles.append((["iverilog", "-g2012", "-o", folder / "shift", "-s", bench] + sources,
                             folder / "iverilog.log", f"chain {index} compile"))
            pattern_file = folder / "patterns.txt"
            pattern_file.write_text("".join("".join(str(row[bit]) for bit in reversed(range(width))) + "\n"
                                            for row in patterns[:cycles[index] + 1]))
            runs.append((["vvp", "-n", folder / "shift", f"+patterns={pattern_file}",
                          f"+responses={folder / 'responses.txt'}", f"+cycles={cycles[index]}"],
                         folder / "vvp.log", f"chain {index} shift"))
        log(f"cones written in {time.time() - started:.0f} s")

        # SHIFT RUNS
        run_jobs(compiles, log)
        order = sorted(range(width), key=lambda index: -cycles[index])
        run_jobs([runs[index] for index in order], log)
        log(f"{args.level} shift runs, every flop starting at X:")
        for index in range(width):
            failures += check_chain(index, expected[index], chains.get(index), patterns,
                                    build / f"chain_{index}" / "responses.txt", width, cycles[index], log)
        if failures:
            raise CheckError(f"{len(failures)} failures")
    except CheckError as error:
        log(f"FAIL {error}")
        log(f"SCAN SHIFT {args.level}: FAIL after {time.time() - started:.0f} s")
        sys.exit(1)
    log("note: zero-delay simulation, so hold, clock skew and the lockup latches' half cycle are not seen")
    log(f"SCAN SHIFT {args.level}: PASS, {width} chains, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
