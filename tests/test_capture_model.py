import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import capture as cap  # noqa: E402
from model import corrector as m  # noqa: E402

ARM = 40
EXTREMES = [-2048, -1, 0, 2047]
RANDOM_SET = (3000, 120000, -40000, 12000, -9000)


def stream(seed, stalls, cycles=None):
    """Random groups, with valid held high or about one group in three stalled.

    With stalls, smp_trig is also raised on stalled groups, which must not count.
    """
    rng = np.random.default_rng(seed)
    if cycles is None:
        cycles = ARM + (3400 if stalls else 2200)
    data = rng.integers(-2048, 2048, (cycles, m.LANES))
    if stalls:
        valid = rng.random(cycles) < 0.7
        trig = ~valid & (rng.random(cycles) < 0.5)
    else:
        valid = np.ones(cycles, dtype=bool)
        trig = np.zeros(cycles, dtype=bool)
    return data, valid, trig


def pulse(trig, cycle, valid):
    trig[cycle] = True
    valid[cycle] = True


def valid_from(valid, start, count=cap.WORDS):
    return list(np.flatnonzero(valid[start:])[:count] + start)


def valid_between(valid, first, last):
    return int(np.count_nonzero(valid[first:last + 1]))


def pack(lanes):
    return sum((int(y) % (1 << 16)) << (16 * lane) for lane, y in enumerate(lanes))


def raw_words(data, groups):
    return [pack(data[k]) for k in groups]


def corrected_words(data, groups, c=None):
    c = m.identity_set() if c is None else c
    return [pack(y) for y in m.correct(data[groups], c)]


def correction_of(raw, c=None):
    c = m.identity_set() if c is None else c
    codes = np.array([m.unpack_group(word, 16) for word in raw], dtype=np.int64)
    return [pack(y) for y in m.correct(codes, c)]


# TRIGGERED BY SMP_TRIG

@pytest.mark.parametrize("stalls", [False, True])
def test_raw_capture_from_trigger(stalls):
    data, valid, trig = stream(1, stalls)
    first = ARM + 5
    pulse(trig, first, valid)
    pulse(trig, first + 100, valid)
    data[first] = EXTREMES
    result = cap.run(valid, data, trig, arm=[ARM])

    assert result.words[0] == 0x07FF_0000_FFFF_F800
    assert result.words == raw_words(data, valid_from(valid, first))
    assert result.count == 0x800
    assert result.done


@pytest.mark.parametrize("stalls", [False, True])
@pytest.mark.parametrize("c", [None, RANDOM_SET], ids=["identity", "random"])
def test_corrected_capture_holds_correction_of_raw(stalls, c):
    data, valid, trig = stream(2, stalls)
    first = ARM + 5
    pulse(trig, first, valid)
    data[first] = EXTREMES
    raw = cap.run(valid, data, trig, arm=[ARM], cap_src=0)
    corrected = cap.run(valid, data, trig, arm=[ARM], cap_src=1, c=c)

    assert corrected.count == cap.WORDS and corrected.done
    assert corrected.words == correction_of(raw.words, c)
    assert corrected.words == corrected_words(data, valid_from(valid, first), c)
    if c is None:
        assert m.unpack_group(corrected.words[0], 16) == [16 * x for x in EXTREMES]
        assert all(m.unpack_group(y, 16) == [16 * x for x in m.unpack_group(w, 16)]
                   for y, w in zip(corrected.words, raw.words))


@pytest.mark.parametrize("stalls", [False, True])
@pytest.mark.parametrize("offset", range(-14, 2))
def test_trigger_window_before_arm(stalls, offset):
    data, valid, trig = stream(100 + offset, stalls)
    early = ARM + offset
    late = ARM + 6
    pulse(trig, early, valid)
    pulse(trig, late, valid)
    raw = cap.run(valid, data, trig, arm=[ARM], cap_src=0)
    corrected = cap.run(valid, data, trig, arm=[ARM], cap_src=1)

    raw_first = early if offset >= -1 else late
    corrected_first = early if offset >= -11 else late
    assert raw.words == raw_words(data, valid_from(valid, raw_first))
    assert corrected.words == corrected_words(data, valid_from(valid, corrected_first))
    if not -11 <= offset <= -2:
        assert corrected.words == correction_of(raw.words)


