import numpy as np

from model.npll import BINS, replica_signs, tone_allowed

HARMONICS = (2, 3, 4)
SIGNAL_HARMONICS = range(5)
PHASES = (0.1234, 1.0, 2.2, 4.0)     # off the sample grid, so no sample sits on a zero crossing
AMPLITUDE = 1 << 13


def correlations(tone_bin, phase, hardware=False):
    """Matrix [h - 2][g] of mean(replica_h * cos(g theta)) over one period of 1536 samples.

    With hardware, the replicas come from the PLL's comparisons of u and w at amplitude 2^13.
    """
    theta = 2 * np.pi * tone_bin * np.arange(BINS) / BINS + phase
    if hardware:
        u = np.round(AMPLITUDE * np.cos(theta)).astype(np.int64)
        w = np.round(AMPLITUDE * np.sin(theta)).astype(np.int64)
        replicas = [2 * np.asarray(sign, dtype=float) - 1 for sign in replica_signs(u, w)]
    else:
        replicas = [np.where(np.cos(h * theta) >= 0, 1.0, -1.0) for h in HARMONICS]
    result = np.zeros((len(HARMONICS), len(SIGNAL_HARMONICS)))
    for row, replica in enumerate(replicas):
        for g in SIGNAL_HARMONICS:
            result[row, g] = np.mean(replica * np.cos(g * theta))
    return result


def cross_terms(tone_bin, hardware=False):
    """Largest |cross term| / own term over the start phases, per replica (h = 2, 3, 4), and where it is."""
    worst = np.zeros(len(HARMONICS))
    where = [0] * len(HARMONICS)
    for phase in PHASES:
        matrix = correlations(tone_bin, phase, hardware)
        for row, h in enumerate(HARMONICS):
            own = abs(matrix[row, h])
            for g in SIGNAL_HARMONICS:
                if g == h:
                    continue
                ratio = abs(matrix[row, g]) / own
                if ratio > worst[row]:
                    worst[row] = ratio
                    where[row] = g
    return worst, where


def sweep(hardware=False, bins=range(1, 768)):
    """Worst cross-term ratio of every bin, as a dict bin -> (ratios, signal harmonics)."""
    return {b: cross_terms(b, hardware) for b in bins}


def report():
    ideal = sweep()
    hardware = sweep(True, [b for b in range(128, 641) if tone_allowed(b)])
    allowed = [b for b in ideal if tone_allowed(b)]
    refused = [b for b in ideal if not tone_allowed(b)]
    allowed_worst = max(ideal[b][0].max() for b in allowed)
    hardware_worst = max(r[0].max() for r in hardware.values())
    print(f"allowed bins: {len(allowed)}, largest cross term {allowed_worst:.2e} (ideal replicas), "
          f"{hardware_worst:.2e} (replicas from u and w)")
    large = [b for b in refused if ideal[b][0].max() > 0.05]
    print(f"refused bins with a cross term above 5 %: {len(large)} of {len(refused)}")
    print("bin    MHz   h=2 (g)     h=3 (g)     h=4 (g)")
    for b in (144, 150, 153, 192, 384, 512):
        ratios, where = ideal[b]
        cells = "  ".join(f"{r:7.4f} ({g})" for r, g in zip(ratios, where))
        print(f"{b:4d} {b * 425 / BINS:6.2f}  {cells}")


if __name__ == "__main__":
    report()
