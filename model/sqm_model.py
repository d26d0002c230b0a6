#!/usr/bin/env python3
# ============================================================================
# sqm_model.py : Python reference model of the channel and result program
# ============================================================================

MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF

COS_TABLE = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_TABLE = (1, 2, 2, 1, -1, -2, -2, -1)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# ----------------------------------------------------------------------------
# Status counters
# ----------------------------------------------------------------------------
def count_up(count, events, width):
    return min(count + events, (1 << width) - 1)


class StatusCounts:
    def __init__(self, contexts):
        self.contexts = contexts
        self.clear()

    def clear(self):
        self.restarts = 0
        self.misalignments = 0
        self.lost_epochs = 0
        self.discards = [0] * self.contexts
        self.lost = [0] * self.contexts

    def restart(self, events=1):
        self.restarts = count_up(self.restarts, events, 8)

    def misalign(self, lanes):
        self.misalignments = count_up(self.misalignments, lanes, 8)

    def discard(self, ctx, events=1):
        self.discards[ctx] = count_up(self.discards[ctx], events, 16)

    def lose(self, ctx, events=1):
        self.lost[ctx] = count_up(self.lost[ctx], events, 16)
        self.lost_epochs = count_up(self.lost_epochs, events, 32)

    def lane_counts(self):
        return (self.misalignments << 8) | self.restarts

    def status(self, ctx):
        return (self.lost[ctx] << 16) | self.discards[ctx]


# ----------------------------------------------------------------------------
# P code generator
# ----------------------------------------------------------------------------
X1A_TAPS = (6, 8, 11, 12)
X1B_TAPS = (1, 2, 5, 8, 9, 10, 11, 12)
X2A_TAPS = (1, 3, 4, 5, 7, 8, 9, 10, 11, 12)
X2B_TAPS = (2, 3, 4, 8, 9, 12)

X1A_INIT = 0x248
X1B_INIT = 0x554
X2A_INIT = 0x925
X2B_INIT = 0x554


def _feedback_mask(taps):
    mask = 0
    for k in taps:
        mask |= 1 << (k - 1)
    return mask


X1A_MASK = _feedback_mask(X1A_TAPS)
X1B_MASK = _feedback_mask(X1B_TAPS)
X2A_MASK = _feedback_mask(X2A_TAPS)
X2B_MASK = _feedback_mask(X2B_TAPS)


def _shift(register, mask):
    feedback = bin(register & mask).count("1") & 1
    return ((register << 1) | feedback) & 0xFFF


class PCode:
    def __init__(self, prn):
        field = prn & 63
        self.prn = field if 1 <= field <= 37 else 1
        self.x1a = X1A_INIT
        self.x1b = X1B_INIT
        self.x2a = X2A_INIT
        self.x2b = X2B_INIT
        self.count_a = 0
        self.count_b = 0
        self.history = 0

    def x1(self):
        return ((self.x1a >> 11) ^ (self.x1b >> 11)) & 1

    def x2(self):
        return ((self.x2a >> 11) ^ (self.x2b >> 11)) & 1

    def chip(self):
        return self.x1() ^ ((self.history >> (self.prn - 1)) & 1)

    def advance(self):
        self.history = ((self.history << 1) | self.x2()) & ((1 << 37) - 1)
        if self.count_a == 4091:
            self.x1a = X1A_INIT
            self.x2a = X2A_INIT
            self.count_a = 0
        else:
            self.x1a = _shift(self.x1a, X1A_MASK)
            self.x2a = _shift(self.x2a, X2A_MASK)
            self.count_a += 1
        if self.count_b == 4092:
            self.x1b = X1B_INIT
            self.x2b = X2B_INIT
            self.count_b = 0
        else:
            self.x1b = _shift(self.x1b, X1B_MASK)
            self.x2b = _shift(self.x2b, X2B_MASK)
            self.count_b += 1


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
def effective_w_chips(value):
    value &= 0x1F
    return 16 if value < 16 else value


