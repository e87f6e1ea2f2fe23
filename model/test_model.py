# Reference model unit checks

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ifd_model import (  # noqa: E402
    ADDR_CLASS_BASE, ADDR_CONTROL, ADDR_EXPONENT, ADDR_GENERATION, ADDR_ID, ADDR_INTEGRATION,
    ADDR_LANE_CONTROL, ADDR_NOISE_FLOOR, ADDR_OFFSET_BASE, BINS, COUNT_LIMIT, DUMP_LEAVE_LEAD,
    Ambiguous, Integration, Model, Settings, correlation_sample, cyclic_product, join_tdata,
    lane_sample, log_code, round_shift, saturate, signed,
)


def test_log_code_examples():
    assert log_code(0) == 0
    assert log_code(1) == 0
    assert log_code(2) == 4
    assert log_code(3) == 6
    assert log_code(5) == 9
    assert log_code(1 << 25) == 100


def test_log_code_limits():
    # 33 bits: leading one at 32, both fraction bits set
    assert log_code((1 << 33) - 1) == 4 * 32 + 3 == 131
    # peak limit: leading one at 23, fraction 0b11
    assert log_code((1 << 24) - 1) == 95
    # 7 = 0b111: 4 * 2 + 0b11
    assert log_code(7) == 11


def test_mean_rounding():
    # k = 1 with powers 1 and 2: (3 + 1) >> 1 = 2, truncation would give 1
    assert round_shift(1 + 2, 1) == 2
    assert log_code(round_shift(1 + 2, 1)) == 4
    assert log_code((1 + 2) >> 1) == 0
    assert round_shift(7, 0) == 7


def test_exponent_rounding():
    # exponent 2 on I = 6: (6 + 2) >> 2 = 2, truncation would give 1
    assert correlation_sample(6, 0, 2) == (2, 0)
    # -6: (-6 + 2) >> 2 = -1, truncation would give -2
    assert correlation_sample(-6, 0, 2) == (-1, 0)
    # add half on -2: (-2 + 2) >> 2 = 0
    assert correlation_sample(-2, 2, 2) == (0, 1)


def test_saturation_extremes():
    assert lane_sample(-2048, -2048) == (-512, -512)
    # (2047 + 2) >> 2 = 512 does not fit 10 bits
    assert lane_sample(2047, 2046) == (511, 511)
    for exponent in range(5):
        assert correlation_sample(-2048, 2047, exponent) == (-128, 127)
    assert saturate(1 << 31, 32) == (1 << 31) - 1
    assert saturate(-(1 << 31) - 5, 32) == -(1 << 31)

    # every input at -2048: power 8 * 2^22 = 2^25, peak clipped to 2^24 - 1
    power = 8 * 2048 * 2048
    assert power == 1 << 25
    assert log_code(power) - log_code(min(power, (1 << 24) - 1)) == 5
    # lane product of -512 with itself: 2 * 512^2 = 2^19, code 76
    assert cyclic_product((-512, -512), (-512, -512)) == (1 << 19, 0)
    assert log_code(1 << 19) == 76


def test_sweep_rule():
    settings = Settings(2)
    settings.sweep = 1
    settings.offsets = list(range(-8, 8))
    # lane l of integration n takes entry (2n + l) mod 16
    assert Integration(0, settings, 2).offsets == [-8, -7]
    assert Integration(7, settings, 2).offsets == [6, 7]
    assert Integration(8, settings, 2).offsets == [-8, -7]
    # three lanes: integration 5 takes entries 15, 0 and 1
    assert Integration(5, Settings(3).copy(), 3).offsets == [0, 0, 0]
    three = Settings(3)
    three.sweep = 1
    three.offsets = list(range(-8, 8))
    assert Integration(5, three, 3).offsets == [7, -8, -7]
    settings.sweep = 0
    assert Integration(9, settings, 2).offsets == [-8, -7]


def run_two_frames(lanes=2, model=None, table_commit=False):
    """k = 1 with power 1 then 2 in bin 5 and I = 6 on antenna 0 in bin 83, exponent 2, then a dump."""
    model = model or Model(lanes)
    model.reset(10)
    model.idle(300)
    model.queue_access(True, ADDR_INTEGRATION, 1)
    model.queue_access(True, ADDR_EXPONENT, 2)
    model.queue_access(True, ADDR_LANE_CONTROL, 1)
    model.queue_access(True, ADDR_OFFSET_BASE, 3)
    model.queue_access(True, ADDR_CONTROL, 1)
    model.wait_apb()
    model.beat(0, True)
    for frame in range(2):
        words = [0] * BINS
        words[5] = join_tdata([(1, frame), (0, 0), (0, 0), (0, 0)])
        words[83] = join_tdata([(6, 0), (0, 0), (0, 0), (0, 0)])
        for position, word in enumerate(words):
            if table_commit and frame == 1 and position == 200:
                model.queue_access(True, ADDR_CONTROL, 2)
            model.beat(word, position == BINS - 1)
        if frame == 0:
            model.queue_access(True, ADDR_CONTROL, 4)
    model.idle(2000)
    model.finish()
    return model.expected_beats()


