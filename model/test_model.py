# Reference model checks

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpd_model as dpd  # noqa: E402
import gen_cases  # noqa: E402

UNITY = dpd.pack_word(1024, 0, 0, 0)
ZERO = 0


def configured(taps=2, word0=UNITY, word1=ZERO, thresholds=None):
    """Return a model after reset, release and a full load, and its cycle log."""
    model = dpd.DpdModel(taps)
    log = []
    for _ in range(4):
        log.append(model.step(0, 0, 0, 0))
    for _ in range(2):
        log.append(model.step(1, 0, 0, 0))
    levels = thresholds or [100 * (k + 1) for k in range(dpd.THRESHOLDS)]
    for path in range(dpd.PATHS):
        for index, value in enumerate(levels):
            log.append(model.step(1, 1, 1, beat(dpd.OP_THR_WRITE, path, index, value)))
    for pair in range((taps + 1) // 2):
        for path in range(dpd.PATHS):
            for address in range(dpd.ADDRESSES):
                payload = word0 if pair else word1 << 48 | word0
                log.append(model.step(1, 1, 1, beat(dpd.OP_COEF_WRITE, path, address,
                                                    payload, pair)))
    return model, log


def beat(operation, path, index, payload=0, pair=0):
    return dpd.header(operation, path, index, pair) << 96 | payload


def run(model, beats, extra=dpd.LATENCY):
    """Step sample or configuration beats, then idle cycles; return the outputs."""
    outputs = []
    for item in beats:
        if item is None:
            outputs.append(model.step(1, 0, 0, 0))
        elif isinstance(item, tuple):
            outputs.append(model.step(*item))
        elif isinstance(item, list):
            outputs.append(model.step(1, 1, 0, dpd.pack_sample(item)))
        else:
            outputs.append(model.step(1, 1, 1, item))
    for _ in range(extra):
        outputs.append(model.step(1, 0, 0, 0))
    return outputs


def lanes(value):
    return [value] * dpd.PATHS


# Arithmetic, worked by hand from the interface specification

def test_cordic_small_positive():
    # X12 = 106 after twelve steps, directions 1,0,0,0,1,0,1,1,1,1,1,1
    assert dpd.cordic(16, 0) == (1, 1024, 15)


def test_cordic_fold():
    assert dpd.cordic(-16, 0) == (1, -1024, -15)


def test_cordic_zero():
    # Every direction is 1, so the vector turns by about 99.9 degrees
    assert dpd.cordic(0, 0) == (0, -174, 1008)


def test_cordic_full_scale():
    assert dpd.cordic(32767, 0)[0] == 2048
    assert dpd.cordic(-32768, -32768) == (2896, -724, -724)


def test_tap_term_and_rounding():
    mag, cos, sin = dpd.cordic(16, 0)
    assert dpd.tap_term(UNITY, mag, cos, sin) == (4096, 60)
    mag, cos, sin = dpd.cordic(-16, 0)
    assert dpd.tap_term(UNITY, mag, cos, sin) == (-4096, -60)
    assert (-4096 + 128) >> 8 == -16


def test_offset_only_for_zero_input():
    # P = (10 x 1024 + 128) >>> 8 = 40, then (40 x -174 + 128) >>> 8 = -27
    model, _ = configured(word0=dpd.pack_word(300, -300, 10, 0))
    outputs = run(model, [lanes((0, 0))])
    assert dpd.unpack_sample(outputs[dpd.LATENCY].data) == lanes((-27, 158))


def test_unity_gain_returns_input():
    generator = random.Random(5)
    for _ in range(2000):
        i_val = generator.randint(-32768, 32767)
        q_val = generator.randint(-32768, 32767)
        term_i, term_q = dpd.tap_term(UNITY, *dpd.cordic(i_val, q_val))
        assert abs(dpd.sat16((term_i + 128) >> 8) - i_val) <= 96
        assert abs(dpd.sat16((term_q + 128) >> 8) - q_val) <= 96


def test_saturation():
    model, _ = configured(word0=dpd.pack_word(2047, 0, 0, 0))
    outputs = run(model, [lanes((32767, 0)), lanes((-32768, 0))])
    assert dpd.unpack_sample(outputs[dpd.LATENCY].data)[0][0] == 32767
    assert dpd.unpack_sample(outputs[dpd.LATENCY + 1].data)[0][0] == -32768


def test_segment_counts_unordered_thresholds():
    levels = [500, 100, 4095, 0] + [3000] * 11
    assert dpd.segment(0, levels) == 1
    assert dpd.segment(100, levels) == 2
    assert dpd.segment(2999, levels) == 3
    assert dpd.segment(3000, levels) == 14


# Timing and slots

def test_latency_and_idle():
    model, _ = configured()
    outputs = run(model, [lanes((16, 0)), None, lanes((-16, 0))])
    valid = [index for index, item in enumerate(outputs) if item.valid]
    assert valid == [dpd.LATENCY, dpd.LATENCY + 2]
    assert dpd.unpack_sample(outputs[dpd.LATENCY].data) == lanes((16, 0))
    assert dpd.unpack_sample(outputs[dpd.LATENCY + 2].data) == lanes((-16, 0))
    assert all(item.check for item in outputs)


def test_memory_tail_dropped_before_gap():
    # Tap 1 adds the previous sample only when both slots are samples
    model, _ = configured(word1=dpd.pack_word(0, 0, 64, 0))
    back_to_back = run(model, [lanes((0, 0)), lanes((0, 0))])
    model, _ = configured(word1=dpd.pack_word(0, 0, 64, 0))
    with_read = run(model, [lanes((0, 0)), beat(dpd.OP_COEF_READ, 0, 0), lanes((0, 0))])
    first = dpd.unpack_sample(back_to_back[dpd.LATENCY].data)[0]
    second = dpd.unpack_sample(back_to_back[dpd.LATENCY + 1].data)[0]
    assert first == (0, 0)
    assert second != (0, 0)
    assert with_read[dpd.LATENCY + 1].config == 1
    assert dpd.unpack_sample(with_read[dpd.LATENCY + 2].data)[0] == (0, 0)


def test_read_header_and_payload():
    model, _ = configured()
    head = dpd.header(dpd.OP_THR_READ, 2, 0xA7, pair=1, reserved=0x1ABCD)
    outputs = run(model, [head << 96 | (1 << 95) - 1])
    readback = outputs[dpd.LATENCY]
    assert (readback.valid, readback.config) == (1, 1)
    assert readback.data == head << 96 | 800


def test_write_then_read_adjacent():
    model, _ = configured()
    outputs = run(model, [beat(dpd.OP_COEF_READ, 1, 9),
                          beat(dpd.OP_COEF_WRITE, 1, 9, 0x5 << 48 | 0x3),
                          beat(dpd.OP_COEF_READ, 1, 9),
                          beat(dpd.OP_COEF_WRITE, 1, 9, 0x6),
                          beat(dpd.OP_COEF_WRITE, 1, 9, 0x7),
                          beat(dpd.OP_COEF_READ, 1, 9)])
    payloads = [outputs[dpd.LATENCY + k].data & ((1 << 96) - 1) for k in range(6)]
    assert payloads[0] == UNITY
    assert payloads[2] == 0x5 << 48 | 0x3
    assert payloads[5] == 0x7
    assert [outputs[dpd.LATENCY + k].valid for k in range(6)] == [1, 0, 1, 0, 0, 1]


def test_threshold_write_applies_to_next_sample():
    # mag 1 is below every threshold, so a threshold of 1 moves it to segment 1
    model, _ = configured(word0=ZERO)
    model.words[0][0][0x10] = dpd.pack_word(0, 0, 100, 0)
    model.words[1][0][0x01] = dpd.pack_word(0, 0, 0, 100)
    outputs = run(model, [lanes((16, 0)), beat(dpd.OP_THR_WRITE, 0, 4, 1), lanes((16, 0))])
    assert dpd.unpack_sample(outputs[dpd.LATENCY].data)[:2] == [(0, 0), (0, 0)]
    after = dpd.unpack_sample(outputs[dpd.LATENCY + 2].data)
    assert after[0][0] > 0
    assert after[1][1] > 0


def test_malformed_beats_dropped():
    model, _ = configured()
    before = [list(path) for path in model.thresholds]
    outputs = run(model, [beat(0, 0, 3, 7), beat(5, 0, 3, 7),
                          beat(dpd.OP_THR_WRITE, 0, 0xFF, 7),
                          beat(dpd.OP_THR_READ, 0, 0x0F),
                          beat(dpd.OP_COEF_WRITE, 0, 3, 7, pair=1),
                          beat(dpd.OP_COEF_READ, 0, 3, pair=1),
                          (1, 0, 1, beat(dpd.OP_THR_WRITE, 0, 3, 7))])
    assert model.thresholds == before
    assert model.words[0][0][3] == UNITY
    assert not any(item.valid for item in outputs)


# Resets

def test_release_window_drops_two_beats():
    model, _ = configured()
    run(model, [(0, 0, 0, 0), (0, 0, 0, 0)], extra=0)
    outputs = run(model, [beat(dpd.OP_THR_READ, 0, 0), beat(dpd.OP_THR_READ, 0, 1),
                          beat(dpd.OP_THR_READ, 0, 2)])
    assert [item.valid for item in outputs[dpd.LATENCY:dpd.LATENCY + 3]] == [0, 0, 1]
    assert outputs[dpd.LATENCY + 2].data & 0xFFF == 300


def test_short_reset_rejected():
    model, _ = configured()
    model.step(0, 0, 0, 0)
    with pytest.raises(ValueError):
        model.step(1, 0, 0, 0)


def test_reset_drops_beats_in_flight_and_keeps_configuration():
    model, _ = configured()
    outputs = run(model, [beat(dpd.OP_THR_READ, 0, 0), lanes((16, 0)),
                          (0, 1, 0, 0), (0, 1, 0, 0), None, None,
                          beat(dpd.OP_THR_READ, 0, 0)])
    assert [index for index, item in enumerate(outputs) if item.valid] == [6 + dpd.LATENCY]
    assert all(item.check for item in outputs)


def test_write_in_flight_becomes_unknown():
    for distance in range(1, 17):
        model, _ = configured()
        steps = [beat(dpd.OP_COEF_WRITE, 2, 0x44, 1), beat(dpd.OP_THR_WRITE, 2, 6, 9)]
        steps += [None] * (distance - 1)
        run(model, steps + [(0, 0, 0, 0), (0, 0, 0, 0)], extra=0)
        coefficient_lost = model.words[2][0][0x44] is None
        threshold_lost = model.thresholds[2][6] is None
        assert coefficient_lost == (distance + 1 <= dpd.COEF_WRITE_DELAY)
        assert threshold_lost == (distance <= dpd.THR_WRITE_DELAY)


def test_unknown_state_is_not_checked():
    model = dpd.DpdModel()
    outputs = run(model, [(0, 0, 0, 0)] * 4 + [None, None, lanes((5, 5)),
                                               beat(dpd.OP_THR_READ, 0, 0)])
    assert not outputs[0].check
    assert all(item.check for item in outputs[1:-2])
    assert not outputs[-2].check
    assert not outputs[-1].check


def test_three_taps():
    model, _ = configured(taps=3, word0=dpd.pack_word(0, 0, 16, 0), word1=ZERO)
    outputs = run(model, [beat(dpd.OP_COEF_READ, 0, 0, pair=1), lanes((0, 0)),
                          lanes((0, 0)), lanes((0, 0))])
    assert outputs[dpd.LATENCY].data & ((1 << 96) - 1) == dpd.pack_word(0, 0, 16, 0)
    values = [dpd.unpack_sample(outputs[dpd.LATENCY + k].data)[0] for k in (1, 2, 3)]
    assert values[0] != values[2]
    assert values[1] == values[0]


# Generator checks

def test_verify_rejects_undetermined_line():
    gen_cases.verify([dpd.Expect(True, 1, 0, 5)])
    with pytest.raises(ValueError):
        gen_cases.verify([dpd.Expect(True, 1, 0, None)])
    with pytest.raises(ValueError):
        gen_cases.verify([dpd.Expect(True, 0, 0, 5)])


def test_generated_files_match_generator(tmp_path):
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    gen_cases.generate(tmp_path)
    for path in sorted(tmp_path.iterdir()):
        committed = folder / path.name
        assert committed.exists(), f"{committed} is missing"
        assert committed.read_text() == path.read_text(), f"{committed} is stale"
        lines = path.read_text().splitlines()
        assert lines[0] == gen_cases.HEADER_LINE
        assert all(len(line) == 33 for line in lines[1:])
