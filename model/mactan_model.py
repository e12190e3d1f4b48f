import random
import re

# BLOCK AND FORMAT CONSTANTS
SYMBOLS = 52
GROUPS = 13
TAPS = SYMBOLS + 2
WINDOW = 3 * SYMBOLS
HISTORY_DEPTH = 64
NUM_LANES = 8

DELAY_MIN = 468
DELAY_MAX = 3200
TRACK_RANGE = 25
FEED_DELAY_MAX = 3137
DECAY_BOUND = 4064
GAIN_LIMIT = 511
STATE_WIDTH = 19
CORRECTION_WIDTH = 10
POWERS_STEPS = 39
# a capture advance, then the 39 steps
POWERS_LATENCY = POWERS_STEPS + 1
ADAPT_STAGES = 4
FEED_HOLD_BLOCKS = 10

ID_VALUE = 0x4D494952

# Lane register offsets
LANE_CTRL = 0x00
LANE_STATUS = 0x04
DECAY_MIN = 0x08
DECAY_MAX = 0x0C
SEC_BASE = 0x20
SEC_STRIDE = 0x20
SEC_CTRL = 0x00
SEC_DELAY = 0x04
SEC_DELAY_WRITTEN = 0x08
SEC_DECAY = 0x0C
SEC_GAIN = 0x10
SEC_STATUS = 0x14

# AHB address map
TOP_ID = 0x0000
TOP_CONFIG = 0x0004
TOP_SCRATCH = 0x0008
TOP_STATUS = 0x000C
CORR_CTRL = 0x0100
CORR_DELAY = 0x0104
CORR_STATUS = 0x0108
CORR_COUNT = 0x0200
LANE_BASE = 0x1000
LANE_STRIDE = 0x100


def num_sections_from_package(path):
    text = open(path).read()
    match = re.search(r"localparam\s+int\s+NUM_SECTIONS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NUM_SECTIONS not found in {path}")
    value = int(match.group(1))
    if not 3 <= value <= 5:
        raise ValueError(f"NUM_SECTIONS = {value} outside 3 to 5")
    return value


EARLY_WEIGHT = 8