def test_dump_contents():
    beats = run_two_frames()
    header = beats[1][0]
    assert header >> 124 == 3
    assert (header >> 80) & 0xFFFF == 1
    assert (header >> 64) & 0xFFF == 768
    # sub-band 10, R00: two frames of Y = 2
    assert beats[1 + 1 + 4 * 10][0] & 0xFFFFFFFF == 8
    # history slot 0, word 0, bin 5: mean (1 + 2 + 1) >> 1 = 2, code 4
    history = beats[1 + 1 + 256][0]
    assert (history >> 40) & 0xFF == 4
    assert beats[-1][2]


def test_end_record():
    beats = run_two_frames(lanes=3)
    end = beats[0][0]
    assert end >> 124 == 2
    assert (end >> 80) & 0xFFFF == 1
    assert (end >> 12) & 0xF == 1
    assert (end >> 8) & 0xF == 1
    assert end & 0xFF == 0


def test_commit_near_start_is_rejected():
    model = Model(2)
    model.reset(10)
    model.idle(300)
    model.wait_apb()
    model.beat(0, True)
    model.queue_access(True, ADDR_CONTROL, 1)
    model.idle(20)
    with pytest.raises(Ambiguous):
        for position in range(BINS):
            model.beat(0, position == BINS - 1)
        model.finish()


def quiet_model():
    model = Model(1)
    model.reset(10)
    model.idle(300)
    model.wait_apb()
    model.idle(100)
    return model


def test_access_cut_by_presetn_is_performed():
    model = quiet_model()
    model.apb_reset(8)
    model.queue_access(True, ADDR_NOISE_FLOOR, 62)
    model.wait_apb()
    model.idle(100)
    read = model.queue_access(False, ADDR_NOISE_FLOOR)
    model.wait_apb()
    model.finish()
    assert read.value == 62


def test_access_cut_by_presetn_behind_another_is_ambiguous():
    model = quiet_model()
    model.queue_access(False, ADDR_NOISE_FLOOR)
    model.apb_reset(8)
    model.queue_access(True, ADDR_NOISE_FLOOR, 62)
    with pytest.raises(Ambiguous):
        model.wait_apb()


def test_repeated_table_commit_cut_by_presetn():
    model = quiet_model()
    model.apb_reset(8)
    model.queue_access(True, ADDR_CONTROL, 2)
    model.wait_apb()
    model.idle(100)
    read = model.queue_access(False, ADDR_GENERATION)
    model.wait_apb()
    model.finish()
    assert read.value == 1


def test_table_commit_held_through_presetn_acts_twice():
    model = quiet_model()
    model.apb_reset(8, held=True)
    commit = model.queue_access(True, ADDR_CONTROL, 2)
    model.wait_apb()
    model.idle(100)
    read = model.queue_access(False, ADDR_GENERATION)
    model.wait_apb()
    model.finish()
    assert not commit.abandoned and not commit.error
    assert read.value == 2


def test_table_commit_held_behind_another_is_ambiguous():
    model = quiet_model()
    model.queue_access(False, ADDR_NOISE_FLOOR)
    model.apb_reset(8, held=True)
    model.queue_access(True, ADDR_CONTROL, 2)
    with pytest.raises(Ambiguous, match="once or twice"):
        model.wait_apb()


def test_held_access_behind_another_is_answered():
    model = quiet_model()
    model.queue_access(True, ADDR_NOISE_FLOOR, 62)
    model.apb_reset(1, held=True)
    model.queue_access(True, ADDR_NOISE_FLOOR, 62)
    model.apb_reset(1, held=True)
    read = model.queue_access(False, ADDR_NOISE_FLOOR)
    model.wait_apb()
    model.finish()
    assert not read.abandoned and read.value == 62


def test_dump_header_before_waiting_copy():
    model = Model(1)
    beats = run_two_frames(model=model, table_commit=True)
    assert (beats[0][0] >> 96) & 0xFF == 0
    assert (beats[1][0] >> 96) & 0xFF == 0
    assert model.generation == 1


def test_status_bit4_falls_after_count_stops():
    model = quiet_model()
    model.counters["integrations"] = COUNT_LIMIT - 1
    model.beat(0, True)
    for _ in range(2):
        for position in range(BINS):
            model.beat(0, position == BINS - 1)
        model.idle(400)
        assert (model.status(model.tick) >> 4) & 1 == 0
    assert model.counters["integrations"] == COUNT_LIMIT


