"""The hand-off gate of the views (views/handoff_ready.py) on small inputs:
it passes only a layout with a release PASS, own checks none failed on that
layout, and no pending row of the level, and fails on each bad input."""
import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "views" / "handoff_ready.py"


def make_inputs(tmp, *, level="ale_top_lp", judged_by=None, verdict="PASS", release=True, failed=0,
                other_layout=False, pending=""):
    layout = tmp / "final.def"
    layout.write_text("DESIGN ale_top ;\nEND DESIGN\n")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    judged = "0" * 64 if other_layout else digest
    (tmp / "report.json").write_text(json.dumps({
        "name": judged_by or level, "verdict": verdict, "release": release,
        "inputs": {"build/lp/rev/pnr/ale_top/final.def": judged}}))
    (tmp / "own.txt").write_text(f"own-checks: {8 - failed} passed, {failed} failed\nlayout sha256 {judged}\n")
    (tmp / "pending").write_text(pending)
    return ["--level", level, "--def", str(layout), "--report", str(tmp / "report.json"),
            "--own", str(tmp / "own.txt"), "--pending", str(tmp / "pending")]


def run(args):
    result = subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_ready(tmp_path):
    status, out = run(make_inputs(tmp_path, pending="ale_top_950:ir  a row of another level\n"))
    assert status == 0, out
    assert "handoff: PASS" in out


def test_failed_own_check(tmp_path):
    status, out = run(make_inputs(tmp_path, failed=1))
    assert status == 1 and "own checks 7 passed, 1 failed" in out


def test_own_checks_of_another_layout(tmp_path):
    status, out = run(make_inputs(tmp_path, other_layout=True))
    assert status == 1 and "on another layout" in out and "not judged" in out


def test_signoff_not_release(tmp_path):
    status, out = run(make_inputs(tmp_path, release=False))
    assert status == 1 and "release run False" in out


def test_signoff_open(tmp_path):
    status, out = run(make_inputs(tmp_path, verdict="OPEN"))
    assert status == 1 and "sign-off ale_top_lp OPEN" in out


def test_own_pending_row(tmp_path):
    status, out = run(make_inputs(tmp_path, pending="port-clock-ale_top_lp  0.9 ps over\n"))
    assert status == 1 and "holds port-clock-ale_top_lp" in out


def test_signoff_pending_row(tmp_path):
    status, out = run(make_inputs(tmp_path, pending="ale_top_lp:goals:power_mw  over the goal\n"))
    assert status == 1 and "holds ale_top_lp:goals:power_mw" in out


def test_missing_summary(tmp_path):
    args = make_inputs(tmp_path)
    (tmp_path / "own.txt").unlink()
    status, out = run(args)
    assert status == 1 and "no own-checks summary" in out


def test_revision_950_ready(tmp_path):
    status, out = run(make_inputs(tmp_path, level="ale_top_950_lp"))
    assert status == 0, out
    assert "handoff: PASS, ale_top_950_lp" in out


def test_revision_950_judged_as_another_level(tmp_path):
    status, out = run(make_inputs(tmp_path, level="ale_top_950_lp", judged_by="ale_top_950_metal"))
    assert status == 1 and "sign-off ale_top_950_metal PASS" in out


# Each level's rows belong to it alone, in both grades and in both directions.
LEVEL_PAIRS = [("ale_top_lp", "ale_top_950_lp"), ("ale_top_950_lp", "ale_top_lp"),
               ("ale_top_metal", "ale_top_950_metal"), ("ale_top_950_metal", "ale_top_metal")]


@pytest.mark.parametrize("level, other", LEVEL_PAIRS)
def test_row_of_other_level(tmp_path, level, other):
    rows = f"port-clock-{other}  0.9 ps over\n{other}:goals:power_mw  over the goal\n"
    status, out = run(make_inputs(tmp_path, level=level, pending=rows))
    assert status == 0, out
    assert f"holds no row of {level}" in out


@pytest.mark.parametrize("level, other", LEVEL_PAIRS)
def test_own_row_among_other_level(tmp_path, level, other):
    rows = f"port-clock-{other}  0.9 ps over\nport-clock-{level}  1.2 ps over\n"
    status, out = run(make_inputs(tmp_path, level=level, pending=rows))
    assert status == 1 and f"holds port-clock-{level}" in out and f"holds port-clock-{other}" not in out
