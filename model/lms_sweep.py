"""Accuracy sweep of the LMS on the programming example, over every allowed bin.

Runs the model's closed loop (PLL, corrector lane 0, canceller and LMS) on the note's programming
example (A = 1800, MU = 1, COEF_W = 20) at each allowed bin, start phase and window length given, and
writes one CSV row a case: ORTH3 as the mean of updates 47 to 76 against the first-order equilibrium,
its range over those updates, the largest |ORTH2| and |ORTH4| there, and the 2nd, 3rd and 4th
harmonics of the corrected samples over the eight tone periods that follow. The summary of each set
of cases is printed, and is what the note "Numerical PLL and LMS adaptation", section "LMS
adaptation", quotes.

    python3 -m model.lms_sweep --jobs 4 --out runs/lms_accuracy.csv

With --dense it runs the phase sweep instead: the bins where ORTH3 lies farthest from its
equilibrium, each at many start phases on an even grid from 0, and it prints each bin's range over
the whole grid and over its halves, quarters and eighths (every 2nd, 4th and 8th phase), which shows
whether more phases still move the extremes.

    python3 -m model.lms_sweep --dense --sets dense_win10 dense_win8 dense_win6 dense_win6_next \
        --jobs 12 --out runs/lms_phase.csv
    python3 -m model.lms_sweep --dense --sets dense_win6_461 --jobs 11 --out runs/lms_phase_461.csv
    python3 -m model.lms_sweep --dense --sets dense_win8_461 --jobs 12 --out runs/lms_phase_461_win8.csv
    python3 -m model.lms_sweep --dense --sets extremes_win8 extremes_win10 --jobs 3 --out runs/lms_phase_extremes.csv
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


# Each dense set: name, WIN, the ADC's harmonic, the bins, and the number of start phases on the grid or a
# tuple of the phases themselves.
DENSE_SETS = [
    ("dense_win10", 10, {3: 20}, (461, 379), 720),
    ("dense_win8", 8, {3: 20}, (461, 379), 720),
    ("dense_win6", 6, {3: 20}, (461, 379), 2880),
    ("dense_win6_next", 6, {3: 20}, (191, 311, 323, 325, 329, 389), 360),
    ("dense_win6_461", 6, {3: 20}, (461,), 11520),
    ("dense_win8_461", 8, {3: 20}, (461,), 2880),
    # the five start phases of dense_win6_461 with ORTH3 farthest from its equilibrium and the three
    # nearest to it, at the longer windows
    ("extremes_win8", 8, {3: 20}, (461,), (1.9335, 3.9908, 5.51251, 3.03905, 5.6325, 2.50237, 4.95674, 5.42307)),
    ("extremes_win10", 10, {3: 20}, (461,), (1.9335, 3.9908, 5.51251, 3.03905, 5.6325, 2.50237, 4.95674, 5.42307)),
]


def grid(count):
    """count start phases on an even grid over one turn from 0; the grid of count / 2 is every 2nd.
    A tuple is a list of phases, returned as it is."""
    if isinstance(count, tuple):
        return list(count)
    return [round(k * 2 * math.pi / count, 5) for k in range(count)]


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


def dense_summary(rows):
    lines = []
    for name, win, harmonics, bins, count in DENSE_SETS:
        for tone_bin in bins:
            cases = sorted((r for r in rows if r["set"] == name and r["bin"] == tone_bin),
                           key=lambda r: r["phase"])
            if not cases:
                continue
            short = [r for r in cases if r["updates"] < LAST]
            lines.append(f"{name} bin {tone_bin}: {len(cases)} phases; {len(short)} with fewer than {LAST} updates")
            if short or len(cases) != len(grid(count)):
                continue
            for step in ((8, 4, 2, 1) if isinstance(count, int) else (1,)):
                sub = cases[::step]
                errors = [(r["orth3_mean"] / EQUILIBRIUM - 1) * 100 for r in sub]
                low = min(range(len(sub)), key=lambda i: errors[i])
                high = max(range(len(sub)), key=lambda i: errors[i])
                wander = max(sub, key=lambda r: r["orth3_max"] - r["orth3_min"])
                h3 = max(sub, key=lambda r: r["h3_codes"])
                lines.append(
                    f"  {len(sub)} phases: ORTH3 {errors[low]:+.2f}% (phase {sub[low]['phase']}, mean "
                    f"{sub[low]['orth3_mean']}) to {errors[high]:+.2f}% (phase {sub[high]['phase']}, mean "
                    f"{sub[high]['orth3_mean']}); wander up to {wander['orth3_max'] - wander['orth3_min']} "
                    f"(phase {wander['phase']}); ORTH2 within {max(r['orth2_abs_max'] for r in sub)}, ORTH4 "
                    f"within {max(r['orth4_abs_max'] for r in sub)}; 3rd harmonic at most {h3['h3_codes']:.1f}; "
                    f"2nd at most {max(r['h2_codes'] for r in sub):.2f}, 4th at most "
                    f"{max(r['h4_codes'] for r in sub):.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sets", nargs="*", default=None)
    parser.add_argument("--dense", action="store_true", help="run the phase sweep of DENSE_SETS")
    args = parser.parse_args()
    allowed = [b for b in range(128, 641) if npll.tone_allowed(b)]
    if args.dense:
        names = [s[0] for s in DENSE_SETS]
        wanted = args.sets if args.sets is not None else names
        cases = [(name, win, harmonics, b, p) for name, win, harmonics, bins, count in DENSE_SETS
                 if name in wanted for b in bins for p in grid(count)]
        if any(b not in allowed for _, _, _, b, _ in cases):
            print("a dense set holds a bin that the tone rule refuses")
            return 1
    else:
        names = [s[0] for s in SETS]
        wanted = args.sets if args.sets is not None else names
        cases = [(name, win, harmonics, b, p) for name, win, harmonics, count in SETS if name in wanted
                 for b in allowed for p in phases(count)]
    unknown = sorted(set(wanted) - set(names))
    if unknown:
        print(f"no such set: {' '.join(unknown)}")
        return 1
    # The longest windows first, so that the pool ends evenly.
    cases.sort(key=lambda c: -c[1])
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(run_case, cases, chunksize=1)
    rows.sort(key=lambda r: (names.index(r["set"]), r["bin"], r["phase"]))
    with open(args.out, "w", newline="") as handle:
        handle.write("# Generated by model/lms_sweep.py from the Python model; do not edit.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"allowed bins: {len(allowed)}")
    for line in (dense_summary(rows) if args.dense else summary(rows)):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
