# Interference detector reference model

from collections import defaultdict

BINS = 512
SUBBANDS = 64
SUBBAND_BINS = 8
HISTORY_SLOTS = 16
CLASSES = 16
OFFSETS = 16
MAX_K = 14
MAX_EXPONENT = 4
PEAK_LIMIT = (1 << 24) - 1
DUMP_BEATS = 769
COUNT_LIMIT = 0xFFFF

ID_CODE = 0x1FD0
ID_VERSION = 0x01

RECORD_EVENT = 1
RECORD_END = 2
RECORD_DUMP = 3

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_INTEGRATION = 0x010
ADDR_NOISE_FLOOR = 0x014
ADDR_LANE_CONTROL = 0x018
ADDR_EXPONENT = 0x01C
ADDR_INTEGRATIONS = 0x020
ADDR_EVENTS_DROPPED = 0x024
ADDR_RECORDS_REPLACED = 0x028
ADDR_FRAMES_SKIPPED = 0x02C
ADDR_FRAMING_ERRORS = 0x030
ADDR_HISTORY = 0x034
ADDR_GENERATION = 0x038
ADDR_OFFSET_BASE = 0x040
ADDR_CLASS_BASE = 0x080

COUNTERS = ("integrations", "dropped", "replaced", "skipped", "framing")
COUNTER_ADDRESSES = {
    ADDR_INTEGRATIONS: "integrations",
    ADDR_EVENTS_DROPPED: "dropped",
    ADDR_RECORDS_REPLACED: "replaced",
    ADDR_FRAMES_SKIPPED: "skipped",
    ADDR_FRAMING_ERRORS: "framing",
}
# bit position of each count in the end record
COUNT_FIELDS = {
    "integrations": 80,
    "dropped": 64,
    "replaced": 48,
    "skipped": 32,
    "framing": 16,
}
DYNAMIC_ADDRESSES = {ADDR_STATUS, ADDR_HISTORY, ADDR_GENERATION} | set(COUNTER_ADDRESSES)

# Cycle windows, in clk cycles after the event named. The model keeps no
# cycle-exact pipeline, so every outcome that could fall on either side of
# one of these windows is reported as an error in the test, not guessed.
PCLK_CYCLES = 5.625
ACCESS_LAND = (8, 68)
ACCESS_DONE = (22, 68)
INPUT_DELAY = (0, 4)
EVENT_DELAY = (3, 80)
END_DELAY = (15, 150)
ABANDON_DELAY = (3, 150)
OPEN_SPAN = 120
RESET_ENTRY = 3
CLEAR_TIME = (256, 266)
FIFO_MARGIN = 14
OUTPUT_SLACK = 4
APB_AFTER_CLEAR = 120
SLAVE_RELEASE = 24

# After presetn rises the interface leaves reset within three pclk cycles and
# resynchronizes within six more.
PRESET_RESYNC = 9

# The dump's last beat leaves the dump unit for the output registers once at
# most one beat waits ahead of it, so up to two port beats before it is taken
# (four cycles with evt_tready alternating).
DUMP_LEAVE_LEAD = 4


class Ambiguous(Exception):
    """The test makes an outcome depend on cycles that the model does not fix."""


def log_code(value):
    if value <= 0:
        return 0
    msb = value.bit_length() - 1
    return 4 * msb + (((value << 2) >> msb) & 3)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def split_tdata(word):
    """Return [(I, Q)] for the four antennas of a 96-bit bin vector."""
    pairs = []
    for antenna in range(4):
        i = signed(word >> (24 * antenna), 12)
        q = signed(word >> (24 * antenna + 12), 12)
        pairs.append((i, q))
    return pairs


def join_tdata(pairs):
    word = 0
    for antenna, (i, q) in enumerate(pairs):
        word |= (i & 0xFFF) << (24 * antenna)
        word |= (q & 0xFFF) << (24 * antenna + 12)
    return word


def lane_sample(i, q):
    return saturate(round_shift(i, 2), 10), saturate(round_shift(q, 2), 10)


def correlation_sample(i, q, exponent):
    return saturate(round_shift(i, exponent), 8), saturate(round_shift(q, exponent), 8)