class Channel:
    def __init__(self, prn, l1_freq, l2_freq, code_freq, w_chips, l2_tap, l2_spacing):
        self.generator = PCode(prn)
        self.l1_freq = l1_freq & MASK32
        self.l2_freq = l2_freq & MASK32
        self.code_freq = code_freq & MASK32
        self.set_l2_tap(l2_tap, l2_spacing)
        self.w_chips_written = effective_w_chips(w_chips)
        self.w_chips = self.w_chips_written
        self.p1 = 0
        self.p2 = 0
        self.cycles1 = 0
        self.cycles2 = 0
        self.a = 0
        self.chip_count = 0
        self.w_count = 0
        self.history = 0
        self.boundary_next = False
        self.phase_pending = None
        self.sample_index = 0
        self.discarded_total = 0
        self.discard_events = 0
        self._clear_partials()
        self.record = None
        self.record_w = 1
        self.epoch_request = None
        self.epoch_lost = False
        self.run_first = True
        self.run_first_taken = False
        self._clear_epoch()
        self.bank = None
        self.closed_epoch = False

    def set_l1_freq(self, value):
        self.l1_freq = value & MASK32

    def set_l2_freq(self, value):
        self.l2_freq = value & MASK32

    def set_code_freq(self, value):
        self.code_freq = value & MASK32

    def set_w_chips(self, value):
        self.w_chips_written = effective_w_chips(value)

    def set_code_phase(self, value):
        self.phase_pending = value & MASK32

    def set_l2_tap(self, tap, spacing):
        tap &= 0x1F
        spacing &= 0x7
        self.l2_index = (max(tap - spacing, 0), tap, min(tap + spacing, 31))

    def request_epoch(self, mark_count):
        self.epoch_request = mark_count & MASK16

    # Called once a closed epoch turns out lost. The lost epoch was not
    # written, so a run-first mark that it took goes to the next epoch.
    def note_lost_epoch(self):
        self.epoch_lost = True
        if self.run_first_taken:
            self.run_first = True

    def _clear_partials(self):
        self.partial = [0] * 28
        self.magnitude = 0
        self.count1 = 0
        self.count2 = 0

    def _clear_epoch(self):
        self.epoch_words = [0] * 29
        self.epoch_first = True
        self.epoch_count1 = 0
        self.epoch_count2 = 0
        self.epoch_discarded = 0
        self.epoch_invalid1 = False
        self.epoch_invalid2 = False

    def _snapshot(self):
        code_word = ((self.chip_count << 16) | (self.a >> 16)) & MASK32
        carr1_word = ((self.cycles1 << 16) | (self.p1 >> 16)) & MASK32
        carr2_word = ((self.cycles2 << 16) | (self.p2 >> 16)) & MASK32
        return code_word, carr1_word, carr2_word

    def _discard(self):
        self.discarded_total = count_up(self.discarded_total, 1, 16)
        self.discard_events += 1
        self.epoch_discarded += 1
        self._clear_partials()

    def _close(self):
        sign = 1 if self.partial[10] >= 0 else -1
        words = [(sign * value) & MASK32 for value in self.partial]
        words.append(self.magnitude & MASK32)
        code_word, carr1_word, carr2_word = self._snapshot()
        self.record = (words, self.count1, self.count2, code_word, carr1_word, carr2_word, self.sample_index)
        self.record_w = sign

        if self.epoch_first:
            self.epoch_words = list(words)
            self.epoch_first = False
        else:
            self.epoch_words = [(x + y) & MASK32 for x, y in zip(self.epoch_words, words)]
        self.epoch_count1 += self.count1
        self.epoch_count2 += self.count2
        self._clear_partials()

        if self.epoch_request is not None:
            epoch_word = self.epoch_request
            epoch_word |= min(self.epoch_discarded, 255) << 16
            epoch_word |= int(self.epoch_lost) << 24
            epoch_word |= int(self.epoch_invalid1) << 25
            epoch_word |= int(self.epoch_invalid2) << 26
            epoch_word |= int(self.run_first) << 27
            self.run_first_taken = self.run_first
            self.run_first = False
            self.bank = self.epoch_words + [code_word, carr1_word, carr2_word,
                                            self.epoch_count1 & MASK32, self.epoch_count2 & MASK32,
                                            epoch_word]
            self.closed_epoch = True
            self.epoch_request = None
            self.epoch_lost = False
            self._clear_epoch()

    def step(self, l1_i, l1_q, l2_i, l2_q, l1_valid, l2_valid):
        closed = False
        self.closed_epoch = False

        # boundary or restart
        if self.phase_pending is not None:
            self.a = self.phase_pending
            self.phase_pending = None
            self.w_count = 0
            self.boundary_next = False
            self.w_chips = self.w_chips_written
            self._discard()
        elif self.boundary_next:
            self.boundary_next = False
            self.w_chips = self.w_chips_written
            self._close()
            closed = True

        # code history
        chip = self.generator.chip()
        self.history = ((self.history << 1) | chip) & MASK32

        # wipeoff and accumulation
        if l1_valid:
            octant = self.p1 >> 29
            i_wiped = l1_i * COS_TABLE[octant] + l1_q * SIN_TABLE[octant]
            q_wiped = l1_q * COS_TABLE[octant] - l1_i * SIN_TABLE[octant]
            for k in range(11):
                if (self.history >> k) & 1:
                    self.partial[2 * k] -= i_wiped
                    self.partial[2 * k + 1] -= q_wiped
                else:
                    self.partial[2 * k] += i_wiped
                    self.partial[2 * k + 1] += q_wiped
            self.magnitude += abs(i_wiped) + abs(q_wiped)
            self.count1 += 1
        else:
            self.epoch_invalid1 = True
        if l2_valid:
            octant = self.p2 >> 29
            i_wiped = l2_i * COS_TABLE[octant] + l2_q * SIN_TABLE[octant]
            q_wiped = l2_q * COS_TABLE[octant] - l2_i * SIN_TABLE[octant]
            for j, index in enumerate(self.l2_index):
                if (self.history >> index) & 1:
                    self.partial[22 + 2 * j] -= i_wiped
                    self.partial[23 + 2 * j] -= q_wiped
                else:
                    self.partial[22 + 2 * j] += i_wiped
                    self.partial[23 + 2 * j] += q_wiped
            self.count2 += 1
        else:
            self.epoch_invalid2 = True

        # NCO advance
        total = self.p1 + self.l1_freq
        self.p1 = total & MASK32
        self.cycles1 = (self.cycles1 + (total >> 32) - (self.l1_freq >> 31)) & MASK16
        total = self.p2 + self.l2_freq
        self.p2 = total & MASK32
        self.cycles2 = (self.cycles2 + (total >> 32) - (self.l2_freq >> 31)) & MASK16
        total = self.a + self.code_freq
        self.a = total & MASK32
        if total >> 32:
            self.generator.advance()
            self.chip_count = (self.chip_count + 1) & MASK16
            self.w_count += 1
            if self.w_count == self.w_chips:
                self.w_count = 0
                self.boundary_next = True

        self.sample_index += 1
        return closed


