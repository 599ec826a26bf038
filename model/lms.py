import numpy as np

from model import corrector
from model.npll import Pll, osc_k, osc_q, tone_allowed, BINS

# SIZES
ACC_W = 36                   # 16-bit sample times 2^19 strobes, with sign
HARMONICS = (2, 3, 4)
RESET_WIN = 4
RESET_MU = 2
LMS_CFG_RESET = RESET_WIN | (RESET_MU << 8)
SAMPLE_W = 16
ALPHA_DROP = 4               # the product takes alpha >> 4, to 16 codes
REF_SHIFT = 5                # (alpha >> 4) * (u >> 4) >> 5 is about alpha * u / 2^13
FUND_W = 17
SETTLE_CYCLES = 16           # after ACTIVE_CURRENT, before a window starts
GAP_STEPS = 14               # write-back, swap and settling, with the write-back acknowledged after 3 cycles
WARM_WINDOWS = 8             # windows that step alpha alone at the start of each run
WARM_GAP_STEPS = 9           # UPDATE, IDLE and SETTLE after a window that steps alpha alone


def window_length(win):
    return 1 << (win + 4)


def update_shift(win, mu, coef_w=18):
    return win + 4 + mu + 15 - corrector.fraction_bits(coef_w)


def update(a, accumulators, win, mu, coef_w=18):
    """New orthogonal set after one window: a_h - round(acc_h / 2^shift) for h = 2, 3, 4, saturated."""
    shift = update_shift(win, mu, coef_w)
    result = list(a)
    for h, acc in zip(HARMONICS, accumulators):
        delta = corrector.saturate((acc + (1 << (shift - 1))) >> shift, coef_w + 1)
        result[h] = corrector.saturate(result[h] - delta, coef_w)
    return tuple(result)


def update_alpha(alpha, accumulator, win):
    """Canceller amplitude after one window: alpha plus the window mean of the residual against sign(u)."""
    shift = win + 4
    return corrector.saturate(alpha + ((accumulator + (1 << (shift - 1))) >> shift), SAMPLE_W)


def residual(y, alpha, u_ref):
    """The corrected sample less the canceller's fundamental, clipped to 16 bits."""
    fundamental = corrector.saturate(((alpha >> ALPHA_DROP) * u_ref) >> REF_SHIFT, FUND_W)
    return corrector.saturate(y - fundamental, SAMPLE_W)


class Lms:
    """Canceller, accumulators and orthogonal registers, fed one strobe at a time."""

    def __init__(self, win=RESET_WIN, mu=RESET_MU, coef_w=18, a=None):
        self.win = win
        self.mu = mu
        self.coef_w = coef_w
        self.a = tuple(a) if a is not None else corrector.identity_set(coef_w)
        self.count = 0
        self.alpha = 0
        self.warm = WARM_WINDOWS
        self.discard()

    def discard(self):
        self.accumulators = [0, 0, 0]
        self.fundamental = 0
        self.strobes = 0

    def stop(self):
        """The LMS is not active: the window is discarded, and the next run starts alpha from 0 and steps it
        alone for WARM_WINDOWS windows."""
        self.alpha = 0
        self.warm = WARM_WINDOWS
        self.discard()

    def write_cfg(self, win, mu):
        """Write LMS_CFG: discard the open window and count and shift the next one with the values written."""
        self.win = win
        self.mu = mu
        self.discard()

    def strobe(self, y, signs, u_ref, valid=True):
        """Accumulate one residual against the replica signs and sign(u); True when an update was made,
        "warm" when a window stepped alpha alone.

        u_ref is u >> 4 of the PLL step whose signs these are.
        """
        if not valid:
            return False
        r = residual(y, self.alpha, u_ref)
        for row, sign in enumerate(signs):
            self.accumulators[row] += r if sign else -r
        self.fundamental += r if u_ref >= 0 else -r
        self.strobes += 1
        if self.strobes < window_length(self.win):
            return False
        self.alpha = update_alpha(self.alpha, self.fundamental, self.win)
        if self.warm > 0:
            self.warm -= 1
            self.discard()
            return "warm"
        self.a = update(self.a, self.accumulators, self.win, self.mu, self.coef_w)
        self.count = min(self.count + 1, 0xFFFF)
        self.discard()
        return True


def adc(tone_bin, steps, amplitude, harmonics=None, phase=0.3, noise=0.0, seed=1):
    """Decimated ADC codes of a tone with added harmonics {order: amplitude in codes}."""
    theta = 2 * np.pi * tone_bin * np.arange(steps) / BINS + phase
    signal = amplitude * np.cos(theta)
    for order, level in (harmonics or {}).items():
        signal = signal + level * np.cos(order * theta)
    if noise:
        signal = signal + np.random.default_rng(seed).normal(0.0, noise, steps)
    return np.clip(np.round(signal), -2048, 2047).astype(np.int64)


def harmonic_level(y, tone_bin, order, phase=0.3, periods=8):
    """Amplitude of one harmonic of the corrected samples over their last full periods, in codes of y."""
    periods = min(periods, len(y) // BINS)
    tail = np.asarray(y[-periods * BINS:], dtype=float)
    m = np.arange(len(y) - periods * BINS, len(y))
    theta = 2 * np.pi * tone_bin * m / BINS + phase
    return 2 * abs(np.mean(tail * np.exp(-1j * order * theta)))


def closed_loop(tone_bin, steps, amplitude, harmonics, win=RESET_WIN, mu=RESET_MU, coef_w=18,
                noise=0.0, obey_rule=True, phase=0.3, start_set=None):
    """Run PLL, corrector lane 0 and LMS together; return the set history, corrected samples and updates.

    The LMS adapts only once the PLL is locked and, with obey_rule, only on an allowed tone, from start_set
    (the identity set if None).
    """
    x = adc(tone_bin, steps, amplitude, harmonics, phase=phase, noise=noise)
    pll = Pll(osc_k(tone_bin), osc_q(tone_bin))
    lms = Lms(win, mu, coef_w, a=start_set)
    c = corrector.to_power_series(lms.a, coef_w)
    history = [lms.a]
    y_out = np.zeros(steps, dtype=np.int64)
    skip = 0
    for m in range(steps):
        locked = pll.locked
        signs = pll.step(int(x[m]))
        y = int(corrector.correct(int(x[m]), c, coef_w))
        y_out[m] = y
        if not locked or (obey_rule and not tone_allowed(tone_bin)):
            lms.stop()
            continue
        if skip:
            skip -= 1
            continue
        done = lms.strobe(y, signs, pll.u_ref)
        if done == "warm":
            skip = WARM_GAP_STEPS
        elif done:
            c = corrector.to_power_series(lms.a, coef_w)
            history.append(lms.a)
            skip = GAP_STEPS
    return history, y_out, lms.count


if __name__ == "__main__":
    tone_bin = 149
    amplitude = 1800
    third = 20
    history, y, count = closed_loop(tone_bin, 80_000, amplitude, {3: third}, win=6, mu=1)
    rho = amplitude / 2048
    expected = -(third / 2048) / rho ** 3 * (1 << corrector.fraction_bits(18))
    print(f"bin {tone_bin}: {count} updates, a3 {history[-1][3]} (first-order estimate {expected:.0f})")
    before = harmonic_level(y[:BINS], tone_bin, 3)
    after = harmonic_level(y, tone_bin, 3)
    print(f"3rd harmonic at the output: {before:.1f} before, {after:.2f} after (codes of y)")
    history, y, count = closed_loop(192, 60_000, amplitude, {3: third}, obey_rule=False)
    print(f"refused bin 192 adapted anyway: a3 {history[-1][3]} after {count} updates")