def anchor(delay):
    return max(9, (delay - 26) // 52)


def clip(value, low, high):
    return low if value < low else high if value > high else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def sign(value):
    return -1 if value < 0 else 1


def limit_gain_write(value):
    return sat_gain(signed32(value)) | 1


def sat_gain(value):
    return clip(value, -GAIN_LIMIT, GAIN_LIMIT)


def slice_sample(x, c):
    v = x - c
    if v >= 64:
        d = 3
    elif v >= 0:
        d = 1
    elif v >= -64:
        d = -1
    else:
        d = -3
    return v, d


# TABLE AND POWERS UNIT

class Table:
    """Powers P_0..P_26 and terms T_0..T_12 of one (gain, decay) pair."""

    __slots__ = ("gain", "decay", "a2", "powers", "terms")

    def __init__(self, gain, decay, a2, powers, terms):
        self.gain = gain
        self.decay = decay
        self.a2 = a2
        self.powers = powers
        self.terms = terms

    @classmethod
    def build(cls, gain, decay):
        a2 = (decay * decay) >> 12
        powers = [4096, (a2 * a2) >> 12]
        for _ in range(2, 27):
            powers.append((powers[-1] * powers[1]) >> 12)
        terms = [(powers[p] * 2 * gain) >> 12 for p in range(13)]
        return cls(gain, decay, a2, powers, terms)


class PowersUnit:
    """A capture advance loads the programmed values into the source
    registers, then one multiply per advance: step 1 a2, step 2 P_1, steps 3
    to 27 P_2..P_26, steps 28 to 39 T_1..T_12. The active table is swapped as
    a whole at step 39 (double buffered); until then every stage reads the
    previous table."""

    def __init__(self, gain, decay):
        # Decision: the reset table is the table of the reset parameters and
        # the unit starts idle.
        self.active = Table.build(gain, decay)
        self.source = (gain, decay)
        self.running = False
        self.step = 0
        self.work_a2 = 0
        self.work_powers = [4096] + [0] * 26
        self.work_terms = [0] * 13

    def busy(self, gain, decay):
        # Decision: busy while a computation runs or the programmed values
        # differ from those of the table or running computation.
        return self.running or (gain, decay) != self.source

    def advance(self, gain, decay):
        if (gain, decay) != self.source:
            # capture advance: no multiply, any running computation abandoned
            self.source = (gain, decay)
            self.running = True
            self.step = 0
            return
        if not self.running:
            return
        self.step += 1
        source_gain, source_decay = self.source
        step = self.step
        if step == 1:
            self.work_a2 = (source_decay * source_decay) >> 12
        elif step == 2:
            self.work_powers[1] = (self.work_a2 * self.work_a2) >> 12
        elif step <= 27:
            k = step - 1
            self.work_powers[k] = (self.work_powers[k - 1] * self.work_powers[1]) >> 12
        else:
            p = step - 27
            self.work_terms[p] = (self.work_powers[p] * 2 * source_gain) >> 12
        if step == POWERS_STEPS:
            terms = list(self.work_terms)
            terms[0] = 2 * source_gain
            self.active = Table(source_gain, source_decay, self.work_a2,
                                list(self.work_powers), terms)
            self.running = False
            self.step = 0


# HISTORY STREAM

class Word:
    __slots__ = ("levels", "written", "delay", "anchor")

    def __init__(self, levels, written, delay=0, anchor_blocks=0):
        self.levels = levels
        self.written = written
        self.delay = delay
        self.anchor = anchor_blocks


class Taps:
    """54 decisions 52 B + i - D for i = -1..52 with their written flags."""

    __slots__ = ("levels", "written")

    def __init__(self, levels, written):
        self.levels = levels
        self.written = written


EMPTY_LEVELS = [-3] * SYMBOLS
EMPTY_WORD = Word(EMPTY_LEVELS, False)
EMPTY_TAPS = Taps([-3] * TAPS, [False] * TAPS)


class Stream:
    """Read port of one SRAM pair with its two previous words and the
    realignment shifter."""

    def __init__(self, delay):
        self.anchor = anchor(delay)
        self.reanchor = False
        self.sram_out = EMPTY_WORD
        self.previous1 = EMPTY_WORD
        self.previous2 = EMPTY_WORD
        self.taps = EMPTY_TAPS

    def set_anchor(self, delay):
        self.anchor = anchor(delay)
        self.reanchor = True

    @staticmethod
    def realign(current, previous1, previous2):
        base = 52 * (current.anchor + 2) - current.delay
        levels = previous2.levels + previous1.levels + current.levels
        flags = (previous2.written, previous1.written, current.written)
        tap_levels = []
        tap_written = []
        for i in range(-1, SYMBOLS + 1):
            index = base + i
            if 0 <= index < WINDOW:
                tap_levels.append(levels[index])
                tap_written.append(flags[index // SYMBOLS])
            else:
                # Only i = 52 at D = 52 Q (D = 468): outside the window.
                tap_levels.append(-3)
                tap_written.append(False)
        return Taps(tap_levels, tap_written)

    def advance(self, lane, delay):
        """Registers of one advance: capture through the shifter, the two
        previous words, and the read for block X + 7."""
        self.taps = self.realign(self.sram_out, self.previous1, self.previous2)
        if self.reanchor:
            # The two words that follow the new anchor's first read still
            # belong to the old anchor.
            self.previous2 = Word(self.previous1.levels, False)
            self.previous1 = Word(self.sram_out.levels, False)
            self.reanchor = False
        else:
            self.previous2 = self.previous1
            self.previous1 = self.sram_out
        self.sram_out = lane.read_history(lane.block + 7 - self.anchor, delay, self.anchor)


# SECTION PIPELINE

class Section:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.enable = False
        self.freeze_gain = False
        self.freeze_decay = False
        self.freeze_delay = False
        self.gain_step = 1
        self.decay_step = 0
        self.delay = DELAY_MIN + 520 * self.index
        self.delay_written = self.delay
        self.decay = 0
        self.gain = 1
        self.powers = PowersUnit(self.gain, self.decay)
        self.stream = Stream(self.delay_written)
        self.restart = False
        self.clear_pipeline()
        self.clear_adaptation()

    def mark_restart(self):
        self.restart = True

    def clear_pipeline(self):
        zero13 = [0] * GROUPS
        # stage 1 (block X + 5)
        self.s1_groups = zero13
        self.s1_sums = zero13
        self.s1_loop = 0
        self.s1_taps = EMPTY_TAPS
        self.s1_valid = False
        self.s1_gain = 0
        # stage 2 (block X + 4)
        self.s2_sums = zero13
        self.s2_value = 0
        self.s2_state = 0
        self.s2_taps = EMPTY_TAPS
        self.s2_valid = False
        self.s2_gain = 0
        # stage 3 (block X + 3)
        self.s3_products = zero13
        self.s3_sums = zero13
        self.s3_state = 0
        self.s3_taps = EMPTY_TAPS
        self.s3_valid = False
        self.s3_gain = 0
        # stage 4 (block X + 2)
        self.s4_values = zero13
        self.s4_state = 0
        self.s4_taps = EMPTY_TAPS
        self.s4_valid = False
        self.s4_gain = 0
        # regressors carried with the correction (block X + 1) and slice (X)
        self.c1_values = zero13
        self.c1_state = 0
        self.c1_taps = EMPTY_TAPS
        self.c1_valid = False
        self.c1_gain = 0
        self.c2_values = zero13
        self.c2_state = 0
        self.c2_taps = EMPTY_TAPS
        self.c2_valid = False
        self.c2_gain = 0

    def clear_adaptation(self):
        # copy (block X - 1)
        self.copy_valid = False
        self.copy_errors = [False] * SYMBOLS
        self.copy_gain = 0
        self.copy_values = [0] * GROUPS
        self.copy_state = 0
        self.copy_taps = EMPTY_TAPS
        self.copy_last = False
        # contribution (block X - 2)
        self.contribution_gain = 0
        self.contribution_decay = 0
        self.contribution_delay = 0
        self.contribution_last = False
        # counts (block X - 3) and the final counts of the last period
        self.count_gain = 0
        self.count_decay = 0
        self.count_delay = 0
        self.final_gain = 0
        self.final_decay = 0
        self.final_delay = 0
        self.step_pending = False

    def advance_pipeline(self, table, taps):
        """Section registers of one advance, all from pre-edge values and
        the table active at this advance. taps are the stream's pre-edge
        taps (block X + 5)."""
        powers = table.powers
        terms = table.terms
        state = self.s2_state
        value = self.s2_value

        # CARRIED REGRESSORS: c2 <- c1 <- stage 4
        self.c2_values, self.c2_state, self.c2_taps = self.c1_values, self.c1_state, self.c1_taps
        self.c2_valid, self.c2_gain = self.c1_valid, self.c1_gain
        self.c1_values, self.c1_state, self.c1_taps = self.s4_values, self.s4_state, self.s4_taps
        self.c1_valid, self.c1_gain = self.s4_valid, self.s4_gain

        # STAGE 4 (block X + 2): t_B[j] = product + w_B[j]
        self.s4_values = [p + w for p, w in zip(self.s3_products, self.s3_sums)]
        self.s4_state = self.s3_state
        self.s4_taps = self.s3_taps
        self.s4_valid, self.s4_gain = self.s3_valid, self.s3_gain

        # STAGE 3 (block X + 3): (P_(j+1) * s(B)) >>> 12
        self.s3_products = [(powers[j + 1] * state) >> 12 for j in range(GROUPS)]
        self.s3_sums = self.s2_sums
        self.s3_state = state
        self.s3_taps = self.s2_taps
        self.s3_valid, self.s3_gain = self.s2_valid, self.s2_gain

        # STAGE 2 (block X + 4): w_B complete, v(B), s(B)
        # Decision: no saturation. The plan's bound keeps s within
        # STATE_WIDTH bits for every table and input.
        self.s2_state = self.s1_loop + value
        self.s2_value = self.s1_sums[12]
        self.s2_sums = self.s1_sums
        self.s2_taps = self.s1_taps
        self.s2_valid, self.s2_gain = self.s1_valid, self.s1_gain

        # STAGE 1 (block X + 5): group sums, terms, loop product part
        # Decision: every term of w_B reads the table of this advance (B - 5).
        levels = taps.levels
        written = taps.written
        groups = []
        for j in range(GROUPS):
            i = 4 * j + 1
            if written[i] and written[i + 1] and written[i + 2] and written[i + 3]:
                groups.append((levels[i] + levels[i + 1] + levels[i + 2] + levels[i + 3]) >> 1)
            else:
                groups.append(0)
        sums = []
        for j in range(GROUPS):
            total = 0
            for k in range(j + 1):
                total += groups[k] * terms[j - k]
            sums.append(total)
        # one floor of the exact sum of both products
        self.s1_loop = (powers[26] * state + powers[13] * value) >> 12
        self.s1_groups = groups
        self.s1_sums = sums
        self.s1_taps = taps
        # The regressors of block X + 5 count only with all 52 centre taps
        # written. sign(g) of this table travels with them to the copy.
        self.s1_valid = all(written[1:SYMBOLS + 1])
        self.s1_gain = table.gain

    def contribution(self, errors_negative, table_gain, values, state, taps):
        """Gain, decay and delay contributions of one block from its error
        signs and carried regressors."""
        gain_sign = sign(table_gain)
        contribution_gain = 0
        for j in range(GROUPS):
            tail_sign = gain_sign if values[j] >= 0 else -gain_sign
            for q in range(4):
                contribution_gain += -tail_sign if errors_negative[4 * j + q] else tail_sign
        errors_sum = sum(-1 if negative else 1 for negative in errors_negative)
        contribution_decay = errors_sum * sign(state)
        levels = taps.levels
        written = taps.written
        contribution_delay = 0
        for j in range(GROUPS):
            # only the last symbol of a group sees the tail at its own delay
            k = 4 * j + 3
            error_gain = -gain_sign if errors_negative[k] else gain_sign
            for m, weight in ((k, 1), (k + 1, 1), (k + 2, EARLY_WEIGHT)):
                if written[m]:
                    contribution_delay -= weight * error_gain * sign(levels[m])
        return contribution_gain, contribution_decay, contribution_delay

    def adapt(self, copy_valid, errors_negative, last):
        """Adaptation registers of one advance with adaptation on, all from
        pre-edge values: the step of block X - 4, the counts of X - 3, the
        contribution of X - 2 and the copy of block X - 1 (its error signs
        and the regressors, valid flag and table gain held in c2)."""
        # STEP (block X - 4)
        if self.step_pending:
            self.adaptation_step()

        # COUNT (block X - 3)
        count_gain = sat(self.count_gain + self.contribution_gain, 16)
        count_decay = sat(self.count_decay + self.contribution_decay, 16)
        count_delay = sat(self.count_delay + self.contribution_delay, 16)
        self.step_pending = self.contribution_last
        if self.contribution_last:
            self.final_gain = count_gain
            self.final_decay = count_decay
            self.final_delay = count_delay
            count_gain = count_decay = count_delay = 0
        self.count_gain = count_gain
        self.count_decay = count_decay
        self.count_delay = count_delay

        # CONTRIBUTION (block X - 2)
        if self.copy_valid:
            (self.contribution_gain, self.contribution_decay,
             self.contribution_delay) = self.contribution(
                self.copy_errors, self.copy_gain, self.copy_values, self.copy_state, self.copy_taps)
            self.contribution_last = self.copy_last
        else:
            self.contribution_gain = 0
            self.contribution_decay = 0
            self.contribution_delay = 0
            self.contribution_last = False

        # COPY (block X - 1)
        self.copy_valid = copy_valid and self.c2_valid
        self.copy_errors = errors_negative
        self.copy_gain = self.c2_gain
        self.copy_values = self.c2_values
        self.copy_state = self.c2_state
        self.copy_taps = self.c2_taps
        self.copy_last = last

    def adaptation_step(self):
        # Decision: freezes, step sizes, D_w and the decay bounds are taken as
        # they stand at the step advance.
        if not self.freeze_gain and self.final_gain != 0:
            step = 1 << self.gain_step
            self.gain = sat_gain(self.gain + (step if self.final_gain > 0 else -step))
        if not self.freeze_decay and self.final_decay != 0:
            step = 1 << self.decay_step
            # projected by the lane in the same advance
            self.decay = self.decay + (step if self.final_decay > 0 else -step)
        if not self.freeze_delay and self.final_delay != 0:
            low = max(DELAY_MIN, self.delay_written - TRACK_RANGE)
            high = min(DELAY_MAX, self.delay_written + TRACK_RANGE)
            self.delay = clip(self.delay + (1 if self.final_delay > 0 else -1), low, high)


# LANE

class Lane:
    """One lane stepped once per valid block. Register accesses are applied
    between blocks."""

    def __init__(self, num_sections=4, garbage_seed=0, section_type=None):
        self.num_sections = num_sections
        section_type = section_type or Section
        # SRAM contents are unknown after power-up and survive a core reset.
        rng = random.Random(garbage_seed)
        self.history = [[rng.choice((-3, -1, 1, 3)) for _ in range(SYMBOLS)]
                        for _ in range(HISTORY_DEPTH)]
        self.sections = [section_type(s) for s in range(num_sections)]
        self.reset()

    def reset(self):
        self.block = 0
        self.fill = 0
        self.adapt_enable = False
        self.period_log2 = 7
        self.decay_min = 0
        self.decay_max = DECAY_BOUND
        for section in self.sections:
            section.reset()
        # Decision: the lane's feed delay resets to the reset value of
        # CORR_DELAY, so a reset alone starts no feed hold.
        self.feed_delay = DELAY_MIN
        self.feed_stream = Stream(self.feed_delay)
        self.feed_hold = 0
        self.feed_taps = [EMPTY_TAPS] * 5
        self.feed_word = (False, 0, 0)
        self.correction = [0] * GROUPS
        self.decision_register = None
        self.errors_register = [False] * SYMBOLS

    # HISTORY

    def read_history(self, word_block, delay, anchor_blocks):
        # Blocks 0 to X - 2 are written before the edge of advance X.
        age = self.block - 2 - word_block
        written = 0 <= age < self.fill
        return Word(self.history[word_block % HISTORY_DEPTH], written, delay, anchor_blocks)

    def decay_low(self):
        return min(self.decay_min, self.decay_max)

    def set_feed_delay(self, delay):
        if delay != self.feed_delay:
            self.feed_delay = delay
            self.feed_stream.set_anchor(delay)
            self.feed_hold = FEED_HOLD_BLOCKS

    # ADVANCE
    #
    # Registers loaded at the advance that slices block X, by the block whose
    # value they then hold:
    #   X      slice: decisions, error signs, corrected samples
    #   X - 1  history write at address (X - 1) mod 64, fill counter
    #   X + 7  SRAM read of the word of block X + 7 - Q (tracked D, Q carried)
    #   X + 6  capture through the shifter into the 54 taps, previous words
    #   X + 5  section stage 1: n, w (table of this advance), loop product,
    #          regressor-valid flag and the table's gain
    #   X + 4  section stage 2: w, v, s
    #   X + 3  section stage 3: state products (table of this advance)
    #   X + 2  section stage 4: t
    #   X + 1  correction register c
    #   X - 1  adaptation copy (error signs and regressors of block X - 1)
    #   X - 2  adaptation contribution
    #   X - 3  adaptation counts, final counts and step pending
    #   X - 4  adaptation step of the parameters
    # The regressors t, s and taps are carried from stage 4 through two more
    # registers to the copy, and the valid flag and gain from stage 1. The feed taps of stream NUM_SECTIONS are carried
    # five registers from the capture to the slice of their block.

    def step(self, samples):
        x_block = self.block
        sections = self.sections

        # SLICE
        correction = self.correction
        outputs = []
        levels = []
        errors_negative = []
        for k in range(SYMBOLS):
            v, d = slice_sample(samples[k], correction[k >> 2])
            outputs.append(-128 if v < -128 else 127 if v > 127 else v)
            levels.append(d)
            errors_negative.append(v - 32 * d < 0)

        # CORRECTION REGISTER (block X + 1)
        # Decision: a section counts if its enable is set before this edge.
        totals = [0] * GROUPS
        for section in sections:
            if section.enable:
                for j in range(GROUPS):
                    totals[j] += section.s4_values[j]
        self.correction = [sat((total + 32) >> 6, CORRECTION_WIDTH) for total in totals]

        # SECTIONS
        # No block is copied and none written at the first advance after
        # reset. The four adaptation stages clear at an advance where the
        # section or adaptation is off, or after a parameter write to the
        # section. The stream of a disabled section keeps reading. The
        # last-of-period flag of block X - 1 uses the block number since reset
        # and N as it stands before the edge.
        last = x_block > 0 and x_block % (1 << self.period_log2) == 0
        low = self.decay_low()
        for section in sections:
            gain_before = section.gain
            decay_before = section.decay
            delay_before = section.delay
            table = section.powers.active
            taps = section.stream.taps
            section.stream.advance(self, delay_before)
            if section.enable and self.adapt_enable and not section.restart:
                section.adapt(x_block > 0, self.errors_register, last)
            else:
                section.clear_adaptation()
            section.restart = False
            if section.enable:
                section.advance_pipeline(table, taps)
            else:
                section.clear_pipeline()
            section.powers.advance(gain_before, decay_before)
            section.decay = clip(section.decay, low, self.decay_max)

        # FEED (block X)
        feed = self.feed_taps[4]
        valid = self.feed_hold == 0 and all(feed.written[1:SYMBOLS + 1])
        error_bits = 0
        decision_bits = 0
        for k in range(SYMBOLS):
            if errors_negative[k]:
                error_bits |= 1 << k
            if feed.levels[k + 1] < 0:
                decision_bits |= 1 << k
        self.feed_word = (valid, error_bits, decision_bits)
        if self.feed_hold:
            self.feed_hold -= 1
        self.feed_taps = [self.feed_stream.taps] + self.feed_taps[:4]
        self.feed_stream.advance(self, self.feed_delay)

        # HISTORY WRITE (block X - 1)
        # After N blocks the fill is N - 1: the last block waits for an advance.
        if self.decision_register is not None:
            self.history[(x_block - 1) % HISTORY_DEPTH] = self.decision_register
            self.fill = min(self.fill + 1, HISTORY_DEPTH)
        self.decision_register = levels
        self.errors_register = errors_negative
        self.block = x_block + 1
        return outputs

    # REGISTERS

    def _section_at(self, offset):
        if offset < SEC_BASE:
            return None, None
        index, field = divmod(offset - SEC_BASE, SEC_STRIDE)
        if index >= self.num_sections or field > SEC_STATUS:
            return None, None
        return self.sections[index], field

    def write(self, offset, value):
        # Decision: 12-bit fields take bits 11:0 of the bus word and then
        # clip; only the gain takes the whole word as a signed value.
        value &= 0xFFFFFFFF
        if offset == LANE_CTRL:
            self.period_log2 = clip(value & 0xF, 7, 15)
            self.adapt_enable = bool(value >> 8 & 1)
            return True
        if offset == LANE_STATUS:
            return True
        if offset == DECAY_MIN:
            self.decay_min = value & 0xFFF
            return True
        if offset == DECAY_MAX:
            self.decay_max = min(value & 0xFFF, DECAY_BOUND)
            return True
        section, field = self._section_at(offset)
        if section is None:
            return False
        if field in (SEC_CTRL, SEC_DELAY, SEC_DECAY, SEC_GAIN):
            section.mark_restart()
        if field == SEC_CTRL:
            section.enable = bool(value & 1)
            section.freeze_gain = bool(value >> 1 & 1)
            section.freeze_decay = bool(value >> 2 & 1)
            section.freeze_delay = bool(value >> 3 & 1)
            section.gain_step = clip(value >> 8 & 7, 1, 7)
            section.decay_step = value >> 12 & 7
        elif field == SEC_DELAY:
            # Decision: every delay write anchors again, even at the same Q.
            delay = clip(value & 0xFFF, DELAY_MIN, DELAY_MAX)
            section.delay = delay
            section.delay_written = delay
            section.stream.set_anchor(delay)
        elif field == SEC_DECAY:
            section.decay = clip(value & 0xFFF, self.decay_low(), self.decay_max)
        elif field == SEC_GAIN:
            section.gain = limit_gain_write(value)
        return True

    def read(self, offset):
        if offset == LANE_CTRL:
            return self.period_log2 | int(self.adapt_enable) << 8
        if offset == LANE_STATUS:
            return self.fill | (self.block & 0xFFFF) << 16
        if offset == DECAY_MIN:
            return self.decay_min
        if offset == DECAY_MAX:
            return self.decay_max
        section, field = self._section_at(offset)
        if section is None:
            return None
        if field == SEC_CTRL:
            return (int(section.enable) | int(section.freeze_gain) << 1
                    | int(section.freeze_decay) << 2 | int(section.freeze_delay) << 3
                    | section.gain_step << 8 | section.decay_step << 12)
        if field == SEC_DELAY:
            return section.delay
        if field == SEC_DELAY_WRITTEN:
            return section.delay_written
        if field == SEC_DECAY:
            return section.decay
        if field == SEC_GAIN:
            return section.gain & 0xFFFFFFFF
        return int(section.powers.busy(section.gain, section.decay))

    def register_offsets(self):
        offsets = [LANE_CTRL, LANE_STATUS, DECAY_MIN, DECAY_MAX]
        for s in range(self.num_sections):
            base = SEC_BASE + SEC_STRIDE * s
            offsets += [base + field for field in range(0, SEC_STATUS + 4, 4)]
        return offsets


# CORRELATOR

class Correlator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.lane = 0
        self.phase = 0
        self.window_log2 = 8
        self.enable = False
        self.delay = DELAY_MIN
        self.restart()

    def restart(self):
        self.counters = [0] * 64
        self.done = False
        self.counted = 0
        self.words = []

    def write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == CORR_CTRL:
            self.lane = value & 7
            self.phase = value >> 4 & 3
            self.window_log2 = clip(value >> 8 & 0xF, 4, 11)
            self.enable = bool(value >> 16 & 1)
        elif offset == CORR_DELAY:
            self.delay = clip(value & 0xFFF, DELAY_MIN, FEED_DELAY_MAX)
        elif offset == CORR_STATUS or CORR_COUNT <= offset < CORR_COUNT + 256:
            return True
        else:
            return False
        # The model applies the restart at once: the bench writes with no
        # traffic, so the 24-cycle restart precedes the next block.
        self.restart()
        return True

    def read(self, offset):
        if offset == CORR_CTRL:
            return self.lane | self.phase << 4 | self.window_log2 << 8 | int(self.enable) << 16
        if offset == CORR_DELAY:
            return self.delay
        if offset == CORR_STATUS:
            # Decision: counting is enable and not done.
            counting = self.enable and not self.done
            return int(self.done) | int(counting) << 1 | self.counted << 16
        if CORR_COUNT <= offset < CORR_COUNT + 256:
            return self.counters[(offset - CORR_COUNT) >> 2] & 0xFFFFFFFF
        return None

    def feed(self, valid, error_bits, decision_bits):
        if not self.enable or self.done or not valid:
            return
        # Only valid words are kept. An invalid block cannot be told from an
        # idle cycle, and invalid blocks only precede the valid ones of a
        # setting, so the three newest kept words are consecutive blocks.
        self.words = (self.words + [(error_bits, decision_bits)])[-3:]
        if len(self.words) < 3:
            return
        errors = self.words[2][0]
        extended = self.words[0][1] | self.words[1][1] << 52 | self.words[2][1] << 104
        for k in range(64):
            total = 0
            for j in range(GROUPS):
                symbol = 4 * j + self.phase
                error_bit = errors >> symbol & 1
                decision_bit = extended >> (symbol - k + 104) & 1
                total += 1 if error_bit == decision_bit else -1
            self.counters[k] = sat(self.counters[k] + total, 16)
        self.counted += 1
        if self.counted == 1 << self.window_log2:
            self.done = True


# TOP

class Top:
    def __init__(self, num_sections):
        self.num_sections = num_sections
        self.scratch = 0

    def write(self, address, value):
        if address == TOP_SCRATCH:
            self.scratch = value & 0xFFFFFFFF
        return True

    def read(self, address):
        if address == TOP_ID:
            return ID_VALUE
        if address == TOP_CONFIG:
            return NUM_LANES | self.num_sections << 4
        if address == TOP_SCRATCH:
            return self.scratch
        # Core ready, bridge idle: the only state a finished run can read.
        return 1


class Mactan:
    """Eight lanes, the correlator and the top registers at AHB addresses."""

    def __init__(self, num_sections=4, garbage_seed=0):
        self.num_sections = num_sections
        self.top = Top(num_sections)
        self.correlator = Correlator()
        self.lanes = [Lane(num_sections, garbage_seed * NUM_LANES + l) for l in range(NUM_LANES)]

    def core_reset(self):
        self.correlator.reset()
        for lane in self.lanes:
            lane.reset()

    def ahb_reset(self):
        self.top.scratch = 0

    def _decode(self, address):
        if address & 3 or address > 0xFFFF:
            return None, None
        if address <= TOP_STATUS:
            return self.top, address
        if CORR_CTRL <= address <= CORR_STATUS or CORR_COUNT <= address < CORR_COUNT + 256:
            return self.correlator, address
        if LANE_BASE <= address < LANE_BASE + NUM_LANES * LANE_STRIDE:
            return self.lanes[(address - LANE_BASE) >> 8], address & 0xFF
        return None, None

    def write(self, address, value):
        target, offset = self._decode(address)
        if target is None:
            return False
        ok = target.write(offset, value)
        if target is self.correlator and ok:
            for lane in self.lanes:
                lane.set_feed_delay(self.correlator.delay)
        return ok

    def read(self, address):
        target, offset = self._decode(address)
        if target is None:
            return None
        return target.read(offset)

    def step(self, blocks):
        outputs = [lane.step(block) for lane, block in zip(self.lanes, blocks)]
        self.correlator.feed(*self.lanes[self.correlator.lane].feed_word)
        return outputs

    def register_addresses(self):
        addresses = [TOP_ID, TOP_CONFIG, TOP_SCRATCH, TOP_STATUS, CORR_CTRL, CORR_DELAY, CORR_STATUS]
        for l, lane in enumerate(self.lanes):
            addresses += [LANE_BASE + LANE_STRIDE * l + offset for offset in lane.register_offsets()]
        return addresses
