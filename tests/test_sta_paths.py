import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "sta")
TOOL = os.path.join(ROOT, "tools", "sta_paths.py")


def run(tmp_path, *clocks, sdf="small.sdf"):
    out = tmp_path / "paths.json"
    args = [sys.executable, TOOL, os.path.join(CASES, sdf) if os.sep not in sdf else sdf,
            os.path.join(CASES, "small_routed.json"), "--margin", "2", "--json-out", str(out)]
    for clock in clocks:
        args += ["--clock", clock]
    result = subprocess.run(args, capture_output=True, text=True)
    summary = json.loads(out.read_text()) if out.exists() else None
    return result, summary


def endpoints(summary):
    return {g["path"][-1][0]: g["worst"] for g in summary[0]["groups"]}


def test_arrival_sums_clock_to_output_routes_and_cells(tmp_path):
    result, summary = run(tmp_path, "proc_clk:1.5")
    assert result.returncode == 0, result.stdout + result.stderr
    # 400 clock to output, 300 route, 180 LUT, 400 route
    assert abs(endpoints(summary)["capture"] - 1.280) < 1e-9


def test_second_half_of_a_carry_slice_follows_nextpnr(tmp_path):
    result, summary = run(tmp_path, "proc_clk:1.5")
    # 400 + 200 + 355 (A to carry out) + 0 (second half) + 56 + (328 - 35) + 100
    assert abs(endpoints(summary)["carry_end"] - 1.404) < 1e-9
    assert summary[0]["worst"] == 1.404


def test_path_over_the_period_fails(tmp_path):
    result, summary = run(tmp_path, "proc_clk:1.3")
    assert result.returncode == 1
    assert summary[0]["verdict"] == "MISSED"
    assert "setup missed on proc_clk" in result.stdout


def test_unknown_clock_fails(tmp_path):
    result, _ = run(tmp_path, "sram_clock:10")
    assert result.returncode != 0
    assert "0 clock buffers drive $glbnet$sram_clock" in result.stderr


def test_sdf_without_setup_checks_fails(tmp_path):
    text = open(os.path.join(CASES, "small.sdf")).read()
    bad = tmp_path / "bad.sdf"
    bad.write_text("\n".join(line for line in text.splitlines() if "SETUPHOLD" not in line))
    result, _ = run(tmp_path, "proc_clk:1.5", sdf=str(bad))
    assert result.returncode != 0
    assert "no interconnect, clock-to-output or setup entries" in result.stderr


def test_unparsed_setup_line_fails(tmp_path):
    text = open(os.path.join(CASES, "small.sdf")).read()
    bad = tmp_path / "bad.sdf"
    bad.write_text(text.replace("(SETUPHOLD (posedge DI) (posedge CLK)", "(SETUPHOLD DI CLK", 1))
    result, _ = run(tmp_path, "proc_clk:1.5", sdf=str(bad))
    assert result.returncode != 0
    assert "unparsed line" in result.stderr
