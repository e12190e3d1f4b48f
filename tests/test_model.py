import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import mactan_model as mm  # noqa: E402
from gen_cases import channel  # noqa: E402

QUARTER_LSB = 0.25


# LOOK-AHEAD FORM AGAINST A GROUP-SERIAL RECURSION

def wrong_loop_table(gain, decay):
    table = mm.Table.build(gain, decay)
    table.powers[26] = table.powers[25]
    return table


def impulse_error(gain, decay, group, build_table, blocks=60):
    """Largest difference in LSB between the section's t values and the
    float recursion u[m] = A u[m - 1] + 2 g n[m], A = P_1 / 4096, for a
    single group input of 6 (a tail of the largest group sum)."""
    symbols = [1, -1] * (26 * (blocks + 10))
    start = 10
    for q in range(4):
        symbols[52 * start + 4 * group + q] = 3
    section = mm.Section(0)
    table = build_table(gain, decay)
    values = {}
    for advance in range(blocks):
        block = advance + 5
        taps = mm.Taps([symbols[52 * block + i] for i in range(-1, 53)], [True] * 54)
        section.advance_pipeline(table, taps)
        values[advance + 2] = list(section.s4_values)
    group_decay = mm.Table.build(gain, decay).powers[1] / 4096
    tail = 0.0
    worst = 0.0
    for block in range(5, blocks + 2):
        for j in range(mm.GROUPS):
            n = sum(symbols[52 * block + 4 * j + q] for q in range(4)) / 2
            tail = group_decay * tail + 2 * gain * n
            worst = max(worst, abs(values[block][j] - tail) / 64)
    return worst


def check_lookahead(build_table):
    worst = 0.0
    for gain in (511, -511):
        for decay in list(range(0, 4065, 128)) + [4000, 4063, 4064]:
            for group in (0, 6, 12):
                worst = max(worst, impulse_error(gain, decay, group, build_table))
    assert worst < QUARTER_LSB, f"look-ahead error {worst:.3f} LSB"
    return f"largest impulse error {worst:.3f} LSB"


def random_data_error(gain, decay, blocks=600, seed=1):
    rng = random.Random(seed)
    symbols = [rng.choice((-3, -1, 1, 3)) for _ in range(52 * (blocks + 10))]
    section = mm.Section(0)
    table = mm.Table.build(gain, decay)
    values = {}
    for advance in range(blocks):
        block = advance + 5
        taps = mm.Taps([symbols[52 * block + i] for i in range(-1, 53)], [True] * 54)
        section.advance_pipeline(table, taps)
        values[advance + 2] = list(section.s4_values)
    group_decay = table.powers[1] / 4096
    tail = 0.0
    worst = 0.0
    for block in range(5, blocks + 2):
        for j in range(mm.GROUPS):
            n = sum(symbols[52 * block + 4 * j + q] for q in range(4)) / 2
            tail = group_decay * tail + 2 * gain * n
            worst = max(worst, abs(values[block][j] - tail) / 64)
    return worst


# STAGE AND ADAPTATION TIMING AGAINST A PLAIN FORM

def plain_table(gain, decay):
    a2 = decay * decay >> 12
    powers = [4096, a2 * a2 >> 12]
    for _ in range(25):
        powers.append(powers[-1] * powers[1] >> 12)
    terms = [powers[p] * 2 * gain >> 12 for p in range(13)]
    return powers, terms, gain


def one_floor(p26, state, p13, value):
    return (p26 * state + p13 * value) >> 12


def two_floors(p26, state, p13, value):
    return ((p26 * state) >> 12) + ((p13 * value) >> 12)


def plain_contribution(errors, gain, values, state, tap):
    """Contributions of one block. tap(m) is the decision of tap m
    (symbol 52 B + m - 1 - D) or None if it is unwritten."""
    e = [-1 if negative else 1 for negative in errors]
    g = mm.sign(gain)
    gain_part = sum(e[k] * mm.sign(values[k >> 2]) * g for k in range(mm.SYMBOLS))
    decay_part = sum(e) * mm.sign(state)
    delay_part = 0
    for j in range(mm.GROUPS):
        k = 4 * j + 3
        for m, weight in ((k, 1), (k + 1, 1), (k + 2, mm.EARLY_WEIGHT)):
            if tap(m) is not None:
                delay_part -= weight * e[k] * g * mm.sign(tap(m))
    return gain_part, decay_part, delay_part


def plain_step(parameters, counts, control, delay_written):
    gain, decay, delay = parameters
    count_gain, count_decay, count_delay = counts
    if count_gain:
        gain = mm.sat_gain(gain + (1 if count_gain > 0 else -1) * (1 << (control >> 8 & 7)))
    if count_decay:
        decay = mm.clip(decay + (1 if count_decay > 0 else -1) * (1 << (control >> 12 & 7)),
                        0, mm.DECAY_BOUND)
    if count_delay:
        low = max(mm.DELAY_MIN, delay_written - mm.TRACK_RANGE)
        high = min(mm.DELAY_MAX, delay_written + mm.TRACK_RANGE)
        delay = mm.clip(delay + (1 if count_delay > 0 else -1), low, high)
    return gain, decay, delay


