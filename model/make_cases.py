#!/usr/bin/env python3
# Top-level test case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ifd_model import (  # noqa: E402
    ADDR_CLASS_BASE, ADDR_CONTROL, ADDR_EVENTS_DROPPED, ADDR_EXPONENT, ADDR_FRAMES_SKIPPED,
    ADDR_FRAMING_ERRORS, ADDR_GENERATION, ADDR_HISTORY, ADDR_ID, ADDR_INTEGRATION,
    ADDR_INTEGRATIONS, ADDR_LANE_CONTROL, ADDR_NOISE_FLOOR, ADDR_OFFSET_BASE,
    ADDR_RECORDS_REPLACED, ADDR_STATUS, BINS, OFFSETS, SUBBAND_BINS, Ambiguous, Model,
    join_tdata,
)

COMMIT = 1
TABLE_COMMIT = 2
DUMP = 4
FULL_MASK = 0xFFFFFFFF
ZERO_WORD = 0


class Gaps:
    """32-bit xorshift that places idle cycles in front of beats."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def draw(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def idles(self):
        count = 0
        while self.draw() & 7 == 0:
            count += 1
        return count


class Spectrum:
    """One frame of four antennas, built up from noise, tones and patterns."""

    def __init__(self, rng):
        self.rng = rng
        self.values = [[[0.0, 0.0] for _ in range(4)] for _ in range(BINS)]

    def noise(self, sigma, bins=range(BINS)):
        for position in bins:
            for antenna in range(4):
                self.values[position][antenna][0] += self.rng.gauss(0.0, sigma)
                self.values[position][antenna][1] += self.rng.gauss(0.0, sigma)
        return self

    def tone(self, bins, amplitude, antennas=range(4)):
        for position in bins:
            for antenna in antennas:
                phase = self.rng.uniform(0.0, 2.0 * math.pi)
                self.values[position][antenna][0] += amplitude * math.cos(phase)
                self.values[position][antenna][1] += amplitude * math.sin(phase)
        return self

    def put(self, position, antenna, i, q):
        if 0 <= position < BINS:
            self.values[position][antenna] = [float(i), float(q)]
        return self

    def fill(self, bins, i, q=None, antennas=range(4)):
        for position in bins:
            for antenna in antennas:
                self.put(position, antenna, i, i if q is None else q)
        return self

    def pair(self, center, offset, i, q):
        """Antenna 0 equal at center + offset and center - offset, so the lane product is real and large."""
        self.put(center + offset, 0, i, q)
        self.put(center - offset, 0, i, q)
        return self

    def words(self):
        words = []
        for position in range(BINS):
            pairs = []
            for i, q in self.values[position]:
                pairs.append((clip(i), clip(q)))
            words.append(join_tdata(pairs))
        return words


def clip(value):
    return max(-2048, min(2047, int(round(value))))


def subband(index):
    return range(8 * index, 8 * index + 8)


def class_entry(power_excess=0, peak_ratio=0, cyclic=0, enabled=True):
    return (int(enabled) << 31) | (cyclic << 16) | (peak_ratio << 8) | power_excess


class Case:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.frames = []
        self.commands = []
        self.expected = []
        self.accesses = {}
        self.cycles = 0

    # Frames

    def add(self, spectrum_or_words):
        words = spectrum_or_words.words() if isinstance(spectrum_or_words, Spectrum) else spectrum_or_words
        self.frames.append(words)
        return len(self.frames) - 1

    def spectrum(self):
        return Spectrum(self.rng)

    # Commands

    def note(self, text):
        self.commands.append(("#", text))

    def reset(self, cycles=10):
        self.commands.append(("R", cycles))

    def idle(self, cycles):
        self.commands.append(("I", cycles))

    def send(self, frame, gap=0):
        self.commands.append(("F", frame, gap))

    def part(self, frame, beats, gap=0):
        self.commands.append(("P", frame, beats, gap))

    def beat(self, last, word):
        self.commands.append(("B", last, word))

    def rest_of(self, frame, start):
        """Send bins start to 511 of a frame as single beats."""
        for position in range(start, BINS):
            self.beat(int(position == BINS - 1), self.frames[frame][position])

    def write(self, address, data, error=False):
        if not (0 <= address < 0x1000 and 0 <= data <= 0xFFFFFFFF):
            raise ValueError(f"{self.name}: bad APB write {address:x} {data:x}")
        self.commands.append(("W", address, data, error))

    def read(self, address, mask=FULL_MASK):
        self.commands.append(("Q", address, mask))

    def apb_reset(self, cycles, held=False):
        self.commands.append(("H" if held else "A", cycles))

    def wait(self):
        self.commands.append(("S",))

    def ready(self, mode, seed=0):
        self.commands.append(("T", mode, seed))

    def done(self, cycles):
        self.commands.append(("D", cycles))

    def scan(self, mode):
        self.commands.append(("M", mode))

    def window(self, kind):
        self.commands.append(("G", kind))

    # Common sequences

    def setup(self, k=0, floor=0, enables=0, offsets=(), table=(), exponent=0, sweep=0):
        self.note("reset, clear, settings and class table")
        self.reset(10)
        self.idle(300)
        self.write(ADDR_INTEGRATION, k)
        self.write(ADDR_NOISE_FLOOR, floor)
        self.write(ADDR_LANE_CONTROL, enables | (sweep << 8))
        if exponent:
            self.write(ADDR_EXPONENT, exponent)
        for index, offset in enumerate(offsets):
            if offset:
                self.write(ADDR_OFFSET_BASE + 4 * index, offset & 0x1F)
        for index, word in enumerate(table):
            if word:
                self.write(ADDR_CLASS_BASE + 4 * index, word)
        self.write(ADDR_CONTROL, COMMIT | TABLE_COMMIT)
        self.wait()
        self.note("frame sync")
        self.beat(1, ZERO_WORD)

    def settings(self, k=None, floor=None, enables=None, offsets=None, sweep=0, commit=True):
        if k is not None:
            self.write(ADDR_INTEGRATION, k)
        if floor is not None:
            self.write(ADDR_NOISE_FLOOR, floor)
        if enables is not None:
            self.write(ADDR_LANE_CONTROL, enables | (sweep << 8))
        if offsets is not None:
            for index, offset in enumerate(offsets):
                self.write(ADDR_OFFSET_BASE + 4 * index, offset & 0x1F)
        if commit:
            self.write(ADDR_CONTROL, COMMIT)

    # Model run

    def run(self):
        model = Model(self.lanes)
        try:
            for index, command in enumerate(self.commands):
                self._run_command(model, index, command)
            self.cycles = model.finish()
        except Ambiguous as problem:
            raise SystemExit(f"{self.name}: {problem}") from problem
        for index, command in enumerate(self.commands):
            if command[0] in "WQ":
                self._resolve(index, command)
        self.expected = model.expected_beats()

    def _run_command(self, model, index, command):
        op = command[0]
        if op in "#DMG":
            return
        if op == "R":
            model.reset(command[1])
        elif op == "I":
            model.idle(command[1])
        elif op in "FP":
            frame, gap = command[1], command[-1]
            count = BINS if op == "F" else command[2]
            gaps = Gaps(gap) if gap else None
            for position in range(count):
                if gaps:
                    model.idle(gaps.idles())
                model.beat(self.frames[frame][position], position == BINS - 1)
        elif op == "B":
            model.beat(command[2], command[1])
        elif op == "W":
            self.accesses[index] = model.queue_access(True, command[1], command[2])
        elif op == "Q":
            self.accesses[index] = model.queue_access(False, command[1])
        elif op in "AH":
            model.apb_reset(command[1], held=op == "H")
        elif op == "S":
            model.wait_apb()
        elif op == "T":
            model.ready(command[1])

    def _resolve(self, index, command):
        access = self.accesses[index]
        if command[0] == "W":
            if access.abandoned:
                return
            if access.error != command[3]:
                outcome = "pslverr" if access.error else "no error"
                raise SystemExit(f"{self.name}: write of {command[2]:x} to {command[1]:03x} gives {outcome}")
        elif access.error and not access.abandoned:
            raise SystemExit(f"{self.name}: read of {command[1]:03x} would end with pslverr")

    # Files

    def stimulus(self):
        lines = [f"# {self.name}: generated by model/make_cases.py --lanes {self.lanes}, do not edit"]
        for index, command in enumerate(self.commands):
            op = command[0]
            if op == "#":
                lines.append(f"# {command[1]}")
            elif op in "RIAHDMG":
                lines.append(f"{op} {command[1]:x}")
            elif op == "F":
                lines.append(f"F {command[1]:x} {command[2]:x}")
            elif op == "P":
                lines.append(f"P {command[1]:x} {command[2]:x} {command[3]:x}")
            elif op == "B":
                lines.append(f"B {command[1]:x} {command[2]:024x}")
            elif op == "W":
                access = self.accesses[index]
                letter = "X" if access.error and not access.abandoned else "W"
                lines.append(f"{letter} {command[1]:03x} {command[2]:08x}")
            elif op == "Q":
                access = self.accesses[index]
                mask = 0 if access.abandoned else command[2]
                lines.append(f"Q {command[1]:03x} {access.value & mask:08x} {mask:08x}")
            elif op == "S":
                lines.append("S")
            elif op == "T":
                lines.append(f"T {command[1]:x} {command[2]:x}")
        return "\n".join(lines) + "\n"

    def frames_text(self):
        return "".join(f"{word:024x}\n" for words in self.frames for word in words)

    def expected_text(self):
        return "".join(f"E {data & mask:032x} {mask:032x}\n" for data, mask, _ in self.expected)

    def summary(self):
        counts = {1: 0, 2: 0, 3: 0}
        index = 0
        while index < len(self.expected):
            kind = self.expected[index][0] >> 124
            counts[kind] = counts.get(kind, 0) + 1
            index += 769 if kind == 3 else 1
        return counts


# Test builders

# Distances from bin 511 to a framing error, and the idle cycles after the
# error, which cover the window of the abandoned record
FRAMING_DISTANCES = 41
FRAMING_SETTLE = 160


def detection_scene(case, centers, tones=(), burst=None, sigma=40.0, pair_value=(700, 250)):
    """Noise, tones on every antenna, lane pairs on antenna 0 and an optional one-frame burst."""
    spectrum = case.spectrum().noise(sigma)
    for band, amplitude in tones:
        spectrum.tone(subband(band), amplitude)
    for center, offset in centers:
        spectrum.pair(center, offset, *pair_value)
    if burst is not None:
        spectrum.tone([burst], 1800.0, antennas=[1])
    return spectrum


def lane_offsets(lanes, values):
    return list(values[:lanes])


def all_enabled(lanes):
    return (1 << lanes) - 1


def detection_table():
    return [
        class_entry(power_excess=12, cyclic=52),
        class_entry(power_excess=18),
        class_entry(peak_ratio=7),
        class_entry(cyclic=50),
        class_entry(enabled=False),
        class_entry(power_excess=250),
    ]


def build_workload(case):
    offsets = lane_offsets(case.lanes, [5, -9, 12])
    centers = [(163, offsets[0])]
    if case.lanes > 1:
        centers.append((404, offsets[1]))
    if case.lanes > 2:
        centers.append((300, offsets[2]))
    frames = []
    for index in range(8):
        burst = {1: 243, 5: 243, 2: 442, 6: 442}.get(index)
        tones = [(9, 520.0 + 20 * index), (33, 300.0), (47, 700.0 - 30 * index)]
        frames.append(case.add(detection_scene(case, centers, tones, burst)))
    case.setup(k=2, floor=62, enables=all_enabled(case.lanes), offsets=offsets, table=detection_table())
    case.note("seven integrations of four frames, back to back")
    for integration in range(7):
        for index in range(4):
            case.send(frames[(4 * integration + index * (integration % 3 + 1)) % 8])
    case.done(0x1000)


def build_boundaries(case):
    lanes = case.lanes
    schedule = [
        dict(k=1, floor=60, enables=0b011, offsets=[3, -7, 11]),
        dict(k=1, floor=66, enables=0b001, offsets=[8, -2, -11]),
        dict(k=3, floor=58, enables=0b010, offsets=[-15, 15, 6]),
        dict(k=0, floor=64, enables=0b111, offsets=[1, -1, 2]),
        dict(k=1, floor=56, enables=0b000, offsets=[4, 4, 4]),
        dict(k=0, floor=70, enables=0b101, offsets=[-6, 9, -3]),
        dict(k=0, floor=62, enables=0b110, offsets=[12, -12, 0]),
        dict(k=2, floor=60, enables=0b011, offsets=[0, 5, -5]),
    ]
    for settings in schedule:
        settings["enables"] &= all_enabled(lanes)
        settings["offsets"] = settings["offsets"][:lanes]
    centers = [(150, 3), (230, 8), (96, 15), (330, 12), (410, 6), (60, 5)]
    frames = []
    for index in range(6):
        tones = [(5 + index, 450.0), (40, 380.0), (63, 500.0)]
        burst = 200 + 37 * index
        frames.append(case.add(detection_scene(case, centers, tones, burst, pair_value=(640, -320))))
    table = detection_table()
    table += [0] * (15 - len(table)) + [class_entry()]
    first = schedule[0]
    case.setup(k=first["k"], floor=first["floor"], enables=first["enables"], offsets=first["offsets"],
               table=table)
    case.settings(**schedule[1], commit=False)
    case.wait()

    # Commit each integration's settings two frames ahead of its start, then
    # stage the next ones, so that every commit lands early in its frame.
    starts = []
    frame_count = 0
    for settings in schedule:
        starts.append(frame_count)
        frame_count += 1 << settings["k"]
    commits = {start - 2: index for index, start in enumerate(starts) if index > 0}
    case.note("back-to-back frames, settings and exponent changed at every boundary")
    for frame in range(frame_count):
        case.send(frames[frame % len(frames)])
        case.write(ADDR_EXPONENT, (frame + 1) % 5)
        if frame in commits:
            case.write(ADDR_CONTROL, COMMIT)
            following = commits[frame] + 1
            if following < len(schedule):
                case.settings(**schedule[following], commit=False)
        if frame == frame_count - 2:
            case.write(ADDR_CONTROL, DUMP)
    case.done(0x1000)


def build_table(case):
    offsets = lane_offsets(case.lanes, [4, -6, 10])
    centers = [(120, 4), (260, 6), (380, 10)]
    frames = []
    for index in range(8):
        tones = [(12, 480.0), (30, 420.0 + 10 * index), (50, 360.0)]
        frames.append(case.add(detection_scene(case, centers, tones)))
    first = [class_entry(power_excess=18), class_entry(cyclic=50)]
    second = [class_entry(power_excess=22, cyclic=45), class_entry(power_excess=10), class_entry(cyclic=48)]
    third = [class_entry(power_excess=5), class_entry(enabled=False), class_entry(cyclic=40)]
    case.setup(k=0, floor=62, enables=all_enabled(case.lanes), offsets=offsets, table=first)
    case.note("stage the second table while the first is active")
    case.send(frames[0])
    for index, word in enumerate(second):
        case.write(ADDR_CLASS_BASE + 4 * index, word)
    case.send(frames[1])

    # Keep the table commits away from the start of the next frame, where the
    # classifier opens, so that the generation does not depend on cycles.
    case.note("table commit in the middle of a frame")
    for _ in range(6):
        case.read(ADDR_ID)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.send(frames[2])
    case.note("two-register offset update with one commit")
    case.settings(offsets=[-offset for offset in offsets[:2]])
    for index in range(3, 6):
        case.send(frames[index])

    case.note("stream stops after bin 200 of a last frame for four frame times")
    case.part(frames[6], 201)
    case.idle(4 * BINS)
    for index, word in enumerate(third):
        case.write(ADDR_CLASS_BASE + 4 * index, word)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.wait()
    case.read(ADDR_STATUS)
    case.write(ADDR_CLASS_BASE + 4 * 5, class_entry(power_excess=1), error=True)
    case.read(ADDR_CLASS_BASE + 4 * 5)
    case.read(ADDR_GENERATION)
    case.wait()
    case.note("stream resumes")
    case.rest_of(frames[6], 201)
    case.send(frames[7])
    case.idle(400)
    case.read(ADDR_GENERATION)
    case.read(ADDR_STATUS)
    case.wait()

    # The copy waits for the end record and is made as it is queued, so the
    # dump header still carries the generation of the integration.
    case.note("table commit and dump while the stream stops in a last frame")
    case.part(frames[0], 201)
    case.idle(BINS)
    case.write(ADDR_CONTROL, TABLE_COMMIT | DUMP)
    case.wait()
    case.read(ADDR_STATUS)
    case.wait()
    case.rest_of(frames[0], 201)
    case.idle(1200)
    case.read(ADDR_GENERATION)
    case.wait()

    case.note("generation wraps from 255 to 0")
    for _ in range(251):
        case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.read(ADDR_GENERATION)
    for index, word in enumerate(second):
        case.write(ADDR_CLASS_BASE + 4 * index, word)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.read(ADDR_GENERATION)
    case.wait()
    case.send(frames[1])
    case.idle(400)
    case.read(ADDR_GENERATION)
    case.wait()
    case.done(0x1000)


def build_extremes(case):
    spectra = []
    for index in range(2):
        spectrum = case.spectrum().noise(40.0)
        spectrum.tone(subband(40), 500.0)
        # rounding of the mean: power 1, then 2
        spectrum.fill(subband(0), 0)
        if index == 0:
            spectrum.put(5, 0, 1, 0)
        else:
            spectrum.put(5, 0, 1, 1)
        # exponent 2 on I = 6
        spectrum.fill(subband(10), 0)
        spectrum.put(83, 0, 6, 0).put(83, 1, -6, 0).put(83, 2, 2047, 0).put(83, 3, -2048, 0)
        spectrum.put(85, 0, 2, -2).put(85, 1, 10, -10)
        # saturated and empty sub-bands
        spectrum.fill(subband(20), -2048)
        spectrum.fill(subband(21), 0)
        spectrum.fill(subband(30), 2047)
        spectrum.fill(range(0, 3), 2047, -2048, antennas=[0])
        spectrum.fill(range(509, 512), -2048, 2047, antennas=[0])
        spectra.append(case.add(spectrum))
    low = case.add([join_tdata([(-2048, -2048)] * 4)] * BINS)
    zero = case.add([0] * BINS)
    spare = case.add(case.spectrum().noise(40.0))

    # Every entry matches the saturated sub-band, whose peak-to-mean ratio is clamped to zero.
    table = [class_entry(power_excess=20 + 2 * index, cyclic=40 + index) for index in range(16)]
    offsets = lane_offsets(case.lanes, [0, 1, -3])
    case.setup(k=1, floor=40, enables=all_enabled(case.lanes), offsets=offsets, table=table, exponent=2)
    case.note("k = 1 with rounding cases, then a dump")
    case.send(spectra[0])
    case.write(ADDR_CONTROL, DUMP)
    case.send(spectra[1])
    case.send(spare)
    case.idle(700)
    case.settings(k=0)
    case.write(ADDR_EXPONENT, 0)
    case.wait()
    case.note("all inputs at -2048, then all zero")
    case.send(low)
    case.send(zero)
    if case.lanes > 1:
        build_long_terms(case)
    case.done(0x1000)


def build_long_terms(case):
    """A k = 8 integration at full scale, abandoned in its frame 130 and dumped."""
    # Every frame adds 261,634 to each real matrix part of every sub-band. At
    # frame 129 the running sum has passed 2^25, bits 10 to 24 neither all
    # propagate nor generate, and bit 9 carries, so a carry wrongly skipped
    # over bits 10 to 24 flips bit 26. The same add recurs at frames 131, 133
    # and 135 and would flip it back, so the integration stops in frame 130.
    # The one-lane files stay as released, so only more lanes run this phase.
    full = [join_tdata([(-2048, -2048)] * 4)] * BINS
    for position in range(SUBBAND_BINS - 1, BINS, SUBBAND_BINS):
        full[position] = join_tdata([(2047, 2047)] * 4)
    frame = case.add(full)
    case.idle(700)
    case.settings(k=8)
    case.wait()
    case.note("k = 8 at full scale, TLAST on bin 300 of frame 130, then a dump")
    for index in range(130):
        case.send(frame)
        if index == 127:
            case.write(ADDR_CONTROL, DUMP)
    case.part(frame, 300)
    case.beat(1, full[300])


def build_dump(case):
    offsets = lane_offsets(case.lanes, [7, -3, 13])
    centers = [(140, 7), (333, 3), (222, 13)]
    frames = []
    for index in range(7):
        tones = [(3, 450.0), (25, 380.0 + 15 * index), (58, 520.0)]
        frames.append(case.add(detection_scene(case, centers, tones)))
    case.setup(k=0, floor=62, enables=all_enabled(case.lanes), offsets=offsets, table=detection_table(),
               exponent=3)
    case.note("dump requested twice during the last frame")
    case.send(frames[0])
    case.write(ADDR_CONTROL, DUMP)
    case.write(ADDR_CONTROL, DUMP)
    case.send(frames[1])
    case.send(frames[2])
    case.idle(600)
    case.note("dump requested in the classifier drain")
    case.send(frames[3])
    case.window(1)
    case.write(ADDR_CONTROL, DUMP)
    case.send(frames[4])
    case.send(frames[5])
    case.note("dump requested while a dump is in progress")
    case.write(ADDR_CONTROL, DUMP)
    case.idle(600)
    case.send(frames[6])
    case.idle(1000)

    # Queue one request four beats before bin 511 and one eight beats after
    # it. With the APB delay they land near either end of the drain up to the
    # end record, while the next integration already runs. At two lanes the
    # late one goes five beats after bin 511, because pclk's phase there makes
    # a request after eight beats complete one pclk period later, too late for
    # the bench to place it before the end record.
    late = 8 if case.lanes == 1 else 5
    case.note("dump requested early in the classifier drain")
    case.part(frames[1], BINS - 4)
    case.window(1)
    case.write(ADDR_CONTROL, DUMP)
    case.rest_of(frames[1], BINS - 4)
    case.send(frames[2])
    case.idle(1000)
    case.note("dump requested late in the classifier drain")
    case.send(frames[4])
    case.part(frames[5], late)
    case.window(1)
    case.write(ADDR_CONTROL, DUMP)
    case.rest_of(frames[5], late)
    case.done(0x1000)


def build_gaps(case):
    offsets = lane_offsets(case.lanes, [6, -11, 2])
    centers = [(100, 6), (350, 11), (250, 2)]
    frames = []
    for index in range(8):
        tones = [(14, 500.0), (38, 400.0), (61, 450.0 + 10 * index)]
        burst = 300 if index in (1, 6) else None
        frames.append(case.add(detection_scene(case, centers, tones, burst)))
    table = detection_table()
    table += [0] * (15 - len(table)) + [class_entry()]
    case.setup(k=2, floor=62, enables=all_enabled(case.lanes), offsets=offsets, table=table, exponent=1)
    case.note("random load")
    for index in range(4):
        case.send(frames[index], 0x1234 + 97 * index)
    case.note("idle cycle between every even and odd bin")
    for index in range(4, 8):
        for position in range(BINS):
            case.beat(int(position == BINS - 1), case.frames[frames[index]][position])
            if position % 2 == 0:
                case.idle(1)
        if index == 5:
            case.write(ADDR_CONTROL, DUMP)
    case.idle(1200)
    case.note("random load")
    for index in range(4):
        case.send(frames[(index + 3) % 8], 0xBEEF + 31 * index)
        if index == 1:
            case.write(ADDR_CONTROL, DUMP)
    case.done(0x1000)


def build_offsets(case):
    lanes = case.lanes
    wide = lane_offsets(lanes, [15, -15, 15])
    frames = []
    for index in range(4):
        spectrum = case.spectrum().noise(40.0)
        spectrum.tone(subband(20 + index), 450.0)
        for center in (15, 16, 40, 250, 480, 496):
            spectrum.pair(center, 15, 600, -200)
        spectrum.tone(range(0, 12), 300.0, antennas=[0])
        spectrum.tone(range(500, 512), 300.0, antennas=[0])
        frames.append(case.add(spectrum))
    sweep_values = [15, -15, 1, -1, 7, -7, 3, -3, 15, -14, 11, -11, 5, 0, -15, 9]
    table = detection_table()
    table += [0] * (15 - len(table)) + [class_entry()]
    case.setup(k=0, floor=62, enables=all_enabled(lanes), offsets=wide, table=table)
    case.note("offsets at the limit, sweep list staged meanwhile")
    for index in range(4):
        case.send(frames[index])
        if index == 0:
            if lanes == 1:
                case.settings(offsets=[-15])
            for entry in range(2, 10):
                case.write(ADDR_OFFSET_BASE + 4 * entry, sweep_values[entry] & 0x1F)
        if index == 1:
            for entry in list(range(10, 16)) + [0, 1]:
                case.write(ADDR_OFFSET_BASE + 4 * entry, sweep_values[entry] & 0x1F)
        if index == 2:
            case.settings(k=1, enables=all_enabled(lanes), sweep=1)
    case.note("sweep")
    for index in range(8):
        case.send(frames[index % 4])
    case.done(0x1000)


def build_sweep(case):
    lanes = case.lanes

    # Give every entry its own magnitude, so that each lane's product shows
    # which entry it took. Entry e has its antenna 0 pair in bins 32e+1 to
    # 32e+31, centred in sub-band 4e+2.
    sweep_values = [1, -2, 3, -4, 5, -6, 7, -8, 9, -10, 11, -12, 13, -14, 15, 0]
    frames = []
    for index in range(4):
        spectrum = case.spectrum().noise(40.0)
        spectrum.tone(subband(3 + 4 * index), 400.0)
        for entry, offset in enumerate(sweep_values):
            spectrum.pair(32 * entry + 16, offset, 700, 250)
        frames.append(case.add(spectrum))
    cover = -(-OFFSETS // lanes)
    case.setup(k=1, floor=62, enables=all_enabled(lanes), offsets=sweep_values,
               table=[class_entry(cyclic=50)], sweep=1)

    case.note(f"sweep from integration 0, {cover} integrations cover the 16 entries, then the wrap")
    frame = 0
    for _ in range(2 * (cover + 1)):
        case.send(frames[frame % 4])
        frame += 1

    # The integration number picks the entries, not a count of sweep integrations.
    case.note("one integration without sweep, then sweep again")
    case.settings(enables=all_enabled(lanes), sweep=0)
    for _ in range(2):
        case.send(frames[frame % 4])
        frame += 1
    case.settings(enables=all_enabled(lanes), sweep=1)
    for _ in range(4):
        case.send(frames[frame % 4])
        frame += 1
    case.done(0x1000)


def build_framing(case):
    offsets = lane_offsets(case.lanes, [5, -8, 3])
    centers = [(90, 5), (410, 8), (200, 3)]
    frames = []
    for index in range(8):
        tones = [(6, 560.0), (22, 520.0), (34, 600.0), (35, 600.0), (45, 600.0), (61, 620.0), (62, 600.0),
                 (63, 500.0 + 10 * index)]
        frames.append(case.add(detection_scene(case, centers, tones)))
    case.setup(k=0, floor=62, enables=all_enabled(case.lanes), offsets=offsets, table=detection_table())

    case.note("sixteen clean integrations fill the history ring")
    for index in range(16):
        case.send(frames[index % 8])
    case.write(ADDR_CONTROL, DUMP)

    # Slot 0 holds the codes of frame 0, so the abandoned integrations use other frames.
    case.note("k = 0, TLAST on bin 300, then a skipped frame")
    case.part(frames[3], 300)
    case.beat(1, case.frames[frames[3]][300])
    case.send(frames[1])
    case.write(ADDR_CONTROL, DUMP)
    case.idle(430)

    case.note("k = 0, bin 511 without TLAST, then a TLAST to regain sync")
    case.part(frames[2], 511)
    case.beat(0, case.frames[frames[2]][511])
    case.beat(1, ZERO_WORD)
    case.settings(k=3)
    case.write(ADDR_CONTROL, DUMP)
    case.idle(940)

    case.note("k = 3, TLAST on bin 300 in the last frame")
    for index in range(7):
        case.send(frames[index])
    case.part(frames[7], 300)
    case.beat(1, case.frames[frames[7]][300])
    case.note("a skipped frame with its own framing error")
    case.beat(0, case.frames[frames[1]][0])
    case.beat(1, case.frames[frames[1]][1])
    case.write(ADDR_CONTROL, DUMP)
    case.idle(940)

    case.note("k = 3, bin 511 without TLAST in the last frame")
    for index in range(7):
        case.send(frames[(index + 3) % 8])
    case.part(frames[2], 511)
    case.beat(0, case.frames[frames[2]][511])
    case.done(0x1000)


def build_framing_gap(case):
    frames = [case.add(case.spectrum().noise(40.0)) for _ in range(2)]
    case.note("reset and frame sync, settings at their reset values")
    case.reset(10)
    case.idle(300)
    case.beat(1, ZERO_WORD)

    # Place the error beat d cycles after bin 511 of a clean integration,
    # either by its bin (no idle cycle) or by idle cycles before bin 1. The two
    # phases use the two ways for opposite parities of d. A TLAST on bin 0
    # (d = 1) abandons nothing, since no integration has started.
    for phase, by_bin in enumerate((1, 0)):
        if phase == 1:
            case.note("every lane enabled")
            case.idle(300)
            case.settings(enables=all_enabled(case.lanes))
            case.wait()
        for distance in range(1, FRAMING_DISTANCES + 1):
            error_bin = distance - 1 if distance % 2 == by_bin or distance == 1 else 1
            gap = distance - 1 - error_bin
            following = frames[(distance + 1) % 2]
            case.note(f"TLAST on bin {error_bin} after {gap} idle cycles, distance {distance} from bin 511")
            case.send(frames[distance % 2])
            if gap:
                case.idle(gap)
            if error_bin:
                case.part(following, error_bin)
            case.beat(1, case.frames[following][error_bin])
            case.idle(FRAMING_SETTLE)
            # The end records leave out the counts that change within their
            # window, so read them once both records have been queued.
            case.read(ADDR_INTEGRATIONS)
            case.read(ADDR_FRAMING_ERRORS)
            case.wait()
    case.done(0x1000)


def build_backpressure(case):
    offsets = lane_offsets(case.lanes, [6, -6, 9])
    centers = [(180, 6), (390, 6)]
    busy = []
    for index in range(6):
        tones = [(10, 480.0), (44, 420.0 + 10 * index)]
        busy.append(case.add(detection_scene(case, centers, tones)))
    quiet = [case.add(case.spectrum().noise(40.0)) for _ in range(2)]
    table = [class_entry(power_excess=15), class_entry(cyclic=50)]
    case.setup(k=0, floor=62, enables=all_enabled(case.lanes), offsets=offsets, table=table)
    # An odd idle count puts the second dump in the other phase of the
    # alternating pattern, so the two dumps end in opposite phases.
    case.note("evt_tready alternating, with two dumps")
    case.ready(1)
    for index in range(4):
        case.send(busy[index % 6])
        if index in (1, 2):
            case.write(ADDR_CONTROL, DUMP)
        if index == 2:
            case.idle(2201)
    case.idle(2200)
    case.note("evt_tready random")
    case.ready(2, 0x5EED)
    for index in range(4):
        case.send(busy[(index + 2) % 6])
    case.idle(800)

    # Only the first held integration has events, so every replacement order
    # that the record stream allows gives the same beats.
    case.note("evt_tready low for four integrations")
    case.ready(3)
    case.send(busy[4])
    case.send(quiet[0])
    case.send(quiet[1])
    case.send(quiet[0])
    case.idle(300)
    case.ready(0)
    case.idle(300)
    case.note("evt_tready high again")
    case.send(busy[5])
    case.send(busy[0])
    case.idle(300)

    # The clean record waits at the port, so the abandoned one queued behind
    # it replaces nothing and passes the output stage while the port stalls.
    case.note("abandoned record behind an end record held by evt_tready")
    case.ready(3)
    case.send(quiet[0])
    case.part(quiet[1], 300)
    case.beat(1, case.frames[quiet[1]][300])
    case.idle(300)
    case.ready(0)
    case.idle(300)
    case.note("integrations start again once the abandoned record is sent")
    case.send(busy[1])
    case.send(busy[2])
    case.idle(300)

    # The events of the abandoned integration have left before evt_tready
    # falls, so only its end record is held while the frames arrive.
    case.note("abandoned record held by evt_tready while frames keep arriving")
    case.part(busy[3], 300)
    case.idle(100)
    case.ready(3)
    case.beat(1, case.frames[busy[3]][300])
    case.send(quiet[0])
    case.send(busy[4])
    case.send(quiet[1])
    case.idle(200)
    for address in (ADDR_STATUS, ADDR_INTEGRATIONS, ADDR_RECORDS_REPLACED, ADDR_FRAMES_SKIPPED):
        case.read(address)
    case.wait()
    case.ready(0)
    case.idle(300)
    case.note("the next frame starts an integration")
    case.send(busy[5])
    case.idle(300)

    # With its events still queued, the abandoned record waits in its own
    # register, where a newer end record could replace it.
    case.note("the same with the events of the abandoned integration held")
    case.ready(3)
    case.part(busy[0], 300)
    case.beat(1, case.frames[busy[0]][300])
    case.send(quiet[0])
    case.send(busy[1])
    case.idle(200)
    case.ready(0)
    case.idle(300)
    for address in (ADDR_INTEGRATIONS, ADDR_EVENTS_DROPPED, ADDR_RECORDS_REPLACED, ADDR_FRAMES_SKIPPED,
                    ADDR_FRAMING_ERRORS):
        case.read(address)
    case.wait()

    case.note("dump under random evt_tready")
    case.write(ADDR_CONTROL, DUMP)
    case.wait()
    case.ready(2, 0x7A11)
    case.send(quiet[0])
    case.done(0x4000)


def build_resets(case):
    offsets = lane_offsets(case.lanes, [2, -5, 8])
    centers = [(70, 2), (300, 5)]
    frames = []
    for index in range(6):
        tones = [(16, 480.0), (36, 420.0 + 10 * index)]
        frames.append(case.add(detection_scene(case, centers, tones)))
    table = detection_table()
    setup = dict(enables=all_enabled(case.lanes), offsets=offsets, table=table, floor=62)
    case.setup(k=1, **setup)
    case.note("rst_n in the middle of a frame")
    case.send(frames[0])
    case.send(frames[1])
    case.part(frames[2], 200)
    case.reset(10)
    case.note("a TLAST during the clear is ignored")
    case.beat(1, ZERO_WORD)
    case.idle(300)
    for address in (ADDR_STATUS, ADDR_INTEGRATION, ADDR_INTEGRATIONS, ADDR_HISTORY, ADDR_GENERATION,
                    ADDR_CLASS_BASE, ADDR_OFFSET_BASE):
        case.read(address)
    case.wait()

    case.note("integrations after the clear")
    case.settings(k=0, floor=62, enables=all_enabled(case.lanes), offsets=offsets, commit=False)
    for index, word in enumerate(table):
        case.write(ADDR_CLASS_BASE + 4 * index, word)
    case.write(ADDR_CONTROL, COMMIT | TABLE_COMMIT)
    case.wait()
    case.beat(1, ZERO_WORD)
    case.send(frames[3])
    case.write(ADDR_CONTROL, DUMP)
    case.send(frames[4])
    case.note("APB reset during the dump")
    case.apb_reset(8)
    case.write(ADDR_NOISE_FLOOR, 62)
    case.read(ADDR_ID)
    case.read(ADDR_NOISE_FLOOR)
    case.apb_reset(3)
    case.read(ADDR_ID)
    case.write(ADDR_NOISE_FLOOR, 62)
    case.read(ADDR_NOISE_FLOOR)
    case.send(frames[5])
    case.idle(600)

    case.note("rst_n in the middle of a dump held by evt_tready")
    case.write(ADDR_CONTROL, DUMP)
    case.wait()
    case.ready(3)
    case.send(frames[0])
    case.idle(300)
    case.read(ADDR_STATUS)
    case.wait()
    case.reset(10)
    case.ready(0)
    case.idle(300)
    case.read(ADDR_STATUS)
    case.read(ADDR_INTEGRATIONS)
    case.wait()
    case.write(ADDR_NOISE_FLOOR, 62)
    case.write(ADDR_LANE_CONTROL, all_enabled(case.lanes))
    for index, word in enumerate(table):
        case.write(ADDR_CLASS_BASE + 4 * index, word)
    case.write(ADDR_CONTROL, COMMIT | TABLE_COMMIT)
    case.wait()
    case.beat(1, ZERO_WORD)
    case.send(frames[1])
    case.send(frames[2])
    case.idle(300)
    case.read(ADDR_INTEGRATIONS)
    case.read(ADDR_HISTORY)
    case.wait()

    # Resume the stream while the accesses after the APB reset still run, so
    # that the copy falls during the write of k, about 50 cycles from either
    # end of those accesses. The abandoned access repeats the pending commit.
    case.note("presetn while a table copy waits in a stopped last frame")
    case.part(frames[3], 451)
    case.idle(200)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.wait()
    case.read(ADDR_STATUS)
    case.wait()
    case.window(2)
    case.apb_reset(10)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.write(ADDR_INTEGRATION, 5)
    case.read(ADDR_INTEGRATION)
    case.idle(64)
    case.rest_of(frames[3], 451)
    case.idle(300)
    for address in (ADDR_GENERATION, ADDR_STATUS, ADDR_INTEGRATION):
        case.read(address)
    case.wait()

    # Start the commit with the slave idle, so that it reaches the core before
    # presetn falls and is made again after the reset, two copies in all. The
    # read behind it follows closely and may be performed once or twice, which
    # does not change its answer.
    case.note("presetn while the master holds a table commit, then a read")
    case.idle(50)
    case.apb_reset(10, held=True)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.apb_reset(2, held=True)
    case.read(ADDR_GENERATION)
    case.read(ADDR_STATUS)
    case.read(ADDR_GENERATION)
    case.wait()

    case.note("test mode, each reset straight from its pin")
    case.scan(1)
    case.read(ADDR_ID)
    case.read(ADDR_INTEGRATIONS)
    case.apb_reset(2)
    case.read(ADDR_HISTORY)
    case.read(ADDR_NOISE_FLOOR)
    case.wait()
    case.ready(3)
    case.send(frames[3])
    case.idle(300)
    case.reset(10)
    case.ready(0)
    case.idle(300)
    case.read(ADDR_INTEGRATIONS)
    case.read(ADDR_NOISE_FLOOR)
    case.wait()
    case.scan(0)
    case.read(ADDR_ID)
    case.wait()
    case.done(0x1000)


def build_registers(case):
    lanes = case.lanes
    case.reset(10)
    case.idle(300)

    case.note("reset values")
    readable = [ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_INTEGRATION, ADDR_NOISE_FLOOR, ADDR_LANE_CONTROL,
                ADDR_EXPONENT, ADDR_INTEGRATIONS, ADDR_EVENTS_DROPPED, ADDR_RECORDS_REPLACED,
                ADDR_FRAMES_SKIPPED, ADDR_FRAMING_ERRORS, ADDR_HISTORY, ADDR_GENERATION]
    readable += [ADDR_OFFSET_BASE + 4 * index for index in range(16)]
    readable += [ADDR_CLASS_BASE + 4 * index for index in range(16)]
    for address in readable:
        case.read(address)
    case.wait()

    case.note("write and read back")
    patterns = [
        (ADDR_INTEGRATION, 0xFFFFFFFE), (ADDR_NOISE_FLOOR, 0xFFFFFFFF), (ADDR_LANE_CONTROL, 0xFFFFFFFF),
        (ADDR_EXPONENT, 0xFFFFFFFC), (ADDR_INTEGRATION, 0x5A5A5A53), (ADDR_NOISE_FLOOR, 0x12345678),
        (ADDR_LANE_CONTROL, 0x00000100), (ADDR_EXPONENT, 0x00000003),
    ]
    for address, data in patterns:
        case.write(address, data)
        case.read(address)
    case.wait()
    for index in range(16):
        case.write(ADDR_OFFSET_BASE + 4 * index, [0x0F, 0x11, 0xFFFFFFEF, 0x1F, 0x01, 0][index % 6] ^ (index << 8))
        case.read(ADDR_OFFSET_BASE + 4 * index)
    case.wait()
    for index in range(16):
        pattern = 0xFFFFFFFF if index == 0 else (0x81020304 * (index + 1)) & 0xFFFFFFFF
        case.write(ADDR_CLASS_BASE + 4 * index, pattern)
        case.read(ADDR_CLASS_BASE + 4 * index)
    case.wait()

    case.note("writes that end with pslverr")
    for address in (0x00C, 0x03C, 0x0C0, 0x100, 0xFFC, 0x001, 0x002, 0x013, 0x045, 0x082):
        case.write(address, 0, error=True)
    for address in (ADDR_ID, ADDR_STATUS, ADDR_INTEGRATIONS, ADDR_EVENTS_DROPPED, ADDR_RECORDS_REPLACED,
                    ADDR_FRAMES_SKIPPED, ADDR_FRAMING_ERRORS, ADDR_HISTORY, ADDR_GENERATION):
        case.write(address, 0, error=True)
    case.write(ADDR_INTEGRATION, 0xF, error=True)
    case.write(ADDR_INTEGRATION, 0x1F, error=True)
    for value in (5, 6, 7, 0xFD):
        case.write(ADDR_EXPONENT, value, error=True)
    for index in (0, 7, 15):
        case.write(ADDR_OFFSET_BASE + 4 * index, 0x10, error=True)
        case.write(ADDR_OFFSET_BASE + 4 * index, 0xF0, error=True)
    case.wait()
    case.note("nothing changed")
    for address in (ADDR_INTEGRATION, ADDR_EXPONENT, ADDR_OFFSET_BASE, ADDR_OFFSET_BASE + 28,
                    ADDR_OFFSET_BASE + 60, ADDR_CONTROL):
        case.read(address)
    case.wait()

    case.note("settings commit pending while idle")
    case.write(ADDR_INTEGRATION, 0)
    case.write(ADDR_NOISE_FLOOR, 62)
    case.write(ADDR_LANE_CONTROL, all_enabled(lanes))
    case.write(ADDR_EXPONENT, 0)
    for index in range(16):
        case.write(ADDR_CLASS_BASE + 4 * index, class_entry(power_excess=15) if index == 0 else 0)
    case.write(ADDR_CONTROL, COMMIT | TABLE_COMMIT | 0xFFFFFFF8)
    case.wait()
    case.read(ADDR_STATUS)
    case.read(ADDR_GENERATION)
    case.wait()

    case.note("table commit pending while the stream stops in a last frame")
    frame = case.add(case.spectrum().noise(40.0).tone(subband(2), 500.0).tone(subband(30), 500.0))
    spare = case.add(case.spectrum().noise(40.0).tone(subband(40), 500.0))
    case.beat(1, ZERO_WORD)
    case.part(frame, 100)
    case.idle(200)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.write(ADDR_CONTROL, TABLE_COMMIT)
    case.wait()
    case.read(ADDR_STATUS)
    case.write(ADDR_CLASS_BASE + 12, class_entry(cyclic=3), error=True)
    case.read(ADDR_CLASS_BASE + 12)
    case.wait()
    case.note("TLAST on bin 100 abandons the integration and releases the table")
    case.beat(1, case.frames[frame][100])
    case.send(spare)
    case.idle(300)
    for address in (ADDR_STATUS, ADDR_GENERATION, ADDR_INTEGRATIONS, ADDR_FRAMES_SKIPPED,
                    ADDR_FRAMING_ERRORS, ADDR_HISTORY, ADDR_CLASS_BASE + 12):
        case.read(address)
    case.wait()
    case.note("dump request waits for the next integration")
    case.write(ADDR_CONTROL, DUMP)
    case.wait()
    case.read(ADDR_STATUS)
    case.wait()
    case.send(frame)
    case.idle(1000)
    for address in (ADDR_STATUS, ADDR_HISTORY, ADDR_INTEGRATIONS, ADDR_FRAMES_SKIPPED):
        case.read(address)
    case.wait()
    case.done(0x1000)


TESTS = {
    "workload": (build_workload, 101),
    "boundaries": (build_boundaries, 102),
    "table": (build_table, 103),
    "extremes": (build_extremes, 104),
    "dump": (build_dump, 105),
    "gaps": (build_gaps, 106),
    "offsets": (build_offsets, 107),
    "framing": (build_framing, 108),
    "framing_gap": (build_framing_gap, 113),
    "backpressure": (build_backpressure, 109),
    "resets": (build_resets, 110),
    "registers": (build_registers, 111),
    "sweep": (build_sweep, 112),
}

# Tests left out of the one-lane set, which stays as released
LEAST_LANES = {
    "sweep": 2,
}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases from the reference model.")
    parser.add_argument("--lanes", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("names", nargs="*", help="tests to write (default: all)")
    arguments = parser.parse_args()

    names = arguments.names or [name for name in TESTS
                                if arguments.lanes >= LEAST_LANES.get(name, 1)]
    for name in names:
        if name not in TESTS:
            parser.error(f"unknown test {name}")
        if arguments.lanes < LEAST_LANES.get(name, 1):
            parser.error(f"test {name} needs at least {LEAST_LANES[name]} lanes")
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in names:
        builder, seed = TESTS[name]
        case = Case(name, arguments.lanes, seed)
        builder(case)
        case.run()
        files = {
            f"{name}.stim": case.stimulus(),
            f"{name}.frames": case.frames_text(),
            f"{name}.exp": case.expected_text(),
        }
        size = 0
        for file_name, text in files.items():
            with open(os.path.join(arguments.out, file_name), "w") as handle:
                handle.write(text)
            size += len(text)
        total += size
        counts = case.summary()
        print(f"{name:13s} events {counts[1]:4d}  end {counts[2]:3d}  dumps {counts[3]:2d}"
              f"  beats {len(case.expected):5d}  cycles {case.cycles:6d}  bytes {size:8d}")
    print(f"total bytes {total}")


if __name__ == "__main__":
    main()
