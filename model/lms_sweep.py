"""Accuracy sweep of the LMS on the programming example, over every allowed bin.

Runs the model's closed loop (PLL, corrector lane 0, canceller and LMS) on the note's programming
example (A = 1800, MU = 1, COEF_W = 20) at each allowed bin, start phase and window length given, and
writes one CSV row a case: ORTH3 as the mean of updates 47 to 76 against the first-order equilibrium,
its range over those updates, the largest |ORTH2| and |ORTH4| there, and the 2nd, 3rd and 4th
harmonics of the corrected samples over the eight tone periods that follow. The summary of each set
of cases is printed, and is what the note "Numerical PLL and LMS adaptation", section "LMS
adaptation", quotes.

    python3 -m model.lms_sweep --jobs 4 --out runs/lms_accuracy.csv
"""
import argparse
import csv
import math
import multiprocessing
import sys

import numpy as np

from model import lms, npll

EQUILIBRIUM = -(20 / 2048) / (1800 / 2048) ** 3 * (1 << 18)
FIRST, LAST = 47, 76


def phases(count):
    """count start phases spread evenly over one turn, the first at 0.3 rad."""
    return [round(0.3 + k * 2 * math.pi / count, 3) for k in range(count)]


# Each set: name, WIN, the ADC's harmonic (order: codes) and the number of start phases.
SETS = [
    ("win6", 6, {3: 20}, 8),
    ("win8", 8, {3: 20}, 4),
    ("win10", 10, {3: 20}, 4),
    ("h2_win6", 6, {2: 20}, 4),
    ("h4_win6", 6, {4: 20}, 4),
]


def steps_for(win, updates=FIRST + 30):
    return (4 * npll.WINDOW + lms.WARM_WINDOWS * ((1 << (win + 4)) + lms.WARM_GAP_STEPS)
            + (updates + 1) * ((1 << (win + 4)) + lms.GAP_STEPS) + 8 * npll.BINS)


def run_case(case):
    name, win, harmonics, tone_bin, phase = case
    history, y, count = lms.closed_loop(tone_bin, steps_for(win), 1800, harmonics, win=win, mu=1,
                                        coef_w=20, phase=phase)
    settled = np.array(history[FIRST:LAST + 1]) if count >= LAST else np.zeros((0, 5))
    row = {"set": name, "win": win, "bin": tone_bin, "phase": phase, "updates": count}
    if len(settled):
        row.update({
            "orth3_mean": round(float(settled[:, 3].mean()), 1),
            "orth3_min": int(settled[:, 3].min()),
            "orth3_max": int(settled[:, 3].max()),
            "orth2_abs_max": int(np.abs(settled[:, 2]).max()),
            "orth4_abs_max": int(np.abs(settled[:, 4]).max()),
        })
    for order in (2, 3, 4):
        row[f"h{order}_codes"] = round(float(lms.harmonic_level(y, tone_bin, order, phase)), 2)
    return row


FIELDS = ["set", "win", "bin", "phase", "updates", "orth3_mean", "orth3_min", "orth3_max",
          "orth2_abs_max", "orth4_abs_max", "h2_codes", "h3_codes", "h4_codes"]


def summary(rows):
    lines = []
    for name, win, harmonics, count in SETS:
        cases = [r for r in rows if r["set"] == name]
        if not cases:
            continue
        short = [r for r in cases if r["updates"] < LAST]
        lines.append(f"{name}: {len(cases)} cases on {len({r['bin'] for r in cases})} bins, "
                     f"{count} phases each; {len(short)} with fewer than {LAST} updates")
        done = [r for r in cases if r["updates"] >= LAST]
        if not done:
            continue
        if 3 in harmonics:
            errors = [(r["orth3_mean"] / EQUILIBRIUM - 1) * 100 for r in done]
            low = min(range(len(done)), key=lambda i: errors[i])
            high = max(range(len(done)), key=lambda i: errors[i])
            wander = max(done, key=lambda r: r["orth3_max"] - r["orth3_min"])
            h3 = max(done, key=lambda r: r["h3_codes"])
            lines.append(f"  ORTH3 {errors[low]:+.1f}% (bin {done[low]['bin']}, phase {done[low]['phase']}) to "
                         f"{errors[high]:+.1f}% (bin {done[high]['bin']}, phase {done[high]['phase']})")
            lines.append(f"  wander up to {wander['orth3_max'] - wander['orth3_min']} codes "
                         f"(bin {wander['bin']}, phase {wander['phase']})")
            lines.append(f"  ORTH2 within {max(r['orth2_abs_max'] for r in done)}, "
                         f"ORTH4 within {max(r['orth4_abs_max'] for r in done)} codes of 0")
            lines.append(f"  3rd harmonic at most {h3['h3_codes']:.1f} codes (bin {h3['bin']}, phase {h3['phase']}); "
                         f"2nd at most {max(r['h2_codes'] for r in done):.2f}, "
                         f"4th at most {max(r['h4_codes'] for r in done):.2f}")
        else:
            order = next(iter(harmonics))
            own = max(done, key=lambda r: r[f"h{order}_codes"])
            other = 4 if order == 2 else 2
            rest = max(done, key=lambda r: r[f"h{other}_codes"])
            lines.append(f"  harmonic {order} at most {own[f'h{order}_codes']:.1f} codes (bin {own['bin']}, "
                         f"phase {own['phase']}); harmonic {other} at most {rest[f'h{other}_codes']:.1f} codes "
                         f"(bin {rest['bin']}, phase {rest['phase']}); 3rd at most "
                         f"{max(r['h3_codes'] for r in done):.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sets", nargs="*", default=[s[0] for s in SETS])
    args = parser.parse_args()
    allowed = [b for b in range(128, 641) if npll.tone_allowed(b)]
    cases = [(name, win, harmonics, b, p) for name, win, harmonics, count in SETS if name in args.sets
             for b in allowed for p in phases(count)]
    # The longest windows first, so that the pool ends evenly.
    cases.sort(key=lambda c: -c[1])
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(run_case, cases, chunksize=1)
    rows.sort(key=lambda r: ([s[0] for s in SETS].index(r["set"]), r["bin"], r["phase"]))
    with open(args.out, "w", newline="") as handle:
        handle.write("# Generated by model/lms_sweep.py from the Python model; do not edit.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"allowed bins: {len(allowed)}")
    for line in summary(rows):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