def plain_lane(samples, settings, latency, loop, adapt=None):
    """The plan's equations evaluated per block with no pipeline registers.
    w_B and the loop product use the table of advance B - 5, the state
    products that of advance B - 3, and block B reads with the delay that
    stands before advance B - 7. A parameter that changes at edge X is
    captured at X + 1 and its table is active from advance X + 1 + latency.
    With adapt = (N, control, step_after, gain_advance, all_blocks), block B
    is counted with sign(g) of the table of advance B + gain_advance, and
    only if its 52 centre taps are written unless all_blocks is set. The
    step for the last block of a period is at the advance of that block plus
    step_after. Returns the outputs and the parameters after every advance."""
    reset = plain_table(1, 0)
    # parameter changes by edge, with the setup writes before every edge
    changes = [[(-mm.POWERS_LATENCY, (gain, decay, delay))] for delay, decay, gain in settings]

    def standing(s, edge):
        return [values for at, values in changes[s] if at < edge][-1]

    def table_at(s, advance):
        if advance - latency < 0:
            return reset
        gain, decay, _ = standing(s, advance - latency)
        return plain_table(gain, decay)

    levels = {}
    state = [dict() for _ in settings]
    value = [dict() for _ in settings]
    counts = [(0, 0, 0) for _ in settings]
    outputs = []
    parameters = []
    for block, block_samples in enumerate(samples):
        totals = [0] * mm.GROUPS
        regressors = []
        for s, (delay_written, _, _) in enumerate(settings):
            delay = standing(s, block - 7)[2]
            oldest = 52 * (block - mm.anchor(delay_written) + 1)

            def tap(m, block=block, delay=delay, oldest=oldest):
                index = 52 * block + m - 1 - delay
                return levels[index] if 0 <= index < oldest else None

            powers, terms, _ = table_at(s, block - 5)
            groups = []
            for j in range(mm.GROUPS):
                symbols = [tap(4 * j + q + 1) for q in range(4)]
                groups.append(0 if None in symbols else sum(symbols) >> 1)
            sums = [sum(groups[k] * terms[j - k] for k in range(j + 1)) for j in range(mm.GROUPS)]
            value[s][block] = sums[12]
            product = loop(powers[26], state[s].get(block - 2, 0), powers[13], value[s].get(block - 2, 0))
            state[s][block] = product + value[s].get(block - 1, 0)
            powers3, _, _ = table_at(s, block - 3)
            values = [((powers3[j + 1] * state[s][block]) >> 12) + sums[j] for j in range(mm.GROUPS)]
            for j in range(mm.GROUPS):
                totals[j] += values[j]
            written = all(tap(m) is not None for m in range(1, mm.SYMBOLS + 1))
            regressors.append((values, state[s][block], tap, written))
        correction = [mm.sat((total + 32) >> 6, 10) for total in totals]
        out = []
        errors = []
        for k in range(mm.SYMBOLS):
            v, d = mm.slice_sample(block_samples[k], correction[k >> 2])
            levels[52 * block + k] = d
            errors.append(v - 32 * d < 0)
            out.append(mm.sat(v, 8))
        outputs.append(out)
        if adapt is not None:
            period_log2, control, step_after, gain_advance, all_blocks = adapt
            for s, (values, block_state, tap, written) in enumerate(regressors):
                if written or all_blocks:
                    gain = table_at(s, block + gain_advance)[2]
                    parts = plain_contribution(errors, gain, values, block_state, tap)
                    counts[s] = tuple(mm.sat(c + p, 16) for c, p in zip(counts[s], parts))
                if (block + 1) % (1 << period_log2) == 0:
                    edge = block + step_after
                    stepped = plain_step(changes[s][-1][1], counts[s], control, settings[s][0])
                    changes[s].append((edge, stepped))
                    counts[s] = (0, 0, 0)
        parameters.append([standing(s, block + 1) for s in range(len(settings))])
    return outputs, parameters


STAGE_SETUPS = [
    ([(468, 0.9, 1.5), (1000, 0.95, -1.2), (1700, 0.9, 0.8), (2600, 0.9, -0.7)],
     [(468, 3700, 97), (1001, 3891, -77), (1703, 3650, 51), (2602, 3700, -45)]),
    ([(469, 0.93, -1.8), (777, 0.97, 1.4), (2100, 0.9, 0.6), (3190, 0.9, 0.5)],
     [(469, 3800, -115), (779, 4064, 89), (2101, 3700, 39), (3199, 3600, 31)]),
]


def run_settings(samples, settings, lane_control=None, control=0x101):
    lane = mm.Lane(len(settings))
    for s, (delay, decay, gain) in enumerate(settings):
        base = mm.SEC_BASE + mm.SEC_STRIDE * s
        assert lane.write(base + mm.SEC_DELAY, delay)
        assert lane.write(base + mm.SEC_DECAY, decay)
        assert lane.write(base + mm.SEC_GAIN, gain & 0xFFFFFFFF)
        assert lane.write(base + mm.SEC_CTRL, control)
    if lane_control is not None:
        assert lane.write(mm.LANE_CTRL, lane_control)
    outputs = []
    parameters = []
    for block in samples:
        outputs.append(lane.step(block))
        parameters.append([(s.gain, s.decay, s.delay) for s in lane.sections])
    return outputs, parameters


def check_stage_timing(latency, loop):
    blocks = 160
    for seed, (tails, settings) in enumerate(STAGE_SETUPS):
        samples = channel(9000 + seed, blocks, [(d, g, a) for d, a, g in tails])
        model, _ = run_settings(samples, settings)
        plain, _ = plain_lane(samples, settings, latency, loop)
        for block in range(blocks):
            assert model[block] == plain[block], f"block {block} differs from the plain form"
    return f"{len(STAGE_SETUPS)} lanes x {blocks} blocks bit-exact"


ADAPT_SETUPS = [
    # delay written 2 UI late, gain 15% low, decay a little high
    ([(900, 0.92, -2.0), (1500, 0.9, 1.2), (2300, 0.85, -0.8), (3000, 0.8, 0.4)],
     [(902, 3800, -109), (1499, 3650, 89), (2302, 3450, -45), (3003, 3300, 23)]),
    # delays at both ends of the range
    ([(470, 0.95, 1.5), (1200, 0.93, -1.0), (2000, 0.9, 0.6), (3200, 0.9, -0.5)],
     [(468, 3860, 83), (1202, 3850, -71), (1998, 3640, 41), (3200, 3720, -29)]),
]


