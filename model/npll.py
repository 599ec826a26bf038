import numpy as np

# SIZES AND SCALES
STATE_W = 17                 # oscillator states x1, x2 and the quadrature w
K_W = 14                     # oscillator coefficient, cos(omega) * 2^13
K_F = 13
Q_F = 12                     # OSC_Q, tan(omega / 2) * 2^12, unsigned
BINS = 1536                  # tone bins of the 425 MS/s stream
INTEG_W = 32                 # loop integrator
PROP_SHIFT = 10              # proportional path shifts by KP + PROP_SHIFT
INTEG_SHIFT = 16             # integrator to coefficient

# OSCILLATOR START AND AMPLITUDE CONTROL
START_X1 = 1 << 13
AMP_BLOCK = 16               # steps per amplitude decision
AMP_TARGET = 1 << 20         # block sum of (u*u + w*w) >> 10 at amplitude 2^13
AMP_BAND = 1 << 14           # +-1.6 % of power, +-0.8 % of amplitude

# LOCK DETECTOR
WINDOW = 1024                # steps per lock window
LOCK_SHIFT = 5               # in-phase sum >> 5 is compared with PLL_LOCK
QUAD_SHIFT = 2               # |quadrature sum| must not exceed in-phase sum >> 2

# PIPELINE, IN STEPS AND CORE CYCLES
LOOP_DELAY = 3               # k of step m follows the detector output of step m - 3
LOCK_VISIBLE = 2             # a window that ends with step m sets locked from step m + 2
GAIN_DELAY = 3               # a block that ends with step m sets the gain from step m + 3
FLIP_DELAY = 3               # a window that ends in antiphase with step m negates the state in step m + 3
CYCLES_PER_STEP = 2
LOCK_CYCLES = 4              # locked changes 4 cycles after the last step of a window sat in stage 2

# REPLICA CONSTANTS AT SCALE 2^12
SQRT3 = 7094                 # sqrt(3)
TAN_PI_8 = 1697              # tan(pi / 8)

# REGISTER RESET VALUES
RESET_KP = 8
RESET_KI = 11
RESET_AMP_K = 12
RESET_LOCK = 0x2000
PLL_GAIN_RESET = RESET_KP | (RESET_KI << 8) | (RESET_AMP_K << 16)


def saturate(value, width, symmetric=False):
    low = -(1 << (width - 1)) + (1 if symmetric else 0)
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def select(condition, if_true, if_false):
    if isinstance(condition, np.ndarray):
        return np.where(condition, if_true, if_false)
    return if_true if condition else if_false


# A harmonic from the 2nd to the 4th that folds close to the tone, its image or DC lies inside the loop's
# tracking range: the oscillator follows it, and the replicas and the LMS's canceller carry it. The guard is
# in bins for each k of |k B| mod 1536; k = 3 (the 2nd harmonic onto the image, the 4th onto the tone) needs
# the widest.
FOLD_GUARD = {2: 16, 3: 40, 4: 16, 5: 16}


def fold_distance(tone_bin, k):
    """Bins from |k B| mod 1536 to 0 or 1536."""
    rest = k * tone_bin % BINS
    return min(rest, BINS - rest)


def tone_allowed(tone_bin):
    return (128 <= tone_bin <= 640 and tone_bin % 2 != 0 and tone_bin % 3 != 0
            and all(fold_distance(tone_bin, k) > guard for k, guard in FOLD_GUARD.items()))


def osc_k(tone_bin):
    """OSC_K for a tone bin."""
    return int(round(np.cos(2 * np.pi * tone_bin / BINS) * (1 << K_F)))


def osc_q(tone_bin):
    """OSC_Q for a tone bin."""
    return int(round(np.tan(np.pi * tone_bin / BINS) * (1 << Q_F)))


def notch_coefficient(k_nom):
    """2 cos(2 omega) at scale 2^13, from OSC_K."""
    return round_shift(k_nom * k_nom, 11) - (1 << 14)


