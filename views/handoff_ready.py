#!/usr/bin/env python3
"""Decides whether a level's layout may become the hand-off views.

The views move to a level only when all of these hold:
- its sign-off run (report.json) gave PASS in a release run, on the layout
  that is to be handed off (the DEF's sha256 among the run's inputs);
- the project's own checks on that layout (the summary that own-checks
  writes, with the DEF's sha256) report none failed;
- signoff/pending holds no row of the level: neither a sign-off row
  (LEVEL:CHECK...) nor a row of the project's own scripts that names it
  (a key without a colon that ends in -LEVEL).
Prints one line per condition and a verdict, and exits 1 unless all hold.
"""
import argparse
import hashlib
import json
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pending_rows(path, level):
    """Rows of the pending list that belong to the level."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" in key:
                name = key.split(":")[0]
                if name == level or re.fullmatch(name.replace("*", ".*"), level):
                    rows.append((number, key))
            elif key.endswith("-" + level):
                rows.append((number, key))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the layout to hand off")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--own", required=True, help="the own-checks summary of the level")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    faults = []
    try:
        layout_hash = sha256(args.layout)
    except OSError as error:
        print(f"handoff: FAIL, cannot read the layout: {error}")
        return 1

    # SIGN-OFF
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report.get("verdict")
        release = report.get("release")
        judged = [path for path, value in report.get("inputs", {}).items()
                  if path.endswith(".def") and value == layout_hash]
        line = f"sign-off {report.get('name')} {verdict}, release run {release}, layout {'judged' if judged else 'not judged'}"
        if report.get("name") != args.level or verdict != "PASS" or release is not True or not judged:
            faults.append(line)
        print(f"handoff: {line}")
    except (OSError, ValueError) as error:
        faults.append(f"no sign-off report: {error}")
        print(f"handoff: no sign-off report {args.report}: {error}")

    # OWN CHECKS
    try:
        with open(args.own) as handle:
            summary = handle.read()
        result = re.search(r"^own-checks: (\d+) passed, (\d+) failed(.*)$", summary, re.M)
        checked = re.search(r"^layout sha256 ([0-9a-f]{64})$", summary, re.M)
        if not result or not checked:
            faults.append("own-checks summary unreadable")
            print(f"handoff: own-checks summary {args.own} has no result or no layout hash")
        else:
            same = checked.group(1) == layout_hash
            line = f"own checks {result.group(1)} passed, {result.group(2)} failed{result.group(3)}, " \
                   f"{'on this layout' if same else 'on another layout'}"
            if int(result.group(2)) != 0 or int(result.group(1)) == 0 or not same:
                faults.append(line)
            print(f"handoff: {line}")
    except OSError as error:
        faults.append(f"no own-checks summary: {error}")
        print(f"handoff: no own-checks summary {args.own}: {error}")

    # PENDING
    try:
        rows = pending_rows(args.pending, args.level)
        for number, key in rows:
            print(f"handoff: {args.pending} line {number} holds {key}")
        if rows:
            faults.append(f"{len(rows)} pending row(s)")
        else:
            print(f"handoff: {args.pending} holds no row of {args.level}")
    except OSError as error:
        faults.append(f"no pending list: {error}")
        print(f"handoff: cannot read {args.pending}: {error}")

    if faults:
        print(f"handoff: FAIL, {args.level} is not ready: {'; '.join(faults)}")
        return 1
    print(f"handoff: PASS, {args.level} layout {layout_hash[:8]} may be handed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