def check_adaptation_timing(step_after, latency, gain_advance=-5, all_blocks=False):
    period_log2 = 7
    blocks = 5 * (1 << period_log2) + 8
    steps = 0
    for seed, (tails, settings) in enumerate(ADAPT_SETUPS):
        samples = channel(9050 + seed, blocks, [(d, g, a) for d, a, g in tails])
        model, model_parameters = run_settings(samples, settings, 0x100 | period_log2)
        plain, plain_parameters = plain_lane(samples, settings, latency, one_floor,
                                             (period_log2, 0x101, step_after, gain_advance, all_blocks))
        for block in range(blocks):
            assert model_parameters[block] == [tuple(p) for p in plain_parameters[block]], \
                f"parameters after advance {block}: {model_parameters[block]}, " \
                f"plain form {plain_parameters[block]}"
            assert model[block] == plain[block], f"block {block} differs from the plain form"
        steps += sum(a != b for row, next_row in zip(model_parameters, model_parameters[1:])
                     for a, b in zip(row, next_row))
    assert steps >= 10, f"only {steps} steps changed a parameter"
    return f"{len(ADAPT_SETUPS)} lanes x {blocks} blocks bit-exact, {steps} parameter steps"


# WINDOW COVERAGE

def bad_anchor(delay_written):
    return max(9, delay_written // 52 - 1)


def check_window(anchor_rule, track_range):
    """Every tap that the plan uses is in the window for each written delay
    and every tracked delay within the range, checked on the model's own
    shifter with symbol numbers as decisions."""
    residues = set()
    anchors = set()
    block = 100
    for delay_written in range(mm.DELAY_MIN, mm.DELAY_MAX + 1):
        q = anchor_rule(delay_written)
        assert 9 <= q and q + 2 <= mm.HISTORY_DEPTH - 1, f"anchor {q} for {delay_written}"
        residues.add(delay_written % 52)
        anchors.add(q)
        words = [mm.Word(list(range(52 * (block - q - age), 52 * (block - q - age) + 52)), True,
                         0, q) for age in (2, 1, 0)]
        low = max(mm.DELAY_MIN, delay_written - track_range)
        high = min(mm.DELAY_MAX, delay_written + track_range)
        for delay in (low, low + 1, delay_written, high - 1, high):
            current = mm.Word(words[2].levels, True, delay, q)
            taps = mm.Stream.realign(current, words[1], words[0])
            for i in range(-1, 53):
                expected = 52 * block + i - delay
                if delay == 52 * q and i == 52:
                    # the early symbol of symbol 51 at D = 52 Q is left out
                    assert not taps.written[i + 1]
                    continue
                assert taps.written[i + 1] and taps.levels[i + 1] == expected, \
                    f"D_w {delay_written} D {delay} tap {i} outside the window"
    assert len(residues) == 52 and anchors == set(range(9, 62)), "coverage incomplete"
    assert 52 * anchor_rule(mm.DELAY_MIN) == mm.DELAY_MIN
    return "all 52 residues, anchors 9 to 61, both limits"


# ADAPTATION SWITCHED OFF WITH A STEP PENDING

class KeepPendingSection(mm.Section):
    """A clear that leaves the pending step and the final counts."""

    def clear_adaptation(self):
        pending = getattr(self, "step_pending", False)
        final = (getattr(self, "final_gain", 0), getattr(self, "final_decay", 0),
                 getattr(self, "final_delay", 0))
        super().clear_adaptation()
        self.step_pending = pending
        self.final_gain, self.final_decay, self.final_delay = final


def parameter_changes(section_type, switches, blocks=270):
    """Advances after which section 0's parameters differ from those before.
    switches maps a block to the LANE_CTRL and SEC_CTRL words written before
    its advance."""
    writes = {block: [(mm.LANE_CTRL, lane_control), (mm.SEC_BASE + mm.SEC_CTRL, section_control)]
              for block, (lane_control, section_control) in switches.items()}
    return changes_after_writes(section_type, writes, blocks)


def changes_after_writes(section_type, writes, blocks=270):
    """Advances after which section 0's parameters differ from those before.
    writes maps a block to the register writes made before its advance."""
    tails = [(900, -2.0, 0.92), (1500, 1.2, 0.9), (2300, -0.8, 0.85), (3000, 0.4, 0.8)]
    samples = channel(9150, blocks, tails)
    lane = mm.Lane(4, section_type=section_type)
    lane.write(mm.SEC_BASE + mm.SEC_DELAY, 902)
    lane.write(mm.SEC_BASE + mm.SEC_DECAY, 3700)
    lane.write(mm.SEC_BASE + mm.SEC_GAIN, 1)
    lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x401)
    lane.write(mm.LANE_CTRL, 0x107)
    section = lane.sections[0]
    changed = []
    for block, block_samples in enumerate(samples):
        for offset, value in writes.get(block, []):
            assert lane.write(offset, value)
        before = (section.gain, section.decay, section.delay)
        lane.step(block_samples)
        if (section.gain, section.decay, section.delay) != before:
            changed.append(block)
    return changed


def check_adaptation_clear(section_type):
    """Period 128: block 127 ends it, its step is pending after advance 130
    and taken at advance 131. Adaptation or the section switched off for
    the advance of the step loses it, and the next step is at advance 259."""
    on, off = (0x107, 0x401), (0x007, 0x401)
    disabled = (0x107, 0x400)
    assert parameter_changes(section_type, {}) == [131, 259], "steps with adaptation on throughout"
    for name, switches in (
            ("adaptation off for the step", {131: off, 132: on}),
            ("section disabled for the step", {131: disabled, 132: on}),
            ("adaptation off for the count", {130: off, 131: on})):
        changed = parameter_changes(section_type, switches)
        assert changed == [259], f"{name}: parameters changed after advances {changed}"
    changed = parameter_changes(section_type, {132: off, 133: on})
    assert changed == [131, 259], f"switched off after the step: changes after {changed}"
    return "pending step lost when switched off, next step at advance 259"


# PARAMETER WRITE WITH A STEP PENDING

class NoRestartSection(mm.Section):
    """A parameter write that leaves the adaptation stages running."""

    def mark_restart(self):
        pass