# ----------------------------------------------------------------------------
# Result program
# ----------------------------------------------------------------------------
def r_sat(value, shift):
    value = signed32(value) >> shift
    return max(-32768, min(32767, value))


def pow_sum(i_word, q_word, shift):
    return r_sat(i_word, shift) ** 2 + r_sat(q_word, shift) ** 2


def div_q15(numerator, denominator):
    numerator = signed32(numerator)
    denominator &= MASK32
    if denominator == 0 or numerator == 0:
        return 0
    quotient = min(32767, (abs(numerator) * 32768) // denominator)
    return quotient if numerator > 0 else -quotient


class SlotState:
    def __init__(self):
        self.valid = False
        self.x_prev = 0
        self.c = 0
        self.f1 = 0
        self.f2 = 0


def result_packet(bank, ctx, result_shift, k1, k2, cmc_scale, state):
    shift = result_shift & 0x1F
    k1 &= 0xF
    k2 &= 0xF
    cmc_scale &= MASK16
    epoch_word = bank[34]
    lost = (epoch_word >> 24) & 1
    incomplete1 = (epoch_word >> 25) & 1
    incomplete2 = (epoch_word >> 26) & 1
    discarded = (epoch_word >> 16) & 0xFF

    # discriminators
    early = pow_sum(bank[22], bank[23], shift)
    late = pow_sum(bank[26], bank[27], shift)
    dll = div_q15(early - late, early + late)
    pll1 = div_q15(r_sat(bank[10], shift) * r_sat(bank[11], shift), pow_sum(bank[10], bank[11], shift))
    pll2 = div_q15(r_sat(bank[24], shift) * r_sat(bank[25], shift), pow_sum(bank[24], bank[25], shift))
    ratio = [div_q15(bank[2 * k], bank[10]) & MASK16 for k in range(11)]

    # divergence filters
    x = (bank[29] * cmc_scale - bank[30]) & MASK32
    divergence_valid = 0
    run_first = (epoch_word >> 27) & 1
    if run_first or not state.valid:
        state.valid = True
        state.x_prev = x
        state.c = 0
        state.f1 = 0
        state.f2 = 0
    else:
        d = (x - state.x_prev) & MASK32
        state.x_prev = x
        state.c = (state.c + d) & MASK32
        if not incomplete1 and not incomplete2:
            state.f1 = (state.f1 + (signed32(state.c - state.f1) >> k1)) & MASK32
            state.f2 = (state.f2 + (signed32(state.c - state.f2) >> k2)) & MASK32
            divergence_valid = 1

    packet = [0] * 16
    packet[0] = ((ctx & 0x1F) << 24) | (epoch_word & MASK16)
    packet[1] = lost | (incomplete1 << 1) | (incomplete2 << 2) | (divergence_valid << 3) | (discarded << 8)
    packet[2] = bank[32] & MASK32
    packet[3] = bank[33] & MASK32
    packet[4] = dll & MASK32
    packet[5] = pll1 & MASK32
    packet[6] = pll2 & MASK32
    packet[7] = (ratio[1] << 16) | ratio[0]
    packet[8] = (ratio[3] << 16) | ratio[2]
    packet[9] = (ratio[6] << 16) | ratio[4]
    packet[10] = (ratio[8] << 16) | ratio[7]
    packet[11] = (ratio[10] << 16) | ratio[9]
    packet[12] = bank[29] & MASK32
    packet[13] = bank[30] & MASK32
    packet[14] = x
    packet[15] = (state.f1 - state.f2) & MASK32
    return packet


# ----------------------------------------------------------------------------
# Signal source
# ----------------------------------------------------------------------------
def _build_trig_tables():
    import math
    cos_values = []
    sin_values = []
    for index in range(256):
        angle = 2.0 * math.pi * index / 256.0
        cos_values.append(int(math.floor(256.0 * math.cos(angle) + 0.5)))
        sin_values.append(int(math.floor(256.0 * math.sin(angle) + 0.5)))
    return cos_values, sin_values


TRIG_COS, TRIG_SIN = _build_trig_tables()


class _Satellite:
    def __init__(self, prn, l1_freq, l2_freq, code_freq, amplitude, w_len_chips, start_sample, code_delay):
        self.prn = prn
        self.l1_freq = l1_freq & MASK32
        self.l2_freq = l2_freq & MASK32
        self.code_freq = code_freq & MASK32
        self.amplitude = amplitude
        self.w_len = max(w_len_chips, 1)
        self.start_sample = start_sample
        self.code_delay = min(max(code_delay, 0), 31)


class SignalSource:
    def __init__(self, seed):
        self.state = (seed & MASK32) or 0x2545F491
        self.satellites = []
        self.noise = 0
        self.unit = 16
        self.sample_index = 0

    def _random(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x

    def _restart(self, sat):
        sat.generator = PCode(sat.prn)
        sat.p1 = 0
        sat.p2 = 0
        sat.a = 0
        sat.w_count = 0
        sat.w_bit = self._random() >> 31
        sat.history = 0

    def set_units(self, sixteenths):
        self.unit = sixteenths

    def set_noise(self, sigma):
        self.noise = sigma * self.unit

    def add_satellite(self, prn, l1_freq, l2_freq, code_freq, amplitude, w_len_chips, noise,
                      start_sample=0, code_delay=5):
        sat = _Satellite(prn, l1_freq, l2_freq, code_freq, amplitude * self.unit, w_len_chips,
                         start_sample, code_delay)
        self._restart(sat)
        self.satellites.append(sat)
        self.noise = max(self.noise, noise * self.unit)
        return len(self.satellites) - 1

    def restart_satellite(self, index, start_sample):
        self.satellites[index].start_sample = start_sample

    def _noise_sample(self):
        value = self._random()
        total = (value & 0xFF) + ((value >> 8) & 0xFF) + ((value >> 16) & 0xFF) + (value >> 24)
        return ((total - 510) * self.noise * 443) >> 8

    @staticmethod
    def _quantize(total):
        value = (total + 2048) >> 12
        return max(-8, min(7, value))

    def next(self):
        sums = [0, 0, 0, 0]
        for sat in self.satellites:
            if self.sample_index == sat.start_sample:
                self._restart(sat)
            sign_bit = sat.generator.chip() ^ sat.w_bit
            sat.history = ((sat.history << 1) | sign_bit) & MASK32
            amplitude = -sat.amplitude if (sat.history >> sat.code_delay) & 1 else sat.amplitude
            index1 = sat.p1 >> 24
            index2 = sat.p2 >> 24
            sums[0] += amplitude * TRIG_COS[index1]
            sums[1] += amplitude * TRIG_SIN[index1]
            sums[2] += amplitude * TRIG_COS[index2]
            sums[3] += amplitude * TRIG_SIN[index2]
            sat.p1 = (sat.p1 + sat.l1_freq) & MASK32
            sat.p2 = (sat.p2 + sat.l2_freq) & MASK32
            total = sat.a + sat.code_freq
            sat.a = total & MASK32
            if total >> 32:
                sat.generator.advance()
                sat.w_count += 1
                if sat.w_count == sat.w_len:
                    sat.w_count = 0
                    sat.w_bit = self._random() >> 31
        samples = tuple(self._quantize(sums[lane] + self._noise_sample()) for lane in range(4))
        self.sample_index += 1
        return samples


# ----------------------------------------------------------------------------
# Status counter check
# ----------------------------------------------------------------------------
def check_status_counts():
    failures = []

    def expect(what, got, wanted):
        if got != wanted:
            failures.append("%s: 0x%X, expected 0x%X" % (what, got, wanted))

    # from zero
    counts = StatusCounts(12)
    expect("LANE_STATUS counts after reset", counts.lane_counts(), 0)
    counts.restart()
    counts.misalign(3)
    expect("one restart, three lanes", counts.lane_counts(), 0x0301)

    # 8-bit counts at the top and past it
    for _ in range(255):
        counts.restart()
    expect("256 restarts", counts.restarts, 0xFF)
    counts.restart()
    expect("257 restarts", counts.restarts, 0xFF)
    for _ in range(63):
        counts.misalign(4)
    expect("255 misalignments", counts.misalignments, 0xFF)
    counts.misalign(4)
    expect("259 misalignments", counts.lane_counts(), 0xFFFF)

    # 16- and 32-bit counts from a few counts below the top
    counts.clear()
    counts.discards[11] = 0xFFFC
    counts.lost[11] = 0xFFFC
    counts.lost_epochs = 0xFFFFFFFC
    for _ in range(5):
        counts.discard(11)
    expect("context 11 after 5 discards", counts.status(11), 0xFFFCFFFF)
    counts.lose(11, 2)
    counts.lose(0, 3)
    expect("context 11 after 2 lost", counts.status(11), 0xFFFEFFFF)
    expect("context 0 after 3 lost", counts.status(0), 0x00030000)
    expect("LOST_EPOCHS after 5 lost", counts.lost_epochs, 0xFFFFFFFF)
    counts.lose(11, 4)
    expect("context 11 after 6 lost", counts.status(11), 0xFFFFFFFF)
    expect("LOST_EPOCHS after 9 lost", counts.lost_epochs, 0xFFFFFFFF)

    # core reset clears every count
    counts.clear()
    expect("LOST_EPOCHS after reset", counts.lost_epochs, 0)
    expect("context 11 after reset", counts.status(11), 0)
    counts.lose(11)
    expect("context 11 lost epoch after reset", counts.status(11), 0x00010000)

    # channel discards hold too, and the events count on
    channel = Channel(1, 0, 0, 0x33333333, 20, 5, 1)
    channel.discarded_total = 0xFFFE
    channel._discard()
    channel._discard()
    expect("channel discarded_total", channel.discarded_total, 0xFFFF)
    expect("channel discard events", channel.discard_events, 2)
    return failures


# ----------------------------------------------------------------------------
# First chips of a PRN, or the counter check
# ----------------------------------------------------------------------------
if __name__ == "__main__":
    import sys

    if len(sys.argv) > 1 and sys.argv[1] == "counters":
        problems = check_status_counts()
        for line in problems:
            print(line)
        print("status counters: %s" % ("FAIL" if problems else "PASS"))
        sys.exit(1 if problems else 0)

    prn = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    chips = int(sys.argv[2]) if len(sys.argv) > 2 else 64
    generator = PCode(prn)
    bits = []
    for _ in range(chips):
        bits.append(str(generator.chip()))
        generator.advance()
    print("".join(bits))
