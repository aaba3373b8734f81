import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "pnr", "hold")
TOOL = os.path.join(ROOT, "tools", "hold_check.py")
sys.path.insert(0, os.path.join(ROOT, "tools"))

import hold_check  # noqa: E402


@pytest.fixture(scope="module")
def database():
    return hold_check.find_database()


@pytest.fixture(scope="module")
def table(database):
    return hold_check.load_hold_table(database, "8")


def seed_folder(tmp_path, edit=None, edit_delays=None, grade="8"):
    target = tmp_path / "seed1"
    target.mkdir(parents=True)
    with open(os.path.join(CASE, "routed.json")) as handle:
        routed = handle.read()
    setting = '        "arch.speed": "8",\n'
    assert setting in routed
    (target / "routed.json").write_text(routed.replace(setting, setting.replace("8", grade) if grade else ""))
    for name, change in (("report.json", edit), ("clock_delays.json", edit_delays)):
        with open(os.path.join(CASE, name)) as handle:
            document = json.load(handle)
        if change:
            change(document)
        (target / name).write_text(json.dumps(document))
    return tmp_path


def endpoint(report, cell, port):
    for net in report["detailed_net_timings"]:
        for entry in net["endpoints"]:
            if entry["cell"] == cell and entry["port"] == port:
                return entry
    raise KeyError(cell + "." + port)


def late_capture(delay):
    """Move the capturing flip-flop of count[0] onto a branch of its own that adds delay."""
    def edit(delays):
        nodes = delays["nodes"]
        nodes.append(["X40/Y81/MUXCLK2", 10, delay, delay, 0])
        nodes.append(["X40/Y81/CLK2_SLICE", len(nodes) - 1, 0.024, 0.034, 0])
        delays["pins"]["count_TRELLIS_FF_Q_1"]["CLK"][1] = len(nodes) - 1
    return edit


def test_hold_times_come_from_the_timing_data(table):
    assert hold_check.hold_time(table, "TRELLIS_FF", "M") == pytest.approx(0.232)
    assert hold_check.hold_time(table, "TRELLIS_FF", "DI") == pytest.approx(0.232)
    assert hold_check.hold_time(table, "TRELLIS_FF", "LSR") == 0.0
    assert hold_check.hold_time(table, "DP16KD", "DIB0") == pytest.approx(0.197)
    assert hold_check.hold_time(table, "IOLOGIC", "TXDATA1") == 0.0
    assert hold_check.hold_time(table, "TRELLIS_FF", "CLK") is None


def test_good_case_meets(tmp_path, database):
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path)), 1, database)
    assert ok, lines
    assert any("proc_clk" in line and "6 endpoints" in line and "worst slack  0.407" in line for line in lines)
    assert "  not checked: 1 input registers fed from their pads, covered by the I/O budgets" in lines
    assert "  launched through logic: 3 endpoints, against every register behind the logic" in lines


def test_clock_delays_enter_the_slack(tmp_path, database, table):
    # the block RAM's clock pin is 0.074 ns earlier than the launching flip-flop's below their shared
    # spine wire, which adds to the slack of its address input
    delays = hold_check.ClockDelays(os.path.join(CASE, "clock_delays.json"))
    assert delays.skew(12, 19) == pytest.approx((0.174, 0.100, 0.250))

    def shorten(report):
        endpoint(report, "table.mem.0.0", "ADA5")["delay"] = [0.300, 2.731]
    folder = seed_folder(tmp_path, shorten) / "seed1"
    result = hold_check.check_seed(str(folder / "report.json"), str(folder / "routed.json"),
                                   str(folder / "clock_delays.json"), database)
    worst = result["clocks"]["proc_clk"]["worst"]
    hold = hold_check.hold_time(table, "DP16KD", "ADA5")
    assert worst.endpoint == "table.mem.0.0.ADA5"
    assert worst.slack == pytest.approx(0.300 + 0.074 - hold)
    assert worst.uncertainty == pytest.approx(0.250)


def test_short_path_fails(tmp_path, database):
    def shorten(report):
        endpoint(report, "count_TRELLIS_FF_Q_1", "M")["delay"] = [0.200, 0.912]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, shorten)), 1, database)
    assert not ok
    assert any("worst slack -0.032" in line and "violations 1" in line for line in lines)
    assert lines[-1] == "  hold: not met"


def test_clock_skew_breaks_hold(tmp_path, database):
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, edit_delays=late_capture(0.5))), 1, database)
    assert not ok
    assert any("worst slack -0.053" in line and "violations 1" in line for line in lines), lines
    assert lines[-1] == "  hold: not met"


def test_margin_below_uncertainty_is_not_shown(tmp_path, database):
    # a late branch of six placeholder pips: 0.181 ns of slack against 0.350 ns of uncertainty
    def placeholders(delays):
        nodes = delays["nodes"]
        parent = 10
        for step in range(6):
            nodes.append(["X40/Y81/STEP%d" % step, parent, 0.05, 0.05, 1])
            parent = len(nodes) - 1
        delays["pins"]["count_TRELLIS_FF_Q_1"]["CLK"][1] = parent
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, edit_delays=placeholders)), 1, database)
    assert not ok
    assert any(line.startswith("  margin below uncertainty on proc_clk: 0.181 ns at count_TRELLIS_FF_Q_1.M")
               for line in lines), lines
    assert lines[-1] == "  hold: not shown, 1 endpoints with a margin below their uncertainty"


def test_missing_clock_delay_file_fails(tmp_path, database):
    folder = seed_folder(tmp_path)
    os.remove(folder / "seed1" / "clock_delays.json")
    lines, ok = hold_check.seed_lines(str(folder), 1, database)
    assert not ok
    assert "no clock delays at" in lines[1] and "flow/clock_delays.py" in lines[1]
    assert lines[-1] == "  hold: not checked"