def check_write_restart(section_type):
    """Period 128 with the step of block 127 at advance 131. A write of a
    section parameter before the advance of the copy (128), the
    contribution, the count or the step (131) loses that step, and the write
    takes effect unchanged. A write after the step, or of a lane register,
    leaves it."""
    base = mm.SEC_BASE
    for field, value, name in ((mm.SEC_GAIN, 101, "gain"), (mm.SEC_DELAY, 1000, "delay"),
                               (mm.SEC_DECAY, 3600, "decay"), (mm.SEC_CTRL, 0x401, "control")):
        for block in (128, 129, 130, 131):
            changed = changes_after_writes(section_type, {block: [(base + field, value)]})
            assert changed == [259], f"{name} written before advance {block}: changes after {changed}"
        changed = changes_after_writes(section_type, {132: [(base + field, value)]})
        assert changed == [131, 259], f"{name} written after the step: changes after {changed}"
    for offset, value in ((mm.LANE_CTRL, 0x107), (mm.DECAY_MIN, 0), (mm.DECAY_MAX, 4064)):
        changed = changes_after_writes(section_type, {131: [(offset, value)]})
        assert changed == [131, 259], f"lane register {offset:#x} written: changes after {changed}"
    # the written value stands through the lost step
    lane = mm.Lane(4, section_type=section_type)
    tails = [(900, -2.0, 0.92), (1500, 1.2, 0.9), (2300, -0.8, 0.85), (3000, 0.4, 0.8)]
    samples = channel(9150, 140, tails)
    lane.write(mm.SEC_BASE + mm.SEC_DELAY, 902)
    lane.write(mm.SEC_BASE + mm.SEC_DECAY, 3700)
    lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x401)
    lane.write(mm.LANE_CTRL, 0x107)
    for block, block_samples in enumerate(samples):
        if block == 131:
            lane.write(mm.SEC_BASE + mm.SEC_GAIN, 101)
        lane.step(block_samples)
    gain = lane.read(mm.SEC_BASE + mm.SEC_GAIN)
    assert gain == 101, f"gain {gain} after advance 139, 101 written before advance 131"
    return "step lost after a gain, delay, decay or control write, kept after lane writes"


# SECTION ENABLED IN MID-TRAFFIC

class NoValidFlagSection(mm.Section):
    """Every copy valid, as before the regressor-valid flag."""

    def adapt(self, copy_valid, errors_negative, last):
        self.c2_valid = True
        super().adapt(copy_valid, errors_negative, last)


def check_enable_mid_traffic(section_type):
    """A lane with no tail and an error sign bias of +-3 LSB, adaptation on
    at N = 7, section 0 disabled with gain 41 until before block 124. The
    write restarts the counts there, and blocks 124 to 127, the last of the
    period, carry the cleared regressors of the disabled pipeline. None may
    count, so nothing steps before the period that ends at block 255."""
    for offset in (3.0, -3.0):
        samples = channel(9600, 250, [], offset=offset)
        lane = mm.Lane(4, section_type=section_type)
        lane.write(mm.LANE_CTRL, 0x107)
        lane.write(mm.SEC_BASE + mm.SEC_DELAY, 1000)
        lane.write(mm.SEC_BASE + mm.SEC_DECAY, 3700)
        lane.write(mm.SEC_BASE + mm.SEC_GAIN, 41)
        lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x100)
        section = lane.sections[0]
        for block, block_samples in enumerate(samples):
            if block == 124:
                lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x101)
            lane.step(block_samples)
            parameters = (section.gain, section.decay, section.delay)
            assert parameters == (41, 3700, 1000), \
                f"offset {offset:+} LSB: parameters {parameters} after advance {block}"
    return "no step from the cleared pipeline at +-3 LSB offset"


# GAIN WRITTEN THROUGH ZERO

class CopyTableGainSection(mm.Section):
    """sign(g) of the table active at the copy advance."""

    def adapt(self, copy_valid, errors_negative, last):
        self.c2_gain = self.powers.active.gain
        super().adapt(copy_valid, errors_negative, last)


def check_gain_through_zero(section_type):
    """Gain -41 written to +41 before block 200 with adaptation on. The
    capture is at advance 200 and the new table is read from advance 240, so
    blocks 239 to 244 are copied after the swap with t_B formed from the old
    table. The final gain count of the period ending at block 255 must equal
    the direct sum over blocks 200 to 255 with sign(g) of the table that each
    block's first stage read."""
    tails = [(900, -0.6, 0.92), (1500, 1.2, 0.9), (2300, -0.8, 0.85), (3000, 0.4, 0.8)]
    samples = channel(9700, 259, tails)
    lane = mm.Lane(4, section_type=section_type)
    lane.write(mm.LANE_CTRL, 0x107)
    lane.write(mm.SEC_BASE + mm.SEC_DELAY, 902)
    lane.write(mm.SEC_BASE + mm.SEC_DECAY, 3700)
    lane.write(mm.SEC_BASE + mm.SEC_GAIN, (-41) & 0xFFFFFFFF)
    lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x101)
    section = lane.sections[0]
    table_gain = {}
    values = {}
    errors = {}
    for block, block_samples in enumerate(samples):
        if block == 200:
            lane.write(mm.SEC_BASE + mm.SEC_GAIN, 41)
        table_gain[block] = section.powers.active.gain
        lane.step(block_samples)
        values[block + 2] = (list(section.s4_values), section.s4_state)
        errors[block] = list(lane.errors_register)
    swap = [table_gain[a] for a in (239, 240)]
    assert swap[0] < 0 < swap[1], f"table gains {swap} at advances 239 and 240"
    expected = 0
    for block in range(200, 256):
        e = [-1 if negative else 1 for negative in errors[block]]
        g = mm.sign(table_gain[block - 5])
        expected += sum(e[k] * mm.sign(values[block][0][k >> 2]) * g for k in range(mm.SYMBOLS))
    assert section.final_gain == expected, \
        f"final gain count {section.final_gain}, direct sum {expected}"
    return f"final gain count {expected} over blocks 200 to 255"


# BUSY BIT AND FIRST USE OF A NEW TABLE

def busy_run(samples, write):
    lane = mm.Lane(4)
    base = mm.SEC_BASE
    lane.write(base + mm.SEC_DELAY, 1000)
    lane.write(base + mm.SEC_DECAY, 3700)
    lane.write(base + mm.SEC_GAIN, 400)
    lane.write(base + mm.SEC_CTRL, 0x101)
    outputs = []
    busy = []
    for block, block_samples in enumerate(samples):
        if block == 100 and write is not None:
            lane.write(base + write[0], write[1])
        outputs.append(lane.step(block_samples))
        busy.append(lane.read(base + mm.SEC_STATUS))
    return outputs, busy


