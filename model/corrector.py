import numpy as np

# SIZES
X_W = 12
Y_W = 16
LANES = 4
LATENCY = 12
COEF_W_RANGE = range(16, 21)

# SWAP TIMING
# Coefficient order is c0 to c4. A copy switches at the edge that ends cycle g + SWITCH_DELAY[j],
# where g is the cycle in which swap_go is high, and a sample that sits in stage 1 in cycle k
# reads copy j in cycle k + READ_OFFSET[j].
SWITCH_DELAY = (7, 5, 3, 1, 0)
READ_OFFSET = (8, 6, 4, 2, 1)
SWAP_HOLD = 8


def fraction_bits(coef_w):
    if coef_w not in COEF_W_RANGE:
        raise ValueError(f"COEF_W {coef_w} is outside 16 to 20")
    return coef_w - 2


def accumulator_width(coef_w):
    return coef_w + 3


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def wrap(value, width):
    """Two's complement wrap to width bits, as a register of that width holds it."""
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    return ((value + half) & mask) - half


def horner_step(t, x, c):
    return ((t * x + (1 << 10)) >> 11) + c


def final_round(t4, coef_w):
    f = fraction_bits(coef_w)
    if f > 15:
        scaled = (t4 + (1 << (f - 16))) >> (f - 15)
    elif f == 15:
        scaled = t4
    else:
        scaled = t4 << (15 - f)
    return saturate(scaled, Y_W)


def correct(x, c, coef_w=18, trace=False):
    """Correct one sample or a numpy array of samples with the power-series set c = (c0, .., c4).

    With trace, also return the Horner values t1 to t4.
    """
    if isinstance(x, np.ndarray):
        x = x.astype(np.int64)
    c0, c1, c2, c3, c4 = c
    t1 = horner_step(c4, x, c3)
    t2 = horner_step(t1, x, c2)
    t3 = horner_step(t2, x, c1)
    t4 = horner_step(t3, x, c0)
    y = final_round(t4, coef_w)
    if trace:
        return y, (t1, t2, t3, t4)
    return y


def to_power_series(a, coef_w=18):
    """Convert the Chebyshev set a = (a0, .., a4) to c = (c0, .., c4), each saturated to COEF_W."""
    a0, a1, a2, a3, a4 = (int(value) for value in a)
    c = (a0 - a2 + a4,
         a1 - 3 * a3,
         2 * a2 - 8 * a4,
         4 * a3,
         8 * a4)
    return tuple(saturate(value, coef_w) for value in c)


def identity_set(coef_w=18):
    """The identity in both forms: c1 = a1 = 1.0 and every other coefficient 0."""
    one = 1 << fraction_bits(coef_w)
    return (0, one, 0, 0, 0)


def pack_set(c, coef_w=18):
    """Pack c0 to c4 into one 5 * COEF_W bit word, c0 in the lowest bits."""
    mask = (1 << coef_w) - 1
    word = 0
    for j, value in enumerate(c):
        word |= (int(value) & mask) << (j * coef_w)
    return word


def unpack_set(word, coef_w=18):
    mask = (1 << coef_w) - 1
    return tuple(wrap((word >> (j * coef_w)) & mask, coef_w) for j in range(5))


def random_set(rng, coef_w=18):
    low = -(1 << (coef_w - 1))
    high = 1 << (coef_w - 1)
    return tuple(int(value) for value in rng.integers(low, high, 5))


def pack_group(samples, width):
    mask = (1 << width) - 1
    word = 0
    for lane, value in enumerate(samples):
        word |= (int(value) & mask) << (lane * width)
    return word


def unpack_group(word, width):
    mask = (1 << width) - 1
    return [wrap((word >> (lane * width)) & mask, width) for lane in range(LANES)]


def set_sources(cycles, swap_cycles):
    """Which set each sample is computed from, by the simple rule.

    Sample k is the group that sits in stage 1 in cycle k. Set 0 is active at the start and
    each swap in swap_cycles moves to the next set from its cycle on.
    """
    ordered = sorted(swap_cycles)
    return [sum(1 for g in ordered if g <= k) for k in range(cycles)]


class SwapPipeline:
    """Cycle model of the active set copies, the valid pipeline and the lanes.

    Every list has one entry a cycle. data[k] is the group in stage 1 in cycle k (four samples),
    valid[k] its valid bit, swap_go[k] marks that group as the first of the new set, shadow[k] is
    the shadow set (c0 to c4) in cycle k, and reset[k] is a core reset sampled at the edge that
    ends cycle k. The outputs of cycle n are those of the group that was in stage 1 in cycle n - 11.
    After a run, active[n] holds the five copies during cycle n.
    """

    def __init__(self, coef_w=18):
        self.coef_w = coef_w

    def run(self, data, valid, swap_go, shadow, reset=None, shadow_id=None):
        cycles = len(data)
        if reset is None:
            reset = [False] * cycles
        if shadow_id is None:
            shadow_id = [None] * cycles
        identity = identity_set(self.coef_w)

        # Copy j during cycle n, with the set it came from ("identity" after reset)
        copy = [[None] * 5 for _ in range(cycles + 1)]
        current = [(identity[j], "identity") for j in range(5)]
        strobe = [False] * (SWAP_HOLD - 1)
        for n in range(cycles):
            copy[n] = list(current)
            if reset[n]:
                current = [(identity[j], "identity") for j in range(5)]
                strobe = [False] * (SWAP_HOLD - 1)
                continue
            taps = [bool(swap_go[n])] + strobe
            for j in range(5):
                if taps[SWITCH_DELAY[j]]:
                    current[j] = (shadow[n][j], shadow_id[n])
            strobe = [bool(swap_go[n])] + strobe[:-1]
        copy[cycles] = list(current)
        self.active = [tuple(value for value, _ in copy[n]) for n in range(cycles)]

        # Valid pipeline: a group leaves stage 12 valid only if no reset hit one of the
        # twelve edges that carried it, from the edge that loaded stage 1 on
        out_valid = [False] * cycles
        for n in range(LATENCY - 1, cycles):
            k = n - (LATENCY - 1)
            edges = reset[max(k - 1, 0):k + LATENCY - 1]
            out_valid[n] = bool(valid[k]) and not any(edges)

        out_data = [None] * cycles
        out_sources = [None] * cycles
        for k in range(cycles - (LATENCY - 1)):
            read = [copy[k + READ_OFFSET[j]][j] for j in range(5)]
            c = tuple(value for value, _ in read)
            y = [correct(int(x), c, self.coef_w) for x in data[k]]
            out_data[k + LATENCY - 1] = y
            out_sources[k + LATENCY - 1] = tuple(source for _, source in read)
        return out_data, out_valid, out_sources
