import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "flow", "path_classes.py")

ROWS = [
    "sdc\tcreate_clock\t-name\tcore_clk",
    "slack\tmax\tsetup\t0\t0.178856\tu_regs.hs_rdata[18]$_DFFE_PP_/D\tu_apb.hs_addr[4]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.100513\tu_corrector.g_lane[2].u_lane.product3[8]$_DFF_P_/D\tu_corrector.x/QN",
    "slack\tmax\tsetup\t0\t0.120000\tu_corrector.g_lane[0].u_lane.product1[0]$_DFF_P_/D\tu_corrector.y/QN",
    "slack\tmax\tsetup\t0\t0.109942\tu_npll.u_square[18]$_DFFE_PP_/D\tu_npll.u_b[0]$_DFFE_PP_/QN",
    "slack\tmax\tsetup\t0\t0.216594\tu_ingest.in_data[23]$_DFF_P_/D\tsmp_data[23]",
    "slack\tmax\toutput setup\t1\t0.175997\tcor_data[17]\tu_corrector.y_out[1]$_DFF_P_/QN",
    "slack\tmin\thold\t0\t0.001000\tu_corrector.z/D\tu_corrector.w/QN",
]


def run(tmp_path, rows, *extra):
    table = tmp_path / "timing" / "func" / "SS"
    table.mkdir(parents=True)
    if rows is not None:
        (table / "sta.tsv").write_text("\n".join(rows) + "\n")
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path), *extra], capture_output=True, text=True)


def test_worst_of_each_class(tmp_path):
    result = run(tmp_path, ROWS)
    assert result.returncode == 0, result.stdout
    lines = {line.split("  ")[0].split(" SS ")[1].strip(): line for line in result.stdout.splitlines()}
    assert "+178.9 ps" in lines["crossing"]
    assert "+100.5 ps" in lines["corrector"]
    assert "+109.9 ps" in lines["pll"]
    assert "+216.6 ps" in lines["west input"]
    assert "+176.0 ps" in lines["east output"]
    # The hold row is no setup path, however small its slack.
    assert "+100.5 ps" in lines["all"]


def test_count_below(tmp_path):
    result = run(tmp_path, ROWS, "--below", "124")
    assert result.returncode == 0, result.stdout
    last = result.stdout.splitlines()[-1]
    # 100.5, 120.0 and 109.9 ps lie below 124 ps; the hold row is not counted.
    assert "below +124.0 ps: 3 endpoints (u_corrector 2, u_npll 1)" in last


@pytest.mark.parametrize(
    "rows, message",
    [
        (None, "is missing"),
        (ROWS[:1], "holds no setup rows"),
        (ROWS + ["slack\tmax\tsetup\t0\t0.2"], "unparsed slack row"),
        (ROWS + ["slack\tmax\tsetup\t0\tINF?\ta/D\tb/QN"], "is no number"),
        ([row for row in ROWS if "u_npll" not in row], "class pll"),
    ],
)
def test_fails_on_bad_table(tmp_path, rows, message):
    result = run(tmp_path, rows)
    assert result.returncode == 1
    assert "path-classes: FAIL" in result.stdout and message in result.stdout