def check_busy(decay_first, gain_first):
    """A write before block 100 is captured at its advance, so SEC_STATUS[0]
    reads one after advances 100 to 138 and zero from advance A = 139. The
    interface note gives block A + 4 as the first corrected with a new
    decay and A + 6 with a new gain."""
    samples = channel(9800, 200, [(1000, 6.0, 0.9)])
    reference, _ = busy_run(samples, None)
    for name, write, first in (("decay", (mm.SEC_DECAY, 2600), decay_first),
                               ("gain", (mm.SEC_GAIN, 70), gain_first)):
        outputs, busy = busy_run(samples, write)
        set_after = [block for block in range(50, 200) if busy[block]]
        assert set_after == list(range(100, 139)), f"{name}: busy after advances {set_after}"
        differing = [block for block in range(200) if outputs[block] != reference[block]]
        assert differing and differing[0] == 139 + first, \
            f"{name}: first block changed {differing[:1]}, expected A + {first} = {139 + first}"
    return f"busy falls at A = 139, new decay from A + {decay_first}, new gain from A + {gain_first}"


# NEGATIVE REFLECTION FROM THE RESET GAIN

class UnsignedGainSection(mm.Section):
    """The regressor before finding O4: sign(e) sign(t) without sign(g)."""

    def contribution(self, errors_negative, table_gain, values, state, taps):
        gain, decay, delay = super().contribution(errors_negative, table_gain, values, state, taps)
        return (-gain if table_gain < 0 else gain), decay, delay


def check_negative_reflection(section_type):
    blocks = 1024
    tails = [(900, -2.0, 0.92), (2200, 0.3, 0.8), (2700, -0.3, 0.8), (3000, 0.2, 0.8)]
    samples = channel(9100, blocks, tails)
    lane = mm.Lane(4, section_type=section_type)
    lane.write(mm.LANE_CTRL, 0x107)
    lane.write(mm.SEC_BASE + mm.SEC_DELAY, 901)
    lane.write(mm.SEC_BASE + mm.SEC_DECAY, 3768)
    lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x401)
    assert lane.read(mm.SEC_BASE + mm.SEC_GAIN) == 1
    for block in samples:
        lane.step(block)
    gain = lane.sections[0].gain
    assert gain <= -63, f"gain {gain} after {blocks} blocks, reflection -128"
    return f"gain 1 to {gain} in {blocks} blocks"


# UNWRITTEN HISTORY

class AlwaysWrittenLane(mm.Lane):
    def read_history(self, word_block, delay, anchor_blocks):
        word = super().read_history(word_block, delay, anchor_blocks)
        word.written = True
        return word


def run_history_lane(lane_type, seed, samples, warmup=None):
    lane = lane_type(4, garbage_seed=seed)
    if warmup is not None:
        for block in warmup:
            lane.step(block)
        lane.reset()
    for s, delay in enumerate((469, 468, 1001, 3199)):
        base = mm.SEC_BASE + mm.SEC_STRIDE * s
        lane.write(base + mm.SEC_DELAY, delay)
        lane.write(base + mm.SEC_DECAY, 3700)
        lane.write(base + mm.SEC_GAIN, 90 if s % 2 else -90)
        lane.write(base + mm.SEC_CTRL, 0x101)
    lane.write(mm.LANE_CTRL, 0x107)
    outputs = []
    groups_of_block_9 = None
    for block, block_samples in enumerate(samples):
        outputs.append(lane.step(block_samples))
        if block == 4:
            groups_of_block_9 = list(lane.sections[0].s1_groups)
    return lane, outputs, groups_of_block_9


def check_unwritten(lane_type):
    tails = [(469, 1.2, 0.9), (1001, -1.0, 0.9), (1500, 0.8, 0.9), (3199, -0.8, 0.9)]
    samples = channel(9200, 200, tails)
    other = channel(9201, 90, tails)
    lane, first, groups = run_history_lane(lane_type, 1, samples)
    # block 9 at D = 469: group 0 holds symbol 51 of block -1
    reference = mm.Lane(4)
    reference.step(samples[0])
    block0 = reference.decision_register
    expected = [0] + [sum(block0[4 * j + q - 1] for q in range(4)) >> 1 for j in range(1, 13)]
    assert groups == expected, f"groups of block 9 {groups}, expected {expected}"
    _, second, _ = run_history_lane(lane_type, 2, samples)
    _, third, _ = run_history_lane(lane_type, 3, samples, warmup=other)
    assert first == second, "outputs depend on unwritten SRAM contents"
    assert first == third, "outputs depend on history left from before a core reset"
    return "group 0 of block 9 zero, outputs independent of stale history"


# HISTORY CLEARED BY A CORE RESET

class StaleFillLane(mm.Lane):
    """Keeps its history fill through a core reset."""

    def reset(self):
        fill = getattr(self, "fill", 0)
        super().reset()
        self.fill = fill


def balanced_block(rng, biased):
    """Decisions of +-1 and errors of +-3, two of each sign in every group
    unless biased, where every error is +3."""
    samples = []
    for _ in range(mm.GROUPS):
        signs = [3, 3, 3, 3] if biased else rng.sample([3, 3, -3, -3], 4)
        samples += [rng.choice((-32, 32)) + e for e in signs]
    return samples