# TRIGGERED BY CMD.CAP_TRIG

@pytest.mark.parametrize("stalls", [False, True])
@pytest.mark.parametrize("delay", [0, 7])
def test_command_trigger_offset(stalls, delay):
    data, valid, trig = stream(3 + delay, stalls)
    command = ARM + delay
    raw = cap.run(valid, data, trig, arm=[ARM], cap_trig=[command], cap_src=0)
    corrected = cap.run(valid, data, trig, arm=[ARM], cap_trig=[command], cap_src=1)

    assert raw.words == raw_words(data, valid_from(valid, command - 1))
    assert corrected.words == corrected_words(data, valid_from(valid, command - 11))
    offset = valid_between(valid, command - 11, command - 2)
    if not stalls:
        assert offset == 10
    assert corrected.words[offset:] == correction_of(raw.words[:cap.WORDS - offset])


@pytest.mark.parametrize("stalls", [False, True])
def test_command_trigger_then_abort(stalls):
    data, valid, trig = stream(4, stalls)
    command = ARM + 3
    stop = command + 700
    raw = cap.run(valid, data, trig, arm=[ARM], cap_trig=[command], abort=[stop], cap_src=0)
    corrected = cap.run(valid, data, trig, arm=[ARM], cap_trig=[command], abort=[stop], cap_src=1)

    assert raw.count == valid_between(valid, command - 1, stop - 3)
    assert corrected.count == valid_between(valid, command - 11, stop - 13)
    assert raw.words == raw_words(data, valid_from(valid, command - 1, raw.count))
    corrected_groups = valid_from(valid, command - 11, corrected.count)
    assert corrected.words == corrected_words(data, corrected_groups)
    if not stalls:
        assert raw.count == corrected.count == stop - command - 1
    assert not raw.done and not corrected.done


# ABORT

@pytest.mark.parametrize("stalls", [False, True])
def test_abort_after_same_trigger(stalls):
    data, valid, trig = stream(5, stalls)
    first = ARM + 3
    stop = first + 500
    pulse(trig, first, valid)
    raw = cap.run(valid, data, trig, arm=[ARM], abort=[stop], cap_src=0)
    corrected = cap.run(valid, data, trig, arm=[ARM], abort=[stop], cap_src=1)

    assert raw.count == valid_between(valid, first, stop - 3)
    assert raw.count - corrected.count == valid_between(valid, stop - 12, stop - 3)
    if not stalls:
        assert (raw.count, corrected.count) == (stop - first - 2, stop - first - 12)
    assert raw.words == raw_words(data, valid_from(valid, first, raw.count))
    assert corrected.words == correction_of(raw.words[:corrected.count])
    assert not raw.done and not corrected.done


@pytest.mark.parametrize("source", [0, 1])
def test_abort_with_accepted_arm(source):
    data, valid, trig = stream(6, False)
    pulse(trig, ARM + 5, valid)
    again = ARM + cap.WORDS + 100
    pulse(trig, again + 20, valid)
    result = cap.run(valid, data, trig, arm=[ARM, again], abort=[again], cap_src=source)

    assert result.count == 0
    assert not result.done


# SOURCE AND ARM

@pytest.mark.parametrize("source", [0, 1])
@pytest.mark.parametrize("change", [1, 30, 900])
def test_source_taken_at_arm(source, change):
    data, valid, trig = stream(7, True)
    pulse(trig, ARM + 20, valid)
    cycles = len(valid) + cap.STAGE[1]
    ctrl = [1 - source] * cycles
    ctrl[ARM - 3:ARM + change] = [source] * (change + 3)
    moved = cap.run(valid, data, trig, arm=[ARM], cap_src=ctrl)
    fixed = cap.run(valid, data, trig, arm=[ARM], cap_src=source)

    assert moved == fixed
    assert moved.done


def test_arm_ignored_while_busy():
    data, valid, trig = stream(8, True)
    first = ARM + 20
    pulse(trig, first, valid)
    ctrl = [0] * (ARM + 1) + [1] * (len(valid) + cap.STAGE[1])
    again = [ARM + 5, first + 2, first + 600]
    result = cap.run(valid, data, trig, arm=[ARM] + again, cap_src=ctrl)

    assert result.words == raw_words(data, valid_from(valid, first))
    assert result.done