def test_failed_clock_delay_script_fails(tmp_path, database):
    def failed(delays):
        delays.clear()
        delays["error"] = "ClockDelayError: net $glbnet$proc_clk is not routed to X59/Y41/G_VPTX0900"
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, edit_delays=failed)), 1, database)
    assert not ok
    assert "flow/clock_delays.py failed" in lines[1] and "not routed" in lines[1]


def test_endpoint_without_clock_delay_fails(tmp_path, database):
    def drop(delays):
        del delays["pins"]["table.mem.0.0"]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, edit_delays=drop)), 1, database)
    assert not ok
    assert "  table.mem.0.0.ADA5: no clock delay for proc_clk at the endpoint" in lines
    assert lines[-1] == "  hold: not checked"


def test_launching_register_without_clock_delay_fails(tmp_path, database):
    def drop(delays):
        del delays["pins"]["count_TRELLIS_FF_Q"]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, edit_delays=drop)), 1, database)
    assert not ok
    assert "  no clock delay at the launching register count_TRELLIS_FF_Q" in lines
    assert lines[-1] == "  hold: not checked"


def test_report_without_minimum_fails(tmp_path, database):
    def drop_minimum(report):
        endpoint(report, "count_TRELLIS_FF_Q", "DI")["delay"] = [3.870]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, drop_minimum)), 1, database)
    assert not ok
    assert "  count_TRELLIS_FF_Q.DI: no minimum and maximum arrival in the report" in lines


def test_unpropagated_minimum_fails(tmp_path, database):
    def sentinel(report):
        endpoint(report, "count_TRELLIS_FF_Q", "DI")["delay"] = [2147483.647, 3.870]
    assert not hold_check.seed_lines(str(seed_folder(tmp_path, sentinel)), 1, database)[1]


def test_report_without_detail_fails(tmp_path, database):
    def strip(report):
        del report["detailed_net_timings"]
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, strip)), 1, database)
    assert not ok
    assert lines[-1] == "  hold: not checked"
    assert "--detailed-timing-report" in lines[-2]


def test_endpoint_without_hold_figure_fails(tmp_path, database):
    def retype(report):
        endpoint(report, "count_TRELLIS_FF_Q_1", "CE")["port"] = "CLK"
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, retype)), 1, database)
    assert not ok
    assert "  count_TRELLIS_FF_Q_1.CLK (TRELLIS_FF): no hold time in the timing data" in lines


def test_cell_missing_from_netlist_fails(tmp_path, database):
    def rename(report):
        endpoint(report, "table.mem.0.0", "ADA5")["cell"] = "table.mem.0.1"
    assert not hold_check.seed_lines(str(seed_folder(tmp_path, rename)), 1, database)[1]


def test_grade_comes_from_the_run(tmp_path, database):
    # the hold time of a flip-flop's M input is 0.306 ns at grade 6 against 0.232 ns at grade 8
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, grade="6")), 1, database)
    assert not ok
    assert lines[0] == "seed 1: hold with routed clock delays, speed grade 6"
    assert lines[1].startswith("  smallest margin over uncertainty 0.333 ns on proc_clk"), lines
    assert "  routed for speed grade 6, the release part is grade 8" in lines
    assert lines[-1] == "  hold: not checked"


def test_run_without_grade_fails(tmp_path, database):
    lines, ok = hold_check.seed_lines(str(seed_folder(tmp_path, grade=None)), 1, database)
    assert not ok
    assert "names no speed grade (arch.speed in its settings)" in lines[1]
    assert lines[-1] == "  hold: not checked"


def test_run_of_another_grade_fails(tmp_path):
    folder = seed_folder(tmp_path, grade="7")
    result = subprocess.run([sys.executable, TOOL, str(folder), "1"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "committed seed 1" in result.stderr
    assert "routed for speed grade 7" in (folder / "hold.txt").read_text()


def test_worst_figure_leads_the_seed(tmp_path):
    # adc0_clk sorts first and meets with more to spare; the line that a record quotes must be proc_clk's
    folder = seed_folder(tmp_path)
    result = subprocess.run([sys.executable, TOOL, str(folder), "1"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (folder / "hold.txt").read_text().splitlines()
    assert lines[1].startswith("  smallest margin over uncertainty 0.407 ns on proc_clk")
    assert lines[2].startswith("  worst slack on proc_clk: 0.407 ns at count_TRELLIS_FF_Q_1.M")


def test_missing_files_and_database_fail(tmp_path):
    result = subprocess.run([sys.executable, TOOL, str(tmp_path), "1"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no timing report" in result.stdout
    result = subprocess.run([sys.executable, TOOL, "--database", str(tmp_path), str(tmp_path), "1"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no Trellis database" in result.stderr


def test_run_verdicts(tmp_path):
    def shorten(report):
        endpoint(report, "count_TRELLIS_FF_Q_1", "M")["delay"] = [0.200, 0.912]
    good = seed_folder(tmp_path / "good")
    bad = seed_folder(tmp_path / "bad", shorten)
    for seed, source in (("seed2", bad / "seed1"), ("seed3", good / "seed1")):
        (good / seed).mkdir()
        for name in ("report.json", "routed.json", "clock_delays.json"):
            shutil.copy(source / name, good / seed / name)

    def run(*seeds):
        return subprocess.run([sys.executable, TOOL, str(good), *seeds], capture_output=True, text=True)
    assert run("1", "2", "3").returncode == 0
    result = run("2", "1", "3")
    assert result.returncode != 0 and "committed seed 2" in result.stderr
    result = run("1", "2", "4")
    assert result.returncode != 0 and "any other seed" in result.stderr