def abandon_behind_clean(ready_mode):
    model = quiet_model()
    model.ready(ready_mode)
    model.beat(0, True)
    for position in range(BINS):
        model.beat(0, position == BINS - 1)
    model.beat(0, False)
    model.beat(0, True)
    model.idle(200)
    model.finish()
    return model


def test_abandoned_record_close_behind_a_clean_one():
    beats = abandon_behind_clean(0).expected_beats()
    assert [(data >> 123) & 0x1F for data, _, _ in beats] == [0b00100, 0b00101]
    assert [(data >> 104) & 0xFFFF for data, _, _ in beats] == [0, 1]


def test_abandoned_record_behind_a_waiting_one_is_ambiguous():
    with pytest.raises(Ambiguous):
        abandon_behind_clean(1)


def test_status_bit3_falls_before_the_last_beat_is_sent():
    model = Model(1)
    run_two_frames(model=model)
    dump = model.delivered[-1]
    low, high = model._dump_left(dump)
    assert (low, high) == (dump.sent[0] - DUMP_LEAVE_LEAD, dump.sent[1])
    model.dump_armed = True
    model.dump_record = dump
    with pytest.raises(Ambiguous):
        model.status(dump.sent[0] - 1)
    assert (model.status(high + 1) >> 3) & 1 == 0
    assert (model.status(low - 1) >> 3) & 1 == 1


# Two lanes

def settled_model(lanes, writes):
    model = Model(lanes)
    model.reset(10)
    model.idle(300)
    for address, data in writes:
        model.queue_access(True, address, data)
    model.wait_apb()
    model.beat(0, True)
    return model


def send_frame(model, words):
    for position, word in enumerate(words):
        model.beat(word, position == BINS - 1)


def events_of(beats):
    return [data for data, _, _ in beats if data >> 124 == 1]


def test_two_lane_id_and_lane_control():
    for lanes in (1, 2):
        model = settled_model(lanes, [(ADDR_LANE_CONTROL, 0xFFFFFFFF)])
        identity = model.queue_access(False, ADDR_ID)
        control = model.queue_access(False, ADDR_LANE_CONTROL)
        model.wait_apb()
        model.finish()
        assert identity.value & 0xFF == lanes
        assert control.value == 0x100 | ((1 << lanes) - 1)


def lane_one_pair(enables):
    """One frame at k = 0 with a pair at offset 7 around bin 100, which only lane 1 (offset -7) sees."""
    model = settled_model(2, [
        (ADDR_NOISE_FLOOR, 0xFF),
        (ADDR_LANE_CONTROL, enables),
        (ADDR_OFFSET_BASE, 3),
        (ADDR_OFFSET_BASE + 4, -7 & 0x1F),
        (ADDR_CLASS_BASE, (1 << 31) | (40 << 16)),
        (ADDR_CONTROL, 3),
    ])
    words = [0] * BINS
    words[93] = words[107] = join_tdata([(700, 250), (0, 0), (0, 0), (0, 0)])
    send_frame(model, words)
    model.idle(2000)
    model.finish()
    return events_of(model.expected_beats())


def test_two_lane_event_from_lane_one():
    events = lane_one_pair(0b11)
    assert len(events) == 1
    event = events[0]
    assert (event >> 96) & 0x3F == 100 // 8
    assert (event >> 48) & 0x7 == 0b11
    assert event & 0x7FFF == 3 | ((-7 & 0x1F) << 5)
    # 175 * 175 + 63 * 63 = 34594, leading one at 15
    assert (event >> 64) & 0xFF == log_code(175 * 175 + 63 * 63)


def test_two_lane_disabled_lane_gives_nothing():
    assert lane_one_pair(0b01) == []


def test_two_lane_sweep_covers_sixteen_entries():
    offsets = [1, -2, 3, -4, 5, -6, 7, -8, 9, -10, 11, -12, 13, -14, 15, 0]
    writes = [(ADDR_OFFSET_BASE + 4 * entry, value & 0x1F) for entry, value in enumerate(offsets)]
    writes += [(ADDR_NOISE_FLOOR, 10), (ADDR_LANE_CONTROL, 0x103),
               (ADDR_CLASS_BASE, (1 << 31) | 1), (ADDR_CONTROL, 3)]
    model = settled_model(2, writes)
    words = [0] * BINS
    words[4] = join_tdata([(0, 0), (400, 0), (0, 0), (0, 0)])
    for _ in range(9):
        send_frame(model, words)
    model.idle(2000)
    model.finish()
    used = {}
    for event in events_of(model.expected_beats()):
        number = (event >> 104) & 0xFFFF
        used[number] = [signed(event >> (5 * lane), 5) for lane in range(2)]
    # lane l of integration n takes entry (2n + l) mod 16
    assert sorted(used) == list(range(9))
    for number, lanes in used.items():
        assert lanes == [offsets[(2 * number + lane) % 16] for lane in range(2)]
    assert sorted(value for number in range(8) for value in used[number]) == sorted(offsets)
