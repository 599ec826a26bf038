import numpy as np
import pytest

from model import corrector, lms, npll, tone_check

ALLOWED = [b for b in range(128, 641) if npll.tone_allowed(b)]


# TONE RULE

def test_tone_rule_bins():
    assert len(ALLOWED) == 170
    assert npll.tone_allowed(149)
    for refused in (127, 128, 150, 384, 641, 643):
        assert not npll.tone_allowed(refused)


def test_allowed_bins_have_no_cross_terms():
    for b in ALLOWED[::7]:
        ratios, _ = tone_check.cross_terms(b)
        assert ratios.max() < 1e-9, b
        ratios, _ = tone_check.cross_terms(b, hardware=True)
        assert ratios.max() < 1e-9, b


@pytest.mark.parametrize("tone_bin, harmonic, signal, at_least", [
    (384, 3, 1, 1.0),    # 318.75 MHz folded to 106.25 MHz: 3rd harmonic on the fundamental
    (384, 4, 0, 1.0),    # and the 4th at DC
    (144, 3, 1, 0.1),    # 39.8 MHz: 11th harmonic of the 3rd replica on the fundamental
    (192, 3, 1, 0.2),
])
def test_refused_bins_fold(tone_bin, harmonic, signal, at_least):
    ratios, where = tone_check.cross_terms(tone_bin)
    row = tone_check.HARMONICS.index(harmonic)
    assert ratios[row] > at_least
    assert where[row] == signal


# REPLICAS

def test_replica_signs_match_cosines():
    theta = np.linspace(0, 2 * np.pi, 20000, endpoint=False) + 1e-4
    u = np.round(8192 * np.cos(theta)).astype(np.int64)
    w = np.round(8192 * np.sin(theta)).astype(np.int64)
    for h, sign in zip((2, 3, 4), npll.replica_signs(u, w)):
        ideal = np.cos(h * theta)
        clear = np.abs(ideal) > 2e-3
        assert np.array_equal(sign[clear], ideal[clear] > 0), h


# OSCILLATOR AND LOOP

def test_register_values_for_bin_149():
    assert npll.osc_k(149) == 0x1A3D
    assert npll.osc_q(149) == 0x0508
    assert npll.PLL_GAIN_RESET == 0x000C0B08
    assert lms.LMS_CFG_RESET == 0x204


def test_lock_every_allowed_bin_full_scale():
    bins = np.repeat(ALLOWED, 6)
    phases = np.tile(np.linspace(0, 2 * np.pi, 6, endpoint=False) + 0.01, len(ALLOWED))
    first = npll.lock_steps(bins, phases, 2047, steps=3 * npll.WINDOW)
    assert (first > 0).all()
    assert first.max() <= 2 * npll.WINDOW + npll.LOCK_VISIBLE - 1
    assert npll.lock_cycles(first.max()) <= 4100


def test_lock_lower_amplitude():
    bins = np.repeat(ALLOWED[::5], 4)
    phases = np.tile([0.5, 2.0, 3.15, 5.0], len(ALLOWED[::5]))
    first = npll.lock_steps(bins, phases, 1000, steps=6 * npll.WINDOW)
    assert (first > 0).all()
    assert first.max() <= 5 * npll.WINDOW + npll.LOCK_VISIBLE - 1


def test_lock_lost_within_two_windows():
    pll = npll.Pll(npll.osc_k(149), npll.osc_q(149))
    x = npll.tone(149, 4000, 2047, 1.0)
    for value in x:
        pll.step(int(value))
    assert pll.locked
    for m in range(2 * npll.WINDOW):
        pll.step(0)
        if not pll.locked:
            break
    assert not pll.locked


def test_amplitude_band_over_a_million_steps():
    """Tone frequency wanders by +-0.4 bin and carries noise, so k moves and dithers every step."""
    tone_bin = 149
    steps = 1_000_000
    rng = np.random.default_rng(5)
    offset = 0.4 * np.sin(2 * np.pi * np.arange(steps) / 200_000)
    theta = np.cumsum(2 * np.pi * (tone_bin + offset) / npll.BINS)
    x = np.clip(np.round(1800 * np.cos(theta) + rng.normal(0, 2, steps)), -2048, 2047).astype(int).tolist()
    pll = npll.Pll(npll.osc_k(tone_bin), npll.osc_q(tone_bin))
    low = high = None
    codes = set()
    for m, value in enumerate(x):
        pll.step(value)
        if m % npll.AMP_BLOCK == npll.AMP_BLOCK - 1 and m > 64:
            power = pll.last_power
            low = power if low is None else min(low, power)
            high = power if high is None else max(high, power)
            codes.add(pll.k)
    amplitude_low = np.sqrt(low * 1024 / npll.AMP_BLOCK)
    amplitude_high = np.sqrt(high * 1024 / npll.AMP_BLOCK)
    assert pll.locked
    assert len(codes) > 20
    assert 8192 * 0.98 < amplitude_low and amplitude_high < 8192 * 1.02


# LMS

def test_update_sign_and_scale():
    coef_w = 18
    shift = lms.update_shift(lms.RESET_WIN, lms.RESET_MU, coef_w)
    assert shift == 9
    a = corrector.identity_set(coef_w)
    new = lms.update(a, [0, 3 << shift, -(5 << shift)], lms.RESET_WIN, lms.RESET_MU, coef_w)
    assert new == (0, 1 << 16, 0, -3, 5)
    big = lms.update(a, [1 << 35, 0, 0], 15, 0, coef_w)
    assert big[2] == -(1 << 17)


def test_lms_removes_third_harmonic():
    history, y, count = lms.closed_loop(149, 60_000, 1800, {3: 20}, win=6, mu=1)
    rho = 1800 / 2048
    expected = -(20 / 2048) / rho ** 3 * (1 << 16)
    assert count > 50
    assert abs(history[-1][3] - expected) < 0.2 * abs(expected)
    assert abs(history[-1][2]) < 150 and abs(history[-1][4]) < 150
    assert lms.harmonic_level(y, 149, 3) < 0.1 * lms.harmonic_level(y[:npll.BINS], 149, 3)


def test_refused_tone_does_not_adapt():
    history, _, count = lms.closed_loop(192, 20_000, 1800, {3: 20})
    assert count == 0 and history == [corrector.identity_set(18)]
    history, _, count = lms.closed_loop(192, 20_000, 1800, {3: 20}, obey_rule=False)
    assert history[-1][3] < -10_000


@pytest.mark.parametrize("written_after", [100, 30])
def test_cfg_write_opens_a_full_window(written_after):
    # A write lands between strobes, after the update of any window that ended before it.
    rng = np.random.default_rng(written_after)
    samples = [int(value) for value in rng.integers(-8000, 8000, written_after + 64)]
    signs = rng.integers(0, 2, (written_after + 64, 3)).astype(bool)
    model = lms.Lms(win=4, mu=2)
    for m in range(written_after):
        assert not model.strobe(samples[m], signs[m])
    model.write_cfg(2, 2)
    for m in range(written_after, written_after + 63):
        assert not model.strobe(samples[m], signs[m])
    assert model.strobe(samples[-1], signs[-1])
    window = range(written_after, written_after + 64)
    sums = [sum(samples[m] if signs[m][row] else -samples[m] for m in window) for row in range(3)]
    identity = corrector.identity_set(18)
    assert model.a == lms.update(identity, sums, 2, 2)
    assert model.a != lms.update(identity, sums, 4, 2)
    assert model.count == 1