def replica_signs(u, w):
    """Signs of cos(h theta) for h = 2, 3, 4 from u = A cos(theta) and w = A sin(theta); 1 is positive."""
    u_abs = abs(u)
    w_abs = abs(w)
    high = select(u_abs > w_abs, u_abs, w_abs)
    low = select(u_abs > w_abs, w_abs, u_abs)
    sign2 = u_abs > w_abs
    sign3 = (u >= 0) ^ ((u_abs << 12) < w_abs * SQRT3)
    sign4 = (low << 12) < high * TAN_PI_8
    return sign2, sign3, sign4


def tone(tone_bin, steps, amplitude=2047, phase=0.0):
    """Decimated samples of a test tone on a bin, rounded to 12-bit codes."""
    theta = 2 * np.pi * tone_bin * np.arange(steps) / BINS + phase
    return np.clip(np.round(amplitude * np.cos(theta)), -2048, 2047).astype(np.int64)


class Pll:
    """The PLL from the step after PLL_EN rises.

    k_nom, q_scale, kp, ki, amp_k and lock_thr are the register fields. Call step() once per
    decimated sample; it returns the replica signs of that sample and updates the public state.
    """

    def __init__(self, k_nom, q_scale, kp=RESET_KP, ki=RESET_KI, amp_k=RESET_AMP_K, lock_thr=RESET_LOCK):
        vector = isinstance(k_nom, np.ndarray)
        zero = np.zeros(len(k_nom), dtype=np.int64) if vector else 0
        self.k_nom = k_nom.astype(np.int64) if vector else int(k_nom)
        self.q_scale = q_scale.astype(np.int64) if vector else int(q_scale)
        self.kp = kp
        self.ki = ki
        self.amp_k = amp_k
        self.lock_thr = lock_thr
        self.notch = notch_coefficient(self.k_nom)

        # OSCILLATOR
        self.x1 = zero + START_X1
        self.x2 = zero
        self.gain = zero
        self.flip = self.locked_flag(zero)
        self.k_queue = [self.k_nom + zero] * LOOP_DELAY

        # DETECTOR AND LOOP FILTER
        self.e_d1 = zero
        self.e_d2 = zero
        self.notch_product = zero
        self.integ = zero
        self.k = self.k_nom + zero

        # LOCK AND AMPLITUDE
        self.sum_i = zero
        self.sum_q = zero
        self.power = zero
        self.locked = self.locked_flag(zero)
        self.locked_next = None
        self.flip_next = None
        self.gain_next = []
        self.count = 0
        self.last_power = zero

    @staticmethod
    def locked_flag(like):
        return np.zeros(len(like), dtype=bool) if isinstance(like, np.ndarray) else False

    def step(self, x, valid=True):
        m = self.count
        x = select(valid, x, 0)

        # OBSERVATION OF STATE m
        u = self.x1
        w = saturate(round_shift(self.x2 * self.q_scale, Q_F), STATE_W)
        signs = replica_signs(u, w)
        self.u_ref = u >> 4
        error = x * w
        self.sum_i = self.sum_i + select(u >= 0, x, -x)
        self.sum_q = self.sum_q + select(w >= 0, x, -x)
        self.power = self.power + ((u * u + w * w) >> 10)

        # OSCILLATOR
        # A window that ended in antiphase turns the oscillator by half a turn: k_osc negated, and -x1, -x2
        # in place of g1, g2 without the amplitude control.
        self.k = self.k_queue.pop(0)
        k_osc = select(self.flip, -self.k, self.k)
        s = self.x1 + self.x2
        p = round_shift(k_osc * s, K_F)
        g1 = select(self.flip, -self.x1, self.x1 + self.gain * (self.x1 >> self.amp_k))
        g2 = select(self.flip, -self.x2, self.x2 + self.gain * (self.x2 >> self.amp_k))
        self.x1 = saturate(p - g2, STATE_W)
        self.x2 = saturate(p + g1, STATE_W)

        # NOTCH AT TWICE THE TONE AND LOOP FILTER
        filtered = error + self.e_d2 - self.notch_product
        self.notch_product = round_shift(self.notch * error, K_F)
        self.e_d2 = self.e_d1
        self.e_d1 = error
        self.integ = saturate(self.integ + (filtered >> self.ki), INTEG_W)
        prop = round_shift(filtered, self.kp + PROP_SHIFT)
        self.k_queue.append(saturate(self.k_nom + prop + (self.integ >> INTEG_SHIFT), K_W, symmetric=True))

        # DELAYED DECISIONS
        if self.locked_next is not None and self.locked_next[0] == m:
            self.locked = self.locked_next[1]
            self.locked_next = None
        while self.gain_next and self.gain_next[0][0] == m + 1:
            self.gain = self.gain_next.pop(0)[1]
        self.flip = self.locked_flag(self.x1)
        if self.flip_next is not None and self.flip_next[0] == m + 1:
            self.flip = self.flip_next[1]
            self.flip_next = None

        # LOCK WINDOW
        if (m + 1) % WINDOW == 0:
            in_phase = self.sum_i
            quadrature = abs(self.sum_q)
            lock = ((in_phase >> LOCK_SHIFT) > self.lock_thr) & (quadrature <= (in_phase >> QUAD_SHIFT))
            self.locked_next = (m + LOCK_VISIBLE - 1, lock)
            self.flip_next = (m + FLIP_DELAY, (in_phase >> LOCK_SHIFT) < -self.lock_thr)
            self.sum_i = self.sum_i * 0
            self.sum_q = self.sum_q * 0

        # AMPLITUDE BLOCK
        if (m + 1) % AMP_BLOCK == 0:
            up = self.power < AMP_TARGET - AMP_BAND
            down = self.power > AMP_TARGET + AMP_BAND
            self.gain_next.append((m + GAIN_DELAY, select(up, 1, select(down, -1, 0))))
            self.last_power = self.power
            self.power = self.power * 0

        self.count = m + 1
        return signs

    def amplitude(self):
        """Oscillator amplitude over the last amplitude block."""
        return np.sqrt(self.last_power * (1 << 10) / AMP_BLOCK)