def check_reset_history(lane_type):
    """History at +3 everywhere before a clean core reset. Afterwards every
    section adapts its gain alone at its reset parameters, on errors that
    are all +3 up to block 8 and balanced from block 9 on. Blocks 0 to 8
    reach no written decision and never count, so the first period ends
    with a zero gain count, no step and every output equal to its input."""
    lane = lane_type(3)
    for _ in range(mm.HISTORY_DEPTH + 10):
        lane.step([96] * mm.SYMBOLS)
    lane.reset()
    lane.write(mm.LANE_CTRL, 0x107)
    for s in range(3):
        lane.write(mm.SEC_BASE + mm.SEC_STRIDE * s + mm.SEC_CTRL, 0x10D)
    rng = random.Random(9600)
    first_tail = mm.DELAY_MIN // mm.SYMBOLS
    for block in range(128 + mm.ADAPT_STAGES):
        samples = balanced_block(rng, block < first_tail)
        outputs = lane.step(samples)
        assert outputs == samples, f"block {block} after the reset corrected"
    gains = [lane.read(mm.SEC_BASE + mm.SEC_STRIDE * s + mm.SEC_GAIN) for s in range(3)]
    assert gains == [1, 1, 1], f"gains {gains} after the first period"
    return "no step after the first period, outputs uncorrected"


# SAME DELAY WRITTEN AGAIN

def rewrite_outputs(delay, rewrite_blocks):
    samples = channel(9700, 160, [(delay + 2, 1.2, 0.9), (1500, 0.5, 0.9), (2300, -0.4, 0.9)])
    lane = mm.Lane(3)
    for s, (gain, decay) in enumerate(((40, 3700), (-24, 3300), (64, 3600))):
        base = mm.SEC_BASE + mm.SEC_STRIDE * s
        lane.write(base + mm.SEC_DELAY, delay)
        lane.write(base + mm.SEC_DECAY, decay)
        lane.write(base + mm.SEC_GAIN, gain)
        lane.write(base + mm.SEC_CTRL, 0x101)
    outputs = []
    for block, block_samples in enumerate(samples):
        if block in rewrite_blocks:
            for s in range(3):
                lane.write(mm.SEC_BASE + mm.SEC_STRIDE * s + mm.SEC_DELAY, delay)
        outputs.append(lane.step(block_samples))
    return outputs


def check_same_delay_rewrite(delay):
    """With adaptation off, a delay written again with its own value only
    anchors the stream again and leaves the two previous window words
    unwritten. At 468 UI the correction takes only the newest word, so no
    output may change."""
    plain = rewrite_outputs(delay, ())
    rewritten = rewrite_outputs(delay, range(60, 160, 7))
    changed = [block for block, (a, b) in enumerate(zip(plain, rewritten)) if a != b]
    assert not changed, f"{len(changed)} blocks changed, first {changed[0]}"
    return f"15 rewrites at {delay} UI, outputs unchanged"


# DELAY WRITE BETWEEN READ AND SLICE

class KeepFlagsStream(mm.Stream):
    def set_anchor(self, delay):
        super().set_anchor(delay)
        self.reanchor = False


class KeepFlagsSection(mm.Section):
    def reset(self):
        super().reset()
        self.stream = KeepFlagsStream(self.delay_written)


def check_delay_write(section_type):
    """A delay written before the advance of block 60: block 66 was read
    before and keeps the old delay, block 67 is read at the new anchor with
    its two previous words unwritten, block 69 has three new words."""
    samples = channel(9400, 80, [(1000, 1.0, 0.9), (1300, -1.0, 0.9), (2000, 0.5, 0.9), (2500, 0.5, 0.9)])
    lane = mm.Lane(4, section_type=section_type)
    lane.write(mm.SEC_BASE + mm.SEC_DELAY, 1000)
    decisions = {}
    seen = {}
    for block, block_samples in enumerate(samples):
        if block == 60:
            lane.write(mm.SEC_BASE + mm.SEC_DELAY, 1300)
        lane.step(block_samples)
        for k in range(52):
            decisions[52 * block + k] = lane.decision_register[k]
        seen[block + 6] = lane.sections[0].stream.taps
    for block, delay, written_words in ((66, 1000, 3), (67, 1300, 1), (68, 1300, 2), (69, 1300, 3)):
        taps = seen[block]
        anchor_blocks = mm.anchor(delay)
        for i in range(-1, 53):
            symbol = 52 * block + i - delay
            age = block - anchor_blocks - symbol // 52
            assert taps.written[i + 1] == (age < written_words), \
                f"block {block} tap {i} written flag {taps.written[i + 1]}"
            if taps.written[i + 1]:
                assert taps.levels[i + 1] == decisions[symbol], f"block {block} tap {i} decision"
    return "old delay for block 66, new anchor from block 67"


# CORRELATOR

class CurrentWordCorrelator(mm.Correlator):
    """Keeps no previous feed words: candidates reaching before the feed
    word read the current word's bits instead."""

    def feed(self, valid, error_bits, decision_bits):
        if valid and self.words:
            self.words = [(error_bits, decision_bits)] * len(self.words)
        super().feed(valid, error_bits, decision_bits)


