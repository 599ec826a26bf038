import numpy as np
import pytest

from model import corrector, lms, npll, tone_check

ALLOWED = [b for b in range(128, 641) if npll.tone_allowed(b)]


# TONE RULE

def test_tone_rule_bins():
    assert len(ALLOWED) == 155
    assert npll.tone_allowed(149)
    for refused in (127, 128, 150, 384, 641, 643):
        assert not npll.tone_allowed(refused)


def test_fold_guard_refuses_fifteen_coprime_bins():
    coprime = [b for b in range(128, 641) if b % 2 and b % 3]
    guarded = [b for b in coprime if not npll.tone_allowed(b)]
    assert guarded == [305, 307, 383, 385, 499, 503, 505, 509, 511, 515, 517, 521, 523, 613, 617]
    assert npll.fold_distance(307, 5) == 1     # 5 x 307 = 1535: the 4th harmonic one bin from the tone's image
    assert npll.fold_distance(383, 4) == 4     # 4 x 383 = 1532: the 3rd harmonic four bins from the image
    assert npll.fold_distance(521, 3) == 27    # 3 x 521 = 1563: the 2nd harmonic 27 bins from the image
    for k, guard in npll.FOLD_GUARD.items():
        assert min(npll.fold_distance(b, k) for b in ALLOWED) > guard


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
    assert count > 40
    assert abs(history[-1][3] - expected) < 0.2 * abs(expected)
    assert abs(history[-1][2]) < 150 and abs(history[-1][4]) < 150
    assert lms.harmonic_level(y, 149, 3) < 0.1 * lms.harmonic_level(y[:npll.BINS], 149, 3)


def test_refused_tone_does_not_adapt():
    history, _, count = lms.closed_loop(192, 20_000, 1800, {3: 20})
    assert count == 0 and history == [corrector.identity_set(18)]


@pytest.mark.parametrize("written_after", [100, 30])
def test_cfg_write_opens_a_full_window(written_after):
    # A write lands between strobes, after the update of any window that ended before it.
    rng = np.random.default_rng(written_after)
    samples = [int(value) for value in rng.integers(-8000, 8000, written_after + 64)]
    signs = rng.integers(0, 2, (written_after + 64, 3)).astype(bool)
    model = lms.Lms(win=4, mu=2)
    model.warm = 0
    for m in range(written_after):
        assert not model.strobe(samples[m], signs[m], 0)
    model.write_cfg(2, 2)
    for m in range(written_after, written_after + 63):
        assert not model.strobe(samples[m], signs[m], 0)
    assert model.strobe(samples[-1], signs[-1], 0)
    window = range(written_after, written_after + 64)
    sums = [sum(samples[m] if signs[m][row] else -samples[m] for m in window) for row in range(3)]
    identity = corrector.identity_set(18)
    assert model.a == lms.update(identity, sums, 2, 2)
    assert model.a != lms.update(identity, sums, 4, 2)
    assert model.count == 1


# FUNDAMENTAL CANCELLER

def test_canceller_takes_out_the_fundamental():
    # A pure tone of 28,800 codes of y against u of amplitude 2^13: alpha reaches it within a few windows.
    model = lms.Lms(win=6, mu=1, coef_w=20)
    theta = 2 * np.pi * 149 * np.arange(12 * 1024) / npll.BINS + 0.7
    y = np.round(28_800 * np.cos(theta)).astype(np.int64)
    u_ref = np.round(8192 * np.cos(theta)).astype(np.int64) >> 4
    alphas = []
    for m in range(len(y)):
        if model.strobe(int(y[m]), (True, True, True), int(u_ref[m])):
            alphas.append(model.alpha)
    assert len(alphas) == 12
    assert abs(alphas[5] - 28_800) < 0.02 * 28_800
    assert abs(alphas[-1] - 28_800) < 0.003 * 28_800
    assert lms.residual(28_800, alphas[-1], 512) == 28_800 - (((alphas[-1] >> 4) * 512) >> 5)
    assert lms.residual(-32_768, 32_767, 4095) == -32_768


