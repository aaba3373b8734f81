import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "crossings")


def run(case):
    return subprocess.run([sys.executable, os.path.join(ROOT, "tools", "crossing_delays.py"),
                           os.path.join(CASES, case), "--crossings", os.path.join(CASES, "crossings.csv")],
                          capture_output=True, text=True)


def test_good_report_passes():
    result = run("good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 groups routed, 1 gray pointers" in result.stdout
    assert "largest gray skew 0.40 ns of 10.00" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("gray_skew.json", "gray skew 10.10 ns not below 10.00 ns"),
    ("unlisted.json", "unlisted routed crossing status_TRELLIS_FF_Q (sram_clock) to status_copy_TRELLIS_FF_Q"),
    ("no_net_timings.json", "report has no detailed_net_timings"),
    ("single_delay.json", "has no minimum and maximum arrival"),
    ("gray_missing.json", "gray pointer not found in the routed design"),
])
def test_bad_report_fails(case, message):
    result = run(case)
    assert result.returncode == 1
    assert message in result.stdout + result.stderr


def test_missing_report_fails():
    result = run("absent.json")
    assert result.returncode == 1