def lock_steps(tone_bins, phases, amplitude=2047, steps=4 * WINDOW, **fields):
    """First step from which PLL_LOCKED reads 1 for each case, or -1 if it never locks."""
    tone_bins = np.asarray(tone_bins)
    phases = np.asarray(phases, dtype=float)
    k_nom = np.array([osc_k(b) for b in tone_bins])
    q_scale = np.array([osc_q(b) for b in tone_bins])
    pll = Pll(k_nom, q_scale, **fields)
    first = np.full(len(tone_bins), -1)
    for m in range(steps):
        theta = 2 * np.pi * tone_bins * m / BINS + phases
        x = np.clip(np.round(amplitude * np.cos(theta)), -2048, 2047).astype(np.int64)
        pll.step(x)
        first = np.where(pll.locked & (first < 0), m + 1, first)
    return first


def lock_cycles(step):
    """Core cycles from the first step to the cycle in which PLL_LOCKED rises, for a lock visible from a step."""
    return (step - LOCK_VISIBLE) * CYCLES_PER_STEP + LOCK_CYCLES


if __name__ == "__main__":
    allowed = [b for b in range(128, 641) if tone_allowed(b)]
    bins = np.repeat(allowed, 8)
    phases = np.tile(np.linspace(0, 2 * np.pi, 8, endpoint=False), len(allowed))
    for amplitude in (2047, 1000):
        first = lock_steps(bins, phases, amplitude)
        worst = int(first.max()) if (first > 0).all() else -1
        print(f"amplitude {amplitude}: {len(bins)} cases, never locked {(first < 0).sum()}, "
              f"latest lock at step {worst} ({lock_cycles(worst)} core cycles)")
