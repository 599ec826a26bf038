import itertools
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import corrector as m  # noqa: E402

WIDTHS = list(m.COEF_W_RANGE)
ALL_X = np.arange(-(1 << 11), 1 << 11, dtype=np.int64)


def corner_values(coef_w):
    return (-(1 << (coef_w - 1)), (1 << (coef_w - 1)) - 1)


# ARITHMETIC

@pytest.mark.parametrize("coef_w", WIDTHS)
def test_identity_gives_sixteen_x(coef_w):
    y = m.correct(ALL_X, m.identity_set(coef_w), coef_w)
    assert np.array_equal(y, 16 * ALL_X)


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_identity_is_its_own_conversion(coef_w):
    assert m.to_power_series(m.identity_set(coef_w), coef_w) == m.identity_set(coef_w)


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_saturation_at_both_ends(coef_w):
    low, high = corner_values(coef_w)
    # c0 alone sits at the coefficient limits, about +-2.0, far outside the output range
    assert m.correct(0, (high, 0, 0, 0, 0), coef_w) == 32767
    assert m.correct(0, (low, 0, 0, 0, 0), coef_w) == -32768
    # largest gain on full-scale codes
    big = (0, high, 0, 0, 0)
    assert m.correct(2047, big, coef_w) == 32767
    assert m.correct(-2048, big, coef_w) == -32768
    # just inside the output range nothing clips
    f = m.fraction_bits(coef_w)
    edge = (1 << f) - (1 << max(f - 15, 0))
    assert m.correct(0, (edge, 0, 0, 0, 0), coef_w) == (32767 if f >= 15 else 32766)
    assert m.correct(0, (-(1 << f), 0, 0, 0, 0), coef_w) == -32768


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_rounding_is_half_up(coef_w):
    f = m.fraction_bits(coef_w)
    if f <= 15:
        pytest.skip("no rounding in the last step at this width")
    half = 1 << (f - 16)
    lsb = 1 << (f - 15)
    assert m.correct(0, (half, 0, 0, 0, 0), coef_w) == 1
    assert m.correct(0, (half - 1, 0, 0, 0, 0), coef_w) == 0
    assert m.correct(0, (-half, 0, 0, 0, 0), coef_w) == 0
    assert m.correct(0, (-half - 1, 0, 0, 0, 0), coef_w) == -1
    assert m.correct(0, (3 * lsb // 2, 0, 0, 0, 0), coef_w) == 2


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_horner_bound(coef_w):
    # For a fixed x every t is monotone in every coefficient, so the corners of the set
    # and every code together give the extremes of t1 to t4.
    f = m.fraction_bits(coef_w)
    acc_half = 1 << (m.accumulator_width(coef_w) - 1)
    worst = 0
    for c in itertools.product(corner_values(coef_w), repeat=5):
        _, trace = m.correct(ALL_X, c, coef_w, trace=True)
        for t in trace:
            assert np.all(t < acc_half) and np.all(t >= -acc_half)
        worst = max(worst, int(np.max(np.abs(trace[3]))))
    assert worst < 10 * (1 << f)
    assert worst > 9 * (1 << f)


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_numpy_matches_scalar(coef_w):
    rng = np.random.default_rng(coef_w)
    for _ in range(20):
        c = m.random_set(rng, coef_w)
        x = rng.integers(-2048, 2048, 64)
        vector = m.correct(x, c, coef_w)
        assert [int(v) for v in vector] == [m.correct(int(v), c, coef_w) for v in x]


def test_known_values():
    # c = 0.5 + 0.25 x^2 at W = 18, x = 0.5: y = 0.5625 at scale 2^15
    one = 1 << 16
    c = (one // 2, 0, one // 4, 0, 0)
    assert m.correct(1024, c, 18) == 18432
    # c4 = 1.0 alone: x^4 with x = -0.75 gives 0.31640625
    assert m.correct(-1536, (0, 0, 0, 0, one), 18) == 10368


def test_width_range_is_enforced():
    with pytest.raises(ValueError):
        m.fraction_bits(15)
    with pytest.raises(ValueError):
        m.fraction_bits(21)


# CONVERSION

@pytest.mark.parametrize("coef_w", WIDTHS)
def test_conversion_matches_chebyshev(coef_w):
    # c0 + c1 u + .. + c4 u^4 must equal a0 T0(u) + .. + a4 T4(u) where nothing saturates
    rng = np.random.default_rng(7 + coef_w)
    limit = 1 << (coef_w - 5)
    for _ in range(200):
        a = tuple(int(v) for v in rng.integers(-limit, limit, 5))
        c = m.to_power_series(a, coef_w)
        expect = (a[0] - a[2] + a[4], a[1] - 3 * a[3], 2 * a[2] - 8 * a[4], 4 * a[3], 8 * a[4])
        assert c == expect
        for u in (-1.0, -0.3, 0.0, 0.6, 1.0):
            power = sum(c[j] * u ** j for j in range(5))
            cheb = sum(a[j] * np.polynomial.chebyshev.chebval(u, [0] * j + [1]) for j in range(5))
            assert power == pytest.approx(cheb, abs=1e-6)


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_conversion_saturates(coef_w):
    low, high = corner_values(coef_w)
    c = m.to_power_series((high, high, low, high, high), coef_w)
    assert c == (high, low, low, high, high)
    c = m.to_power_series((low, low, high, low, low), coef_w)
    assert c == (low, high, high, low, low)


@pytest.mark.parametrize("coef_w", WIDTHS)
def test_pack_round_trip(coef_w):
    rng = np.random.default_rng(coef_w)
    for _ in range(50):
        c = m.random_set(rng, coef_w)
        word = m.pack_set(c, coef_w)
        assert word < (1 << (5 * coef_w))
        assert m.unpack_set(word, coef_w) == c
    assert m.pack_set(m.identity_set(coef_w), coef_w) == 1 << (coef_w + coef_w - 2)


# PIPELINED SWAP

def swap_stream(coef_w, cycles, swaps, seed, reset_cycles=()):
    rng = np.random.default_rng(seed)
    sets = [m.identity_set(coef_w)] + [m.random_set(rng, coef_w) for _ in swaps]
    data = [list(rng.integers(-2048, 2048, m.LANES)) for _ in range(cycles)]
    valid = [bool(v) for v in rng.integers(0, 2, cycles)]
    swap_go = [False] * cycles
    shadow = [sets[0]] * cycles
    shadow_id = [0] * cycles
    for index, g in enumerate(sorted(swaps), start=1):
        swap_go[g] = True
        for n in range(max(g - 2, 0), cycles):
            shadow[n] = sets[index]
            shadow_id[n] = index
    reset = [n in reset_cycles for n in range(cycles)]
    return sets, data, valid, swap_go, shadow, shadow_id, reset


@pytest.mark.parametrize("coef_w", [16, 18, 20])
@pytest.mark.parametrize("offset", range(0, 16))
def test_swap_at_each_offset(coef_w, offset):
    cycles = 48
    g = 12 + offset
    sets, data, valid, swap_go, shadow, shadow_id, _ = swap_stream(coef_w, cycles, [g], offset)
    # the old set is the identity that every copy starts from
    shadow_id = ["identity" if i == 0 else "new" for i in shadow_id]
    out_data, out_valid, out_sources = m.SwapPipeline(coef_w).run(data, valid, swap_go, shadow,
                                                                  shadow_id=shadow_id)
    expected = m.set_sources(cycles, [g])
    switches = 0
    previous = None
    for n in range(m.LATENCY - 1, cycles):
        k = n - (m.LATENCY - 1)
        sources = set(out_sources[n])
        assert len(sources) == 1, f"sample {k} mixes {out_sources[n]}"
        source = sources.pop()
        assert (source == "new") == (expected[k] == 1)
        use = sets[1] if source == "new" else sets[0]
        assert out_data[n] == [m.correct(int(x), use, coef_w) for x in data[k]]
        assert out_valid[n] == valid[k]
        if previous is not None and source != previous:
            switches += 1
        previous = source
    assert switches == 1


def test_two_swaps_eight_apart():
    coef_w = 18
    cycles = 60
    swaps = [14, 14 + m.SWAP_HOLD]
    sets, data, valid, swap_go, shadow, shadow_id, _ = swap_stream(coef_w, cycles, swaps, 3)
    # shadow changes for the second swap only after the first has finished (8 cycles)
    for n in range(cycles):
        if swaps[0] <= n < swaps[1]:
            shadow[n] = sets[1]
            shadow_id[n] = 1
    out_data, _, out_sources = m.SwapPipeline(coef_w).run(data, valid, swap_go, shadow,
                                                          shadow_id=shadow_id)
    expected = m.set_sources(cycles, swaps)
    for n in range(m.LATENCY - 1, cycles):
        k = n - (m.LATENCY - 1)
        sources = set(out_sources[n])
        assert len(sources) == 1
        source = sources.pop()
        assert source == (expected[k] if expected[k] else "identity")
        assert out_data[n] == [m.correct(int(x), sets[expected[k]], coef_w) for x in data[k]]


@pytest.mark.parametrize("reset_offset", range(0, 9))
def test_reset_during_swap_gives_identity(reset_offset):
    coef_w = 18
    cycles = 50
    g = 12
    reset_cycle = g + reset_offset
    sets, data, valid, swap_go, shadow, shadow_id, reset = swap_stream(
        coef_w, cycles, [g], 11, reset_cycles=(reset_cycle,))
    out_data, out_valid, out_sources = m.SwapPipeline(coef_w).run(data, valid, swap_go, shadow,
                                                                  reset=reset, shadow_id=shadow_id)
    # every sample that reads its first coefficient after the reset edge is corrected by the identity
    for n in range(m.LATENCY - 1, cycles):
        k = n - (m.LATENCY - 1)
        if k >= reset_cycle:
            assert set(out_sources[n]) == {"identity"}
            assert out_data[n] == [16 * int(x) for x in data[k]]
        if reset_cycle - (m.LATENCY - 2) <= k <= reset_cycle + 1:
            assert not out_valid[n]