def correlation_terms(samples):
    """The 16 parts of one bin in MAT order: MAT0 parts 0-7, then MAT1 parts 0-7."""
    def cross(a, b):
        (ia, qa), (ib, qb) = a, b
        return ia * ib + qa * qb, qa * ib - ia * qb

    diagonal = [i * i + q * q for i, q in samples]
    r01 = cross(samples[0], samples[1])
    r02 = cross(samples[0], samples[2])
    r03 = cross(samples[0], samples[3])
    r12 = cross(samples[1], samples[2])
    r13 = cross(samples[1], samples[3])
    r23 = cross(samples[2], samples[3])
    return diagonal + [*r01, *r02, *r03, *r12, *r13, *r23]


def cyclic_product(upper, lower):
    (i1, q1), (i2, q2) = upper, lower
    return i1 * i2 + q1 * q2, q1 * i2 - i1 * q2


def overlaps(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


class Settings:
    def __init__(self, lanes):
        self.k = 0
        self.floor = 0
        self.enables = 0
        self.sweep = 0
        self.offsets = [0] * OFFSETS
        self.lanes = lanes

    def copy(self):
        other = Settings(self.lanes)
        other.k = self.k
        other.floor = self.floor
        other.enables = self.enables
        other.sweep = self.sweep
        other.offsets = list(self.offsets)
        return other


class ClassEntry:
    def __init__(self, word=0):
        self.power_excess = word & 0xFF
        self.peak_ratio = (word >> 8) & 0xFF
        self.cyclic = (word >> 16) & 0xFF
        self.enabled = (word >> 31) & 1

    def word(self):
        return (self.enabled << 31) | (self.cyclic << 16) | (self.peak_ratio << 8) | self.power_excess

    def matches(self, power_excess, peak_ratio, cyclic):
        return (self.enabled and power_excess >= self.power_excess
                and peak_ratio >= self.peak_ratio and cyclic >= self.cyclic)


class Record:
    def __init__(self, kind, beats):
        self.kind = kind
        self.beats = beats
        self.masks = [(1 << 128) - 1] * len(beats)
        self.sent = None
        self.end_tick = None
        self.abandoned = False
        self.may_wait = True


class Access:
    def __init__(self, write, address, data, abandoned=False, held=False):
        self.write = write
        self.address = address
        self.data = data
        self.abandoned = abandoned
        self.held = held
        self.certain = True
        self.land = None
        self.nominal = None
        self.error = False
        self.value = 0
        self.sensitivity = ()


class Integration:
    def __init__(self, number, settings, lanes):
        self.number = number
        self.k = settings.k
        self.floor = settings.floor
        self.enables = settings.enables
        self.offsets = []
        for lane in range(lanes):
            entry = (lanes * number + lane) % OFFSETS if settings.sweep else lane
            self.offsets.append(settings.offsets[entry])
        self.frames = 1 << self.k
        self.frame = 0
        self.sums = [0] * BINS
        self.peaks = [0] * BINS
        self.cyclic = [[(0, 0)] * BINS for _ in range(lanes)]
        self.mean_codes = [0] * BINS
        self.peak_codes = [0] * BINS
        self.events = 0
        self.generation = None

    @property
    def last(self):
        return self.frame == self.frames - 1


class Model:
    """The block at transaction level, driven by the commands of a test in their order."""

    def __init__(self, lanes=2):
        if lanes not in (1, 2, 3):
            raise ValueError("lanes must be 1, 2 or 3")
        self.lanes = lanes
        self.tick = 0
        self.delivered = []
        self.held = []
        self.hold = False
        self.ready_mode = 0
        self.backpressure = False
        self.output_free = (0, 0)
        self.apb_pending = []
        self.apb_free = (-1, -1)
        self.accesses = []
        self.preset_next = None
        self.windows = defaultdict(list)
        self.counter_changes = defaultdict(list)
        self.end_records = []
        self.busy_until = 0
        self.clear_done = None
        self._core_reset()

    # Core state after rst_n

    def _core_reset(self):
        self.staged = Settings(self.lanes)
        self.pending = None
        self.active = Settings(self.lanes)
        self.exponent = 0
        self.table_staged = [ClassEntry() for _ in range(CLASSES)]
        self.table_active = [ClassEntry() for _ in range(CLASSES)]
        self.table_pending = False
        self.generation = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.history = [0] * (HISTORY_SLOTS * 16)
        self.valid = 0
        self.pointer = 0
        self.mat = [[0] * 16 for _ in range(SUBBANDS)]
        self.in_sync = False
        self.bin = 0
        self.frame_active = False
        self.integration = None
        self.open = None
        self.next_number = 0
        self.dump_request = False
        self.dump_armed = False
        self.dump_record = None
        self.abandoned_record = None
        self.last_end = None
        self.frame_samples = [None] * BINS
        self.frame_exponent = 0
        self.partial_terms = [0] * 16

    # Window bookkeeping

    def _log(self, kind, low, high, note=""):
        self.windows[kind].append((low, high, note))
        if kind != "open":
            self.busy_until = max(self.busy_until, high)

    def _change(self, t, delay=ABANDON_DELAY[1], note=""):
        self._log("change", t, t + delay, note)

    def _count(self, name, t):
        self.counters[name] = min(COUNT_LIMIT, self.counters[name] + 1)
        self.counter_changes[name].append(t)
        self._change(t, note=name)

    def _happened(self, window, t, what):
        if window is None:
            return False
        if window[1] < t:
            return True
        if window[0] > t:
            return False
        raise Ambiguous(f"{what} may or may not have happened at cycle {t} (window {window})")

    # Record stream

    def _send_window(self, queued, beats):
        start = (max(queued[0], self.output_free[0]), max(queued[1], self.output_free[1]))
        if self.ready_mode == 0:
            finish = (start[0] + beats, start[1] + beats)
        elif self.ready_mode == 1:
            finish = (start[0] + 2 * beats - 1, start[1] + 2 * beats)
        else:
            finish = (start[0] + beats, start[1] + 8 * beats + 40)
        self.output_free = finish
        return finish[0], finish[1] + OUTPUT_SLACK

    def _queue(self, record, queued):
        if self.hold:
            if record.kind == RECORD_END:
                index = self._replaced_end()
                if index is not None:
                    self.held[index] = record
            if record.kind == RECORD_EVENT:
                held_events = sum(1 for other in self.held if other.kind == RECORD_EVENT)
                if held_events >= FIFO_MARGIN:
                    raise Ambiguous("too many events held with evt_tready low")
            if record not in self.held:
                self.held.append(record)
            return
        # One event per sub-band cannot outrun a ready that is high at least every second cycle.
        if record.kind == RECORD_EVENT and self.ready_mode == 2 and self.integration.events > FIFO_MARGIN // 2:
            raise Ambiguous("the event FIFO may fill under random evt_tready")
        # An end record with nothing ahead of it moves on to the output registers at once,
        # and a later end record is always queued after it, so it cannot be replaced.
        if record.kind == RECORD_END:
            record.may_wait = self.ready_mode != 0 or any(other.sent[1] >= queued[0] for other in self.delivered)
            previous = self.last_end
            if previous is not None and previous.sent is not None and previous.may_wait:
                if previous.sent[1] >= queued[0]:
                    raise Ambiguous("an end record may replace an unsent one")
        record.sent = self._send_window(queued, len(record.beats))
        self.busy_until = max(self.busy_until, record.sent[1])
        self.delivered.append(record)

    def _replaced_end(self):
        """Index of the held end record that a new one replaces, or None."""
        ends = [index for index, other in enumerate(self.held) if other.kind == RECORD_END]
        # The first record held is at the port, where its beat cannot change.
        if not ends or ends[-1] == 0:
            return None
        index = ends[-1]
        if index == 1:
            raise Ambiguous("an end record may have left its register for the output stage")
        if self.held[index].abandoned:
            raise Ambiguous("an abandoned end record would be replaced")
        if any(later.kind == RECORD_EVENT for later in self.held[index + 1:]):
            raise Ambiguous("events lie between a replaced end record and its replacement")
        return index

    def _dump_left(self, record):
        """Cycles in which the dump's last beat may leave the dump unit, None while it is held."""
        if record.sent is None:
            return None
        return record.sent[0] - DUMP_LEAVE_LEAD, record.sent[1]

    def _release(self, t):
        held = self.held
        self.held = []
        for record in held:
            record.sent = self._send_window((t, t), len(record.beats))
            self.busy_until = max(self.busy_until, record.sent[1])
            self.delivered.append(record)
            if record is self.dump_record:
                self._log("change", *self._dump_left(record), "dump done")
            if record is self.abandoned_record:
                self._log("change", *record.sent, "abandoned record sent")

    # Stream-side commands

    def reset(self, cycles):
        t = self.tick
        self._apply_apb(t)
        if self.apb_pending or self.apb_free[1] >= t:
            raise Ambiguous("an APB access may still run when rst_n falls")
        kept = []
        for record in self.delivered:
            if record.sent[1] < t:
                kept.append(record)
            elif record.sent[0] <= t + RESET_ENTRY:
                raise Ambiguous("a record may be cut by rst_n")
        self.delivered = kept
        self.held = []
        self.hold = self.ready_mode == 3
        self._log("reset", t, t + RESET_ENTRY)
        self.tick = t + cycles
        self.clear_done = (self.tick + CLEAR_TIME[0], self.tick + CLEAR_TIME[1])
        self._log("clear", *self.clear_done)
        self._core_reset()
        self.output_free = (self.tick, self.tick)

        # The testbench makes its own accesses around the clear, so a queued
        # access may start at once or only after the clear.
        self.apb_free = (self.tick, self.clear_done[1] + APB_AFTER_CLEAR)
        self.busy_until = max(self.busy_until, self.clear_done[1])

    def idle(self, cycles):
        self._apply_apb(self.tick + cycles)
        self.tick += cycles

    def wait_apb(self):
        self._apply_apb(None)
        if self.tick <= self.busy_until and not self.hold:
            raise Ambiguous(f"S at cycle {self.tick} while the block is busy until {self.busy_until}")
        self.tick = max(self.tick, self.apb_free[1] + 1)

    def ready(self, mode):
        t = self.tick
        self._apply_apb(t)
        if mode != 0:
            self.backpressure = True
        if mode == 3:
            for record in self.delivered:
                if record.sent[1] >= t:
                    raise Ambiguous("a record may still be unsent when evt_tready falls")
            self.hold = True
        elif self.hold:
            self.ready_mode = mode
            self.hold = False
            self._release(t)
        self.ready_mode = mode

    def beat(self, word, last):
        t = self.tick
        self._apply_apb(t)
        self.tick += 1
        if self._clearing(t):
            return
        if not self.in_sync:
            if last:
                self.in_sync = True
                self.bin = 0
            return
        position = self.bin
        if (last and position != BINS - 1) or (position == BINS - 1 and not last):
            self._framing_error(position, last, t)
            return
        if position == 0:
            self._frame_start(t)
        if self.frame_active:
            self._process_bin(position, word, t)
        if position == BINS - 1:
            self.bin = 0
            if self.frame_active:
                self._frame_end(t)
        else:
            self.bin = position + 1

    def finish(self):
        self._apply_apb(None)
        if self.hold and self.held:
            raise Ambiguous("records are still held at the end of the test")
        last = max([record.sent[1] for record in self.delivered] + [self.tick, self.apb_free[1]])
        self._check_accesses()
        self._mask_counts()
        return last

    def _clearing(self, t):
        if self.clear_done is None:
            return True
        if t < self.clear_done[0]:
            return True
        if t <= self.clear_done[1]:
            raise Ambiguous(f"beat at cycle {t} meets the end of the memory clear")
        return False

    # Framing and integration control

    def _framing_error(self, position, last, t):
        self._count("framing", t)
        if self.frame_active:
            self._abandon(t)
        self.frame_active = False
        if last:
            self.bin = 0
        else:
            self.in_sync = False

    def _blocked(self, t):
        if self.dump_armed:
            if self.dump_record is None or not self._happened(self._dump_left(self.dump_record), t, "dump end"):
                return True
            self.dump_armed = False
            self.dump_record = None
        if self.abandoned_record is not None:
            if not self._happened(self.abandoned_record.sent, t, "abandoned record"):
                return True
            self.abandoned_record = None
        return False

    def _frame_start(self, t):
        integration = self.integration
        if integration is None:
            if self._blocked(t):
                self._count("skipped", t)
                self.frame_active = False
                return
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
            integration = Integration(self.next_number, self.active, self.lanes)
            self.next_number = (self.next_number + 1) & 0xFFFF
            self.integration = integration
            self._log("start", t + INPUT_DELAY[0], t + INPUT_DELAY[1])
            self._change(t, note="start")
        else:
            integration.frame += 1
        self.frame_active = True
        self.frame_exponent = self.exponent
        self.frame_samples = [None] * BINS
        self.partial_terms = [0] * 16
        self._log("frame0", t + INPUT_DELAY[0], t + INPUT_DELAY[1])
        if integration.last:
            self.open = integration
            integration.generation = self.generation
            self._log("open", t, t + OPEN_SPAN)

    def _process_bin(self, position, word, t):
        integration = self.integration
        samples = split_tdata(word)
        first = integration.frame == 0

        # spectrogram
        power = sum(i * i + q * q for i, q in samples)
        if first:
            integration.sums[position] = power
            integration.peaks[position] = min(power, PEAK_LIMIT)
        else:
            integration.sums[position] += power
            integration.peaks[position] = min(max(integration.peaks[position], power), PEAK_LIMIT)

        # correlation
        scaled = [correlation_sample(i, q, self.frame_exponent) for i, q in samples]
        terms = correlation_terms(scaled)
        self.partial_terms = [a + b for a, b in zip(self.partial_terms, terms)]
        if position % SUBBAND_BINS == SUBBAND_BINS - 1:
            subband = position // SUBBAND_BINS
            if first:
                self.mat[subband] = list(self.partial_terms)
            else:
                self.mat[subband] = [saturate(a + b, 32) for a, b in zip(self.mat[subband], self.partial_terms)]
            self.partial_terms = [0] * 16

        # register file
        self.frame_samples[position] = lane_sample(*samples[0])
        if position >= 15:
            self._issue(position - 15, t)

        # last-frame codes and history
        if integration.last:
            mean = round_shift(integration.sums[position], integration.k)
            integration.mean_codes[position] = log_code(mean)
            integration.peak_codes[position] = log_code(integration.peaks[position])
            if position % 32 == 31:
                word_index = position // 32
                packed = 0
                for offset in range(32):
                    packed |= integration.mean_codes[position - 31 + offset] << (8 * offset)
                self.history[16 * self.pointer + word_index] = packed
                if word_index == 0:
                    self.valid &= ~(1 << self.pointer)
                    self._change(t, note="history slot invalid")

    def _sample(self, position):
        if 0 <= position < BINS:
            return self.frame_samples[position]
        return (0, 0)

    def _issue(self, position, t):
        integration = self.integration
        first = integration.frame == 0
        for lane in range(self.lanes):
            if not (integration.enables >> lane) & 1:
                continue
            offset = integration.offsets[lane]
            product = cyclic_product(self._sample(position + offset), self._sample(position - offset))
            if first:
                integration.cyclic[lane][position] = product
            else:
                re, im = integration.cyclic[lane][position]
                integration.cyclic[lane][position] = (saturate(re + product[0], 32),
                                                      saturate(im + product[1], 32))
        if integration.last and position % SUBBAND_BINS == SUBBAND_BINS - 1:
            self._classify(position // SUBBAND_BINS, t)

    def _frame_end(self, t):
        integration = self.integration
        for position in range(BINS - 15, BINS):
            self._issue(position, t)
        if integration.last:
            self.valid |= 1 << self.pointer
            self.pointer = (self.pointer + 1) % HISTORY_SLOTS
            self._end(t, abandoned=False)

    def _abandon(self, t):
        self._end(t, abandoned=True)

    # Classifier

    def _classify(self, subband, t):
        integration = self.integration
        bins = range(subband * SUBBAND_BINS, (subband + 1) * SUBBAND_BINS)
        largest_mean = max(integration.mean_codes[f] for f in bins)
        power_excess = max(0, largest_mean - integration.floor)
        peak_ratio = max(max(0, integration.peak_codes[f] - integration.mean_codes[f]) for f in bins)
        cyclic = 0
        for lane in range(self.lanes):
            if not (integration.enables >> lane) & 1:
                continue
            for f in bins:
                re, im = integration.cyclic[lane][f]
                cyclic = max(cyclic, log_code(abs(re) + abs(im)) - 4 * integration.k)
        for index, entry in enumerate(self.table_active):
            if entry.matches(power_excess, peak_ratio, cyclic):
                break
        else:
            return
        integration.events += 1
        offsets = 0
        for lane, offset in enumerate(integration.offsets):
            offsets |= (offset & 0x1F) << (5 * lane)
        word = (RECORD_EVENT << 124) | (index << 120) | (integration.number << 104)
        word |= (subband << 96) | (integration.generation << 88) | (power_excess << 80)
        word |= (peak_ratio << 72) | (cyclic << 64) | (largest_mean << 56)
        word |= (integration.enables << 48) | offsets
        record = Record(RECORD_EVENT, [word])
        self._queue(record, (t + EVENT_DELAY[0], t + EVENT_DELAY[1]))

    def _end(self, t, abandoned):
        integration = self.integration
        opened = self.open is integration
        generation = integration.generation if opened else self.generation
        if self.hold and self._replaced_end() is not None:
            self._count("replaced", t)
        self._count("integrations", t)
        self._change(t, note="end")
        word = (RECORD_END << 124) | (int(abandoned) << 123) | (integration.number << 104)
        word |= generation << 96
        for name, shift in COUNT_FIELDS.items():
            word |= self.counters[name] << shift
        word |= (self.pointer << 12) | (integration.k << 8) | min(integration.events, 0xFF)
        record = Record(RECORD_END, [word])
        record.end_tick = t
        record.abandoned = abandoned
        delay = ABANDON_DELAY if abandoned else END_DELAY
        queued = (t + delay[0], t + delay[1])
        self._log("sample", t + INPUT_DELAY[0], t + INPUT_DELAY[1])
        self._queue(record, queued)
        self.end_records.append(record)
        self.last_end = record
        if abandoned:
            self.abandoned_record = record
            if record.sent is not None:
                self._log("change", *record.sent, "abandoned record sent")
        if not opened:
            self._log("close", t, t + delay[1], "unopened integration")

        # dump request sampled at the end
        dumped = False
        if self.dump_request:
            self.dump_request = False
            self.dump_armed = True
            dumped = True

        # build the header before a waiting table copy, which is made as the end record is queued
        dump = self._dump_record(integration.number) if dumped else None

        # classifier closes and a pending table is taken
        self.open = None
        self.integration = None
        self.frame_active = False
        if self.table_pending:
            self._copy_table()
            self._log("copy", t + delay[0], t + delay[1])
            self._change(t, note="table copy")

        if dumped:
            self._log("close", t, t + delay[1], "dumped integration")
            self.dump_record = dump
            self._queue(dump, queued)
            if dump.sent is not None:
                self._log("change", *self._dump_left(dump), "dump done")

    def _copy_table(self):
        self.table_active = [ClassEntry(entry.word()) for entry in self.table_staged]
        self.table_pending = False
        self.generation = (self.generation + 1) & 0xFF

    def _dump_record(self, number):
        beats = []
        header = (RECORD_DUMP << 124) | (number << 104) | (self.generation << 96)
        header |= (self.valid << 80) | (self.pointer << 76) | ((DUMP_BEATS - 1) << 64)
        beats.append(header)
        mask32 = 0xFFFFFFFF
        for subband in range(SUBBANDS):
            parts = [value & mask32 for value in self.mat[subband]]
            for group in range(4):
                beat = 0
                for index in range(4):
                    beat |= parts[4 * group + index] << (32 * index)
                beats.append(beat)
        mask128 = (1 << 128) - 1
        for word in self.history:
            beats.append(word & mask128)
            beats.append(word >> 128)
        return Record(RECORD_DUMP, beats)

    # APB side

    def queue_access(self, write, address, data=0):
        preset = self.preset_next
        self.preset_next = None
        held = preset is not None and preset[1]
        access = Access(write, address, data, abandoned=preset is not None and not held, held=held)
        start = (max(self.tick, self.apb_free[0]), max(self.tick, self.apb_free[1]))
        access.land = (start[0] + ACCESS_LAND[0], start[1] + ACCESS_LAND[1])

        # The slave passes the access to the core before presetn reaches it, but only
        # if it was idle when the setup phase began.
        passed = self.tick > self.apb_free[1] + SLAVE_RELEASE
        if preset is None:
            self.apb_free = (start[0] + ACCESS_DONE[0], start[1] + ACCESS_DONE[1])
        elif not held:
            access.certain = passed
            length = (2 + preset[0] + 16) * PCLK_CYCLES
            self.apb_free = (start[0] + int(length), start[1] + int(length) + ACCESS_DONE[1])
        else:
            # A held access is performed again once the interface has resynchronized,
            # and only that second performance is answered.
            first = Access(write, address, data, abandoned=True, held=True)
            first.land = access.land
            first.certain = passed
            first.nominal = (first.land[0] + first.land[1]) // 2
            self.apb_pending.append(first)
            self.accesses.append(first)
            rise = (start[0] + int((2 + preset[0]) * PCLK_CYCLES),
                    start[1] + int((2 + preset[0] + PRESET_RESYNC) * PCLK_CYCLES))
            access.land = (rise[0] + ACCESS_LAND[0], rise[1] + ACCESS_LAND[1])
            self.apb_free = (rise[0] + ACCESS_DONE[0], rise[1] + ACCESS_DONE[1])
        access.nominal = (access.land[0] + access.land[1]) // 2
        self.apb_pending.append(access)
        self.accesses.append(access)
        return access

    def apb_reset(self, cycles, held=False):
        """presetn for cycles pclk cycles during the next access, which the master abandons or holds."""
        self.preset_next = (cycles, held)

    def _apply_apb(self, until):
        while self.apb_pending and (until is None or self.apb_pending[0].nominal <= until):
            access = self.apb_pending.pop(0)
            before = self._register_state()
            self._access(access, access.nominal)
            if not access.certain and self._register_state() != before:
                if access.held:
                    raise Ambiguous(f"APB write of {access.address:03x} held through presetn may act once or twice")
                raise Ambiguous(f"APB write of {access.address:03x} cut by presetn may or may not be performed")

    def _register_state(self):
        staged = self.staged
        pending = self.pending
        return (staged.k, staged.floor, staged.enables, staged.sweep, tuple(staged.offsets),
                None if pending is None else (pending.k, pending.floor, pending.enables, pending.sweep,
                                              tuple(pending.offsets)),
                self.exponent, tuple(entry.word() for entry in self.table_staged), self.table_pending,
                self.generation, self.dump_request)

    def _access(self, access, t):
        core_off = self.clear_done is None or t <= self.clear_done[1]
        if core_off:
            access.error = True
            access.sensitivity = ("reset", "clear")
            return
        if access.write:
            access.error = not self._write(access.address, access.data, access, t)
        else:
            value = self._read(access.address, access, t)
            if value is None:
                access.error = True
            else:
                access.value = value
        access.sensitivity = access.sensitivity + ("reset", "clear")

    def _mapped(self, address):
        if address & 3:
            return False
        if address in (ADDR_ID, ADDR_CONTROL, ADDR_STATUS):
            return True
        if ADDR_INTEGRATION <= address <= ADDR_GENERATION:
            return True
        return ADDR_OFFSET_BASE <= address < ADDR_CLASS_BASE + 4 * CLASSES

    def _write(self, address, data, access, t):
        if not self._mapped(address):
            return False
        if address == ADDR_CONTROL:
            if data & 1:
                self.pending = self.staged.copy()
                access.sensitivity += ("start",)
            if data & 2:
                access.sensitivity += ("open", "close")
                if not self.table_pending:
                    self.table_pending = True
                    if self.open is None:
                        self._copy_table()
            if data & 4:
                self.dump_request = True
                access.sensitivity += ("sample",)
            return True
        if address == ADDR_INTEGRATION:
            if data & 0xF > MAX_K:
                return False
            self.staged.k = data & 0xF
            return True
        if address == ADDR_NOISE_FLOOR:
            self.staged.floor = data & 0xFF
            return True
        if address == ADDR_LANE_CONTROL:
            self.staged.enables = data & ((1 << self.lanes) - 1)
            self.staged.sweep = (data >> 8) & 1
            return True
        if address == ADDR_EXPONENT:
            if data & 7 > MAX_EXPONENT:
                return False
            self.exponent = data & 7
            access.sensitivity += ("frame0",)
            return True
        if ADDR_OFFSET_BASE <= address < ADDR_CLASS_BASE:
            if data & 0x1F == 0x10:
                return False
            self.staged.offsets[(address - ADDR_OFFSET_BASE) // 4] = signed(data, 5)
            return True
        if ADDR_CLASS_BASE <= address < ADDR_CLASS_BASE + 4 * CLASSES:
            access.sensitivity += ("copy",)
            if self.table_pending:
                return False
            self.table_staged[(address - ADDR_CLASS_BASE) // 4] = ClassEntry(data)
            return True
        return False

    def _read(self, address, access, t):
        if not self._mapped(address):
            return None
        if address in DYNAMIC_ADDRESSES:
            access.sensitivity += ("change",)
        if address == ADDR_ID:
            return (ID_CODE << 16) | (ID_VERSION << 8) | self.lanes
        if address == ADDR_CONTROL:
            return 0
        if address == ADDR_STATUS:
            return self.status(t)
        if address == ADDR_INTEGRATION:
            return self.staged.k
        if address == ADDR_NOISE_FLOOR:
            return self.staged.floor
        if address == ADDR_LANE_CONTROL:
            return self.staged.enables | (self.staged.sweep << 8)
        if address == ADDR_EXPONENT:
            return self.exponent
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        if address == ADDR_HISTORY:
            return self.pointer | (self.valid << 16)
        if address == ADDR_GENERATION:
            return self.generation
        if ADDR_OFFSET_BASE <= address < ADDR_CLASS_BASE:
            return self.staged.offsets[(address - ADDR_OFFSET_BASE) // 4] & 0x1F
        return self.table_staged[(address - ADDR_CLASS_BASE) // 4].word()

    def status(self, t):
        dump_running = False
        if self.dump_armed:
            dump_running = (self.dump_record is None
                            or not self._happened(self._dump_left(self.dump_record), t, "dump end"))
        value = int(self.pending is not None)
        value |= int(self.table_pending) << 1
        value |= int(self.dump_request) << 2
        value |= int(dump_running) << 3
        value |= int(self.integration is not None) << 4
        return value

    # Checks after the run

    def _check_accesses(self):
        for access in self.accesses:
            if access.abandoned and not access.write:
                continue
            for kind in access.sensitivity:
                for low, high, note in self.windows[kind]:
                    if overlaps(access.land, (low, high)):
                        operation = "write" if access.write else "read"
                        raise Ambiguous(
                            f"APB {operation} of {access.address:03x} lands in cycles {access.land},"
                            f" which meets a {kind} window {low}..{high} {note}".rstrip())

    def _mask_counts(self):
        for record in self.end_records:
            mask = (1 << 128) - 1
            for name, shift in COUNT_FIELDS.items():
                late = any(record.end_tick < change <= record.end_tick + END_DELAY[1]
                           for change in self.counter_changes[name])
                if self.backpressure or late:
                    mask &= ~(0xFFFF << shift)
            record.masks = [mask]
            record.beats = [record.beats[0] & mask]

    def expected_beats(self):
        """Every record beat in order as (data, mask, last)."""
        beats = []
        for record in self.delivered:
            count = len(record.beats)
            for index, (data, mask) in enumerate(zip(record.beats, record.masks)):
                beats.append((data, mask, index == count - 1))
        return beats
