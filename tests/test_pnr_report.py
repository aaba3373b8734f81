import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "pnr")
sys.path.insert(0, os.path.join(ROOT, "tools"))

import pnr_report  # noqa: E402


def folder_with(tmp_path, *cases):
    for seed, case in enumerate(cases, start=1):
        target = tmp_path / ("seed%d" % seed)
        target.mkdir()
        shutil.copy(os.path.join(CASES, case, "nextpnr.log"), target / "nextpnr.log")
    return tmp_path


def run(folder, seeds):
    return subprocess.run([sys.executable, os.path.join(ROOT, "tools", "pnr_report.py"), str(folder)] + seeds,
                          capture_output=True, text=True)


def test_good_log_meets(tmp_path):
    lines, ok = pnr_report.seed_summary(str(folder_with(tmp_path, "good")), 1)
    assert ok, lines
    assert "  global  1: proc_clk" in lines


def test_clock_off_the_globals_fails(tmp_path):
    lines, ok = pnr_report.seed_summary(str(folder_with(tmp_path, "no_global")), 1)
    assert not ok
    assert "  clock proc_clk was promoted but not routed on a global network" in lines


def test_missing_fmax_line_fails(tmp_path):
    folder = folder_with(tmp_path, "good")
    log = folder / "seed1" / "nextpnr.log"
    log.write_text("".join(line for line in log.read_text().splitlines(True) if "adc1_clk" not in line))
    lines, ok = pnr_report.seed_summary(str(folder), 1)
    assert not ok
    assert "  no Fmax line for adc1" in lines


def test_unrouted_and_missing_logs_fail(tmp_path):
    folder = folder_with(tmp_path, "good")
    log = folder / "seed1" / "nextpnr.log"
    log.write_text(log.read_text().replace("Routing complete.", "Running main router loop..."))
    assert not pnr_report.seed_summary(str(folder), 1)[1]
    assert pnr_report.seed_summary(str(folder), 7) == (["seed 7: no log", "  verdict: not met"], False)


def test_run_verdicts(tmp_path):
    folder = folder_with(tmp_path, "good", "good", "no_global")
    assert run(folder, ["1", "2"]).returncode == 0
    result = run(folder, ["3", "1"])
    assert result.returncode != 0
    assert "committed seed 3" in result.stderr
    result = run(folder, ["1", "3"])
    assert result.returncode != 0
    assert "none of the other seeds" in result.stderr


@pytest.mark.parametrize("name,mhz", [("$glbnet$proc_clk", 80.0), ("sram_clock", 100.0), ("adc0_clk", 80.0),
                                      ("$glbnet$eth1_rxc$TRELLIS_IO_IN", 125.0), ("eth_txc_clk", 125.0)])
def test_clock_periods(name, mhz):
    assert pnr_report.clock_period(name) == pytest.approx(1000.0 / mhz)
