import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "pnr", "hold")
sys.path.insert(0, os.path.join(ROOT, "tools"))

import hold_check  # noqa: E402


@pytest.fixture(scope="module")
def table():
    return hold_check.load_hold_table(hold_check.find_database())


def seed_folder(tmp_path, edit=None):
    target = tmp_path / "seed1"
    target.mkdir(parents=True)
    shutil.copy(os.path.join(CASE, "routed.json"), target / "routed.json")
    with open(os.path.join(CASE, "report.json")) as handle:
        report = json.load(handle)
    if edit:
        edit(report)
    (target / "report.json").write_text(json.dumps(report))
    return tmp_path


def endpoint(report, cell, port):
    for net in report["detailed_net_timings"]:
        for entry in net["endpoints"]:
            if entry["cell"] == cell and entry["port"] == port:
                return entry
    raise KeyError(cell + "." + port)


def test_hold_times_come_from_the_timing_data(table):
    assert hold_check.hold_time(table, "TRELLIS_FF", "M") == pytest.approx(0.232)
    assert hold_check.hold_time(table, "TRELLIS_FF", "DI") == pytest.approx(0.232)
    assert hold_check.hold_time(table, "TRELLIS_FF", "LSR") == 0.0
    assert hold_check.hold_time(table, "DP16KD", "DIB0") == pytest.approx(0.197)
    assert hold_check.hold_time(table, "IOLOGIC", "TXDATA1") == 0.0
    assert hold_check.hold_time(table, "TRELLIS_FF", "CLK") is None


def test_good_case_meets(tmp_path, table):
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path)), 1, table, 0.30)
    assert ok, lines
    assert any("proc_clk" in line and "6 endpoints" in line and "worst slack  0.107" in line for line in lines)
    assert "  not checked: 1 input registers fed from their pads, covered by the I/O budgets" in lines


def test_short_path_fails(tmp_path, table):
    def shorten(report):
        endpoint(report, "count_TRELLIS_FF_Q_1", "M")["delay"] = [0.450, 0.912]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, shorten)), 1, table, 0.30)
    assert not ok
    assert any("worst slack -0.082" in line and "violations 1" in line for line in lines)


def test_larger_skew_fails(tmp_path, table):
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path)), 1, table, 0.45)
    assert not ok


def test_report_without_minimum_fails(tmp_path, table):
    def drop_minimum(report):
        endpoint(report, "count_TRELLIS_FF_Q", "DI")["delay"] = [3.870]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, drop_minimum)), 1, table, 0.30)
    assert not ok
    assert "  count_TRELLIS_FF_Q.DI: no minimum and maximum arrival in the report" in lines


def test_unpropagated_minimum_fails(tmp_path, table):
    def sentinel(report):
        endpoint(report, "count_TRELLIS_FF_Q", "DI")["delay"] = [2147483.647, 3.870]
    assert not hold_check.seed_lines(str(seed_folder(tmp_path, sentinel)), 1, table, 0.30)[1]


def test_report_without_detail_fails(tmp_path, table):
    def strip(report):
        del report["detailed_net_timings"]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, strip)), 1, table, 0.30)
    assert not ok
    assert lines[-1] == "  hold: not checked"
    assert "--detailed-timing-report" in lines[-2]


def test_endpoint_without_hold_figure_fails(tmp_path, table):
    def retype(report):
        endpoint(report, "count_TRELLIS_FF_Q_1", "CE")["port"] = "CLK"
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, retype)), 1, table, 0.30)
    assert not ok
    assert "  count_TRELLIS_FF_Q_1.CLK (TRELLIS_FF): no hold time in the timing data" in lines


def test_cell_missing_from_netlist_fails(tmp_path, table):
    def rename(report):
        endpoint(report, "table.mem.0.0", "ADA5")["cell"] = "table.mem.0.1"
    assert not hold_check.seed_lines(str(seed_folder(tmp_path, rename)), 1, table, 0.30)[1]


def test_missing_files_and_database_fail(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "hold_check.py"), str(tmp_path), "1"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no timing report" in result.stdout
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "hold_check.py"), "--database",
                             str(tmp_path), str(tmp_path), "1"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no Trellis database" in result.stderr


def test_run_verdicts(tmp_path):
    def shorten(report):
        endpoint(report, "count_TRELLIS_FF_Q_1", "M")["delay"] = [0.450, 0.912]
    good = seed_folder(tmp_path / "good")
    bad = seed_folder(tmp_path / "bad", shorten)
    for seed, source in (("seed2", bad / "seed1"), ("seed3", good / "seed1")):
        (good / seed).mkdir()
        for name in ("report.json", "routed.json"):
            shutil.copy(source / name, good / seed / name)

    def run(*seeds):
        return subprocess.run([sys.executable, os.path.join(ROOT, "tools", "hold_check.py"), str(good), *seeds],
                              capture_output=True, text=True)
    assert run("1", "2", "3").returncode == 0
    result = run("2", "1", "3")
    assert result.returncode != 0 and "committed seed 2" in result.stderr
    result = run("1", "2", "4")
    assert result.returncode != 0 and "any other seed" in result.stderr
