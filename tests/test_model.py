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


# STAGE TIMING AGAINST A PLAIN FORM

def plain_table(gain, decay):
    a2 = decay * decay >> 12
    powers = [4096, a2 * a2 >> 12]
    for _ in range(25):
        powers.append(powers[-1] * powers[1] >> 12)
    terms = [powers[p] * 2 * gain >> 12 for p in range(13)]
    return powers, terms


def plain_lane(samples, settings, switch):
    """The plan's equations evaluated per block with no pipeline registers:
    w_B and the loop product use the table of advance B - 5, the state
    products that of advance B - 3. A table started at advance 0 is active
    from advance `switch`."""
    reset = plain_table(1, 0)
    tables = [plain_table(gain, decay) for _, decay, gain in settings]
    levels = {}
    state = [dict() for _ in settings]
    value = [dict() for _ in settings]
    outputs = []
    for block, block_samples in enumerate(samples):
        totals = [0] * mm.GROUPS
        for s, (delay, _, _) in enumerate(settings):
            def table_at(advance):
                return tables[s] if advance >= switch else reset
            powers, terms = table_at(block - 5)
            groups = []
            for j in range(mm.GROUPS):
                indices = [52 * block + 4 * j + q - delay for q in range(4)]
                groups.append(0 if min(indices) < 0 else sum(levels[i] for i in indices) >> 1)
            sums = [sum(groups[k] * terms[j - k] for k in range(j + 1)) for j in range(mm.GROUPS)]
            value[s][block] = sums[12]
            loop = ((powers[26] * state[s].get(block - 2, 0)) >> 12) + \
                   ((powers[13] * value[s].get(block - 2, 0)) >> 12)
            state[s][block] = mm.sat(loop + value[s].get(block - 1, 0), 16)
            powers3, _ = table_at(block - 3)
            for j in range(mm.GROUPS):
                totals[j] += ((powers3[j + 1] * state[s][block]) >> 12) + sums[j]
        correction = [mm.sat((total + 32) >> 6, 10) for total in totals]
        out = []
        for k in range(mm.SYMBOLS):
            v, d = mm.slice_sample(block_samples[k], correction[k >> 2])
            levels[52 * block + k] = d
            out.append(mm.sat(v, 8))
        outputs.append(out)
    return outputs


def check_stage_timing(switch):
    setups = [
        ([(468, 0.9, 1.5), (1000, 0.95, -1.2), (1700, 0.9, 0.8), (2600, 0.9, -0.7)],
         [(468, 3700, 97), (1001, 3891, -77), (1703, 3650, 51), (2602, 3700, -45)]),
        ([(469, 0.93, -1.8), (777, 0.97, 1.4), (2100, 0.9, 0.6), (3190, 0.9, 0.5)],
         [(469, 3800, -115), (779, 4064, 89), (2101, 3700, 39), (3199, 3600, 31)]),
    ]
    blocks = 160
    for seed, (tails, settings) in enumerate(setups):
        samples = channel(9000 + seed, blocks, [(d, g, a) for d, a, g in tails])
        lane = mm.Lane(4)
        for s, (delay, decay, gain) in enumerate(settings):
            base = mm.SEC_BASE + mm.SEC_STRIDE * s
            assert lane.write(base + mm.SEC_DELAY, delay)
            assert lane.write(base + mm.SEC_DECAY, decay)
            assert lane.write(base + mm.SEC_GAIN, gain & 0xFFFFFFFF)
            assert lane.write(base + mm.SEC_CTRL, 0x101)
        model = [lane.step(block) for block in samples]
        plain = plain_lane(samples, settings, switch)
        for block in range(blocks):
            assert model[block] == plain[block], f"block {block} differs from the plain form"
    return f"{len(setups)} lanes x {blocks} blocks bit-exact"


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


# NEGATIVE REFLECTION FROM THE RESET GAIN

class UnsignedGainSection(mm.Section):
    """The regressor before finding O4: sign(e) sign(t) without sign(g)."""

    def count(self, errors_negative, table_gain):
        gain_before = self.count_gain
        super().count(errors_negative, table_gain)
        if table_gain < 0:
            self.count_gain = mm.sat(2 * gain_before - self.count_gain, 16)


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
    ("stage timing against plain form", check_stage_timing, (mm.POWERS_STEPS,),
     [("table active one advance late", (mm.POWERS_STEPS + 1,))]),
    ("negative reflection from reset gain", check_negative_reflection, (mm.Section,),
     [("gain regressor without sign(g)", (UnsignedGainSection,))]),
    ("unwritten history", check_unwritten, (mm.Lane,),
     [("every word taken as written", (AlwaysWrittenLane,))]),
    ("delay write between read and slice", check_delay_write, (mm.Section,),
     [("anchor change keeps the written flags", (KeepFlagsSection,))]),
    ("correlator counting", check_correlator, (mm.Correlator,),
     [("no previous feed words", (CurrentWordCorrelator,))]),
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