def check_correlator(correlator_type):
    dc, phase, window_log2 = 1000, 2, 7
    blocks = 200
    tails = [(dc, 1.2, 0.3), (dc + 63, -1.0, 0.3), (2000, 0.6, 0.9), (2800, -0.5, 0.9)]
    samples = channel(9300, blocks, tails)
    lane = mm.Lane(4)
    lane.set_feed_delay(dc)
    correlator = correlator_type()
    correlator.write(mm.CORR_DELAY, dc)
    correlator.write(mm.CORR_CTRL, phase << 4 | window_log2 << 8 | 1 << 16)
    decisions = {}
    errors = {}
    valid_blocks = []
    for block, block_samples in enumerate(samples):
        lane.step(block_samples)
        valid, error_bits, _ = lane.feed_word
        correlator.feed(*lane.feed_word)
        if valid:
            valid_blocks.append(block)
        for k in range(52):
            decisions[52 * block + k] = lane.decision_register[k] < 0
            errors[52 * block + k] = bool(error_bits >> k & 1)
    first_valid = max(mm.FEED_HOLD_BLOCKS, -(-dc // 52))
    assert valid_blocks == list(range(first_valid, blocks)), "feed_valid rule"
    expected = [0] * 64
    for block in range(first_valid + 2, first_valid + 2 + (1 << window_log2)):
        for k in range(64):
            for j in range(mm.GROUPS):
                n = 52 * block + 4 * j + phase
                expected[k] += 1 if errors[n] == decisions[n - dc - k] else -1
    assert correlator.done and correlator.counted == 1 << window_log2
    assert correlator.counters == expected, "counters differ from the direct sum"
    peak = max(range(64), key=lambda k: correlator.counters[k])
    trough = min(range(64), key=lambda k: correlator.counters[k])
    assert (peak, trough) == (0, 63), f"peaks at {peak} and {trough}"
    # feed hold: Dc = 468 is valid from block 9 after reset, and a change of
    # feed_delay before block 21 clears feed_valid for blocks 21 to 30
    lane = mm.Lane(4)
    valid_blocks = []
    for block, block_samples in enumerate(samples[:40]):
        if block == 21:
            lane.set_feed_delay(520)
        lane.step(block_samples)
        if lane.feed_word[0]:
            valid_blocks.append(block)
    expected_valid = list(range(9, 21)) + list(range(21 + mm.FEED_HOLD_BLOCKS, 40))
    assert valid_blocks == expected_valid, f"feed_valid blocks {valid_blocks}"
    return f"peak {correlator.counters[0]} at Dc, {correlator.counters[63]} at Dc + 63"


# STATE RANGE

class SaturatingStateSection(mm.Section):
    """The state saturated at 16 bits, as before finding R4."""

    def advance_pipeline(self, table, taps):
        super().advance_pipeline(table, taps)
        self.s2_state = mm.sat(self.s2_state, 16)


def state_bound(gain, decay):
    """The plan's bound on |s| and |t_B[j]| for a table: every group sum
    at +-6 and every term at most |T_0|, with one floor per loop step."""
    powers = mm.Table.build(gain, decay).powers
    largest_sum = 6 * 2 * abs(gain)
    half, whole = powers[13] / 4096, powers[26] / 4096
    state = ((1 + half) * mm.GROUPS * largest_sum + 1) / (1 - whole)
    value = max(powers[j + 1] / 4096 * state + (j + 1) * largest_sum + 1 for j in range(mm.GROUPS))
    return state, value


def burst_lane(section_type, delay, gain, level, blocks):
    """Section 0 at a_max, 15 blocks of decisions at one level, then
    alternating +-1 decisions, whose group sums are zero. At a delay of 57
    blocks or more the burst reaches the loop before any decision taken
    with the tail in the correction."""
    lane = mm.Lane(4, section_type=section_type)
    lane.write(mm.SEC_BASE + mm.SEC_DELAY, delay)
    lane.write(mm.SEC_BASE + mm.SEC_DECAY, mm.DECAY_BOUND)
    lane.write(mm.SEC_BASE + mm.SEC_GAIN, gain & 0xFFFFFFFF)
    lane.write(mm.SEC_BASE + mm.SEC_CTRL, 0x101)
    section = lane.sections[0]
    decisions = []
    states = {}
    values = {}
    corrections = {}
    for block in range(blocks):
        if block < 15:
            samples = [32 * level] * mm.SYMBOLS
        else:
            samples = [32 if k % 2 == 0 else -32 for k in range(mm.SYMBOLS)]
        lane.step(samples)
        decisions += lane.decision_register
        states[block + 4] = section.s2_state
        values[block + 2] = list(section.s4_values)
        corrections[block + 1] = list(lane.correction)
    return decisions, states, values, corrections


def check_state_range(section_type):
    """Finding R4: g = +-511, a = 4,064 and 15 blocks of +3 or -3
    decisions. The state must pass 32,768 in size and stay within the
    plan's bound, the correction holds at its limit meanwhile, and once the
    group sums are zero every step from one group to the next, across a
    block boundary too, falls by P_1 / 4096 to within 1/256 of the value."""
    limit = 1 << (mm.STATE_WIDTH - 1)
    for delay, gain, level in ((3200, 511, 3), (3200, -511, 3), (3001, 511, -3)):
        decisions, states, values, corrections = burst_lane(section_type, delay, gain, level, 122)
        factor = mm.Table.build(gain, mm.DECAY_BOUND).powers[1]

        def quiet(block):
            first = mm.SYMBOLS * block - delay
            return all(sum(decisions[first + 4 * j + q] for q in range(4)) == 0
                       for j in range(mm.GROUPS))

        boundaries = 0
        for block in range(70, 121):
            if not (quiet(block) and quiet(block + 1)):
                continue
            run = values[block] + values[block + 1][:1]
            for j in range(mm.GROUPS):
                if abs(run[j]) < 4096:
                    continue
                step = run[j + 1] - factor * run[j] / 4096
                place = "block boundary" if j == mm.GROUPS - 1 else f"group {j}"
                assert abs(step) <= abs(run[j]) / 256, \
                    f"D {delay} g {gain}: block {block} {place} steps {step / 64:+.1f} LSB off the decay"
                boundaries += j == mm.GROUPS - 1
        assert boundaries >= 5, f"D {delay} g {gain}: only {boundaries} block boundaries checked"
        state_limit, _ = state_bound(gain, mm.DECAY_BOUND)
        largest = max(abs(s) for s in states.values())
        assert 32768 < largest <= state_limit < limit, \
            f"D {delay} g {gain}: largest state {largest}, bound {state_limit:.0f}"
        full = [block for block in corrections if abs(states.get(block + 1, 0)) > 32768
                and all(abs(c) >= 511 for c in corrections[block])]
        assert full, f"D {delay} g {gain}: correction not saturated while the state is above 32,768"
    # constant +-3 decisions at both gains: the loop's fixed point
    worst_state = worst_value = 0
    for gain in (511, -511):
        state_limit, value_limit = state_bound(gain, mm.DECAY_BOUND)
        section = section_type(0)
        table = mm.Table.build(gain, mm.DECAY_BOUND)
        for level in (3, -3):
            section.clear_pipeline()
            taps = mm.Taps([level] * mm.TAPS, [True] * mm.TAPS)
            for _ in range(400):
                section.advance_pipeline(table, taps)
                worst_state = max(worst_state, abs(section.s2_state))
                worst_value = max(worst_value, max(abs(t) for t in section.s4_values))
            assert worst_state <= state_limit and worst_value <= value_limit < limit, \
                f"g {gain} level {level}: state {worst_state}, value {worst_value}"
    return f"largest state {largest}, fixed point {worst_state} within {limit - 1}"


# LIMITER

LIMITER_CASES = [
    (mm.SEC_BASE + mm.SEC_DELAY, 100, 468),
    (mm.SEC_BASE + mm.SEC_DELAY, 0xFFF, 3200),
    (mm.SEC_BASE + mm.SEC_DELAY, 0x10BB8, 3000),
    (mm.SEC_BASE + mm.SEC_GAIN, 600, 511),
    (mm.SEC_BASE + mm.SEC_GAIN, 0x3FF, 511),
    (mm.SEC_BASE + mm.SEC_GAIN, 0x80000000, (-511) & 0xFFFFFFFF),
    (mm.SEC_BASE + mm.SEC_GAIN, 0, 1),
    (mm.SEC_BASE + mm.SEC_GAIN, (-2) & 0xFFFFFFFF, 0xFFFFFFFF),
    (mm.SEC_BASE + mm.SEC_DECAY, 0xFFF, 4064),
    (mm.SEC_BASE + mm.SEC_CTRL, 0, 0x100),
    (mm.DECAY_MAX, 0xFFF, 4064),
    (mm.LANE_CTRL, 0x11F, 0x10F),
    (mm.LANE_CTRL, 0, 7),
]


def check_limiter(cases):
    for offset, value, expected in cases:
        lane = mm.Lane(4)
        assert lane.write(offset, value)
        got = lane.read(offset)
        assert got == expected, f"offset {offset:#x} write {value:#x} read {got:#x}"
    assert mm.Lane(4).read(0x38) is None and mm.Lane(4).read(0x20 + 0x20 * 4) is None
    return f"{len(cases)} writes"


# MAIN

CHECKS = [
    ("window covers D_w +-25", check_window, (mm.anchor, 25),
     [("tracking +-48", (mm.anchor, 48)), ("anchor floor(D_w / 52) - 1", (bad_anchor, 25))]),
    ("look-ahead against group-serial", check_lookahead, (mm.Table.build,),
     [("P_26 replaced by P_25", (wrong_loop_table,))]),
    ("stage timing against plain form", check_stage_timing, (mm.POWERS_LATENCY, one_floor),
     [("table active one advance late", (mm.POWERS_LATENCY + 1, one_floor)),
      ("table active at step 39 without a capture advance", (mm.POWERS_STEPS, one_floor)),
      ("loop products floored separately", (mm.POWERS_LATENCY, two_floors))]),
    ("adaptation timing against plain form", check_adaptation_timing,
     (mm.ADAPT_STAGES, mm.POWERS_LATENCY),
     [("step one advance early", (mm.ADAPT_STAGES - 1, mm.POWERS_LATENCY)),
      ("step at the advance after the period", (1, mm.POWERS_LATENCY)),
      ("step one advance late", (mm.ADAPT_STAGES + 1, mm.POWERS_LATENCY)),
      ("table active one advance early", (mm.ADAPT_STAGES, mm.POWERS_LATENCY - 1)),
      ("sign(g) of the table at the copy advance", (mm.ADAPT_STAGES, mm.POWERS_LATENCY, 1)),
      ("blocks with unwritten taps counted", (mm.ADAPT_STAGES, mm.POWERS_LATENCY, -5, True))]),
    ("adaptation switched off with a step pending", check_adaptation_clear, (mm.Section,),
     [("clear keeps the pending step", (KeepPendingSection,))]),
    ("parameter write restarts adaptation", check_write_restart, (mm.Section,),
     [("write leaves the stages running", (NoRestartSection,))]),
    ("section enabled in mid-traffic", check_enable_mid_traffic, (mm.Section,),
     [("every copy valid", (NoValidFlagSection,))]),
    ("gain written through zero", check_gain_through_zero, (mm.Section,),
     [("sign(g) of the table at the copy advance", (CopyTableGainSection,))]),
    ("busy bit and first use of a new table", check_busy, (4, 6),
     [("five blocks after busy falls for both", (5, 5))]),
    ("negative reflection from reset gain", check_negative_reflection, (mm.Section,),
     [("gain regressor without sign(g)", (UnsignedGainSection,))]),
    ("unwritten history", check_unwritten, (mm.Lane,),
     [("every word taken as written", (AlwaysWrittenLane,))]),
    ("delay write between read and slice", check_delay_write, (mm.Section,),
     [("anchor change keeps the written flags", (KeepFlagsSection,))]),
    ("history cleared by a core reset", check_reset_history, (mm.Lane,),
     [("fill kept through the reset", (StaleFillLane,))]),
    ("same delay written again at 468 UI", check_same_delay_rewrite, (mm.DELAY_MIN,),
     [("rewritten at 520 UI", (520,))]),
    ("correlator counting", check_correlator, (mm.Correlator,),
     [("no previous feed words", (CurrentWordCorrelator,))]),
    ("state range without saturation (R4)", check_state_range, (mm.Section,),
     [("state saturated at 16 bits", (SaturatingStateSection,))]),
    ("limiter", check_limiter, (LIMITER_CASES,),
     [("wrong expected gain", (LIMITER_CASES[:3] + [(mm.SEC_BASE + mm.SEC_GAIN, 0x3FF, 0xFFFFFFFF)],))]),
]


def main():
    failures = 0
    for name, check, good, bad_inputs in CHECKS:
        start = time.time()
        try:
            detail = check(*good)
        except AssertionError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        for bad_name, bad in bad_inputs:
            try:
                check(*bad)
            except AssertionError as error:
                print(f"     {name} rejects bad input '{bad_name}': {error}")
            else:
                print(f"FAIL {name}: passed with bad input '{bad_name}'")
                failures += 1
        print(f"PASS {name}: {detail} ({time.time() - start:.1f} s)")
    for gain, decay in ((511, 4064), (96, 3891)):
        print(f"FIGURE random-data error g {gain} a {decay}: {random_data_error(gain, decay):.3f} LSB")
    print("FAIL" if failures else "PASS: all model checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