def test_canceller_restarts_when_stopped():
    model = lms.Lms(win=4, mu=2)
    model.alpha = 1234
    model.stop()
    assert model.alpha == 0 and model.strobes == 0


# PROGRAMMING EXAMPLE
# The note's example (A = 1800, a 3rd harmonic of 20 codes, WIN 6, MU 1) at COEF_W = 20. On an allowed
# bin ORTH3 settles within 7% of the first-order equilibrium over updates 47 to 76, ORTH2 and ORTH4 stay
# within 100 codes of 0, the 3rd harmonic falls 20 dB and no harmonic is added. Bins 307 and 383 are
# refused, and nothing adapts there.
EXAMPLE_EQUILIBRIUM = -(20 / 2048) / (1800 / 2048) ** 3 * (1 << 18)


def example_run(tone_bin, phase, win=6, updates=76):
    steps = (4 * npll.WINDOW + lms.WARM_WINDOWS * ((1 << (win + 4)) + lms.WARM_GAP_STEPS)
             + (updates + 1) * ((1 << (win + 4)) + lms.GAP_STEPS) + 8 * npll.BINS)
    return lms.closed_loop(tone_bin, steps, 1800, {3: 20}, win=win, mu=1, coef_w=20, phase=phase)


@pytest.mark.parametrize("tone_bin, phase, win", [
    (149, 0.3, 6), (149, 1.9, 6), (149, 3.5, 6), (149, 5.1, 6),
    (389, 0.3, 6), (389, 1.9, 6), (389, 3.5, 6), (389, 5.1, 6),
    (149, 1.9, 8), (389, 3.5, 8),
])
def test_programming_example_settles(tone_bin, phase, win):
    history, y, count = example_run(tone_bin, phase, win)
    assert count >= 76
    settled = np.array(history[47:77])
    assert abs(settled[:, 3].mean() / EXAMPLE_EQUILIBRIUM - 1) < 0.07
    assert np.abs(settled[:, 2]).max() <= 100 and np.abs(settled[:, 4]).max() <= 100
    assert lms.harmonic_level(y, tone_bin, 3, phase) < 32
    assert lms.harmonic_level(y, tone_bin, 2, phase) < 16
    assert lms.harmonic_level(y, tone_bin, 4, phase) < 16


@pytest.mark.parametrize("tone_bin, phase", [(307, 0.3), (307, 3.5), (383, 1.9), (383, 5.1), (521, 1.3)])
def test_programming_example_refused(tone_bin, phase):
    history, y, count = example_run(tone_bin, phase, updates=8)
    assert count == 0 and history == [corrector.identity_set(20)]
    assert abs(lms.harmonic_level(y, tone_bin, 3, phase) - 320) < 2


def test_restart_from_an_adapted_set():
    # The canceller starts again from 0 and steps alone for eight windows, so the set stays where it was.
    history, _, _ = example_run(461, 0.3)
    adapted = history[-1]
    steps = 4 * npll.WINDOW + 28 * ((1 << 10) + lms.GAP_STEPS) + 8 * npll.BINS
    again, y, count = lms.closed_loop(461, steps, 1800, {3: 20}, win=6, mu=1, coef_w=20, phase=1.3,
                                      start_set=adapted)
    assert count >= 10
    assert max(abs(a[3] - adapted[3]) for a in again) < 0.02 * abs(EXAMPLE_EQUILIBRIUM)
    assert lms.harmonic_level(y, 461, 3, 1.3) < 32


def test_warm_windows_step_alpha_alone():
    model = lms.Lms(win=2, mu=2, coef_w=20)
    results = [model.strobe(1000, (True, False, True), 512) for _ in range(9 * 64)]
    assert results.count("warm") == lms.WARM_WINDOWS and results.count(True) == 1
    assert model.count == 1 and model.alpha > 0
