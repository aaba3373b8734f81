import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "pnr", "multiplier")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
sys.path.insert(0, os.path.join(ROOT, "tools"))

import hold_check  # noqa: E402


def synthesize(folder, name, *defines):
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = ("read_slang %s -v %s/ecp5/cells_bb.v %s %s --top multiplier_pair; synth_ecp5 -top multiplier_pair "
              "-json %s.json; tee -q -o %s.stat stat"
              % (" ".join("-D " + define for define in defines), cells,
                 os.path.join(ROOT, "rtl", "dsp", "registered_multiplier.sv"), os.path.join(CASE, "multiplier.sv"),
                 name, name))
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=folder,
                   env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    return os.path.join(folder, name + ".json")


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("multiplier"))
    synthesize(folder, "pair")
    synthesize(folder, "foreign", "FOREIGN")
    synthesize(folder, "combinational", "COMBINATIONAL")
    with open(os.path.join(ROOT, "flow", "clock_networks.py")) as handle:
        script = handle.read()
    start = script.index("CLOCKS = [")
    end = script.index("]\n", start) + 2
    with open(os.path.join(folder, "networks.py"), "w") as handle:
        handle.write(script[:start] + "CLOCKS = [('proc_clk', 'proc_clk')]\n" + script[end:])
    env = dict(os.environ, CLOCK_DELAYS=os.path.join(folder, "clock_delays.json"))
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", "pair.json", "--pre-pack", "networks.py",
                    "--post-route", os.path.join(ROOT, "flow", "clock_delays.py"), "--placer", "static",
                    "--write", "routed.json", "--report", "report.json", "--detailed-timing-report",
                    "--sdf", "routed.sdf", "--textcfg", "routed.config", "--log", "nextpnr.log"],
                   check=True, capture_output=True, cwd=folder, env=env, timeout=900)
    return folder


def multiplier_cells(folder):
    with open(os.path.join(folder, "routed.json")) as handle:
        modules = json.load(handle)["modules"]
    cells = next(module["cells"] for module in modules.values() if module.get("cells"))
    return {name: cell for name, cell in cells.items() if cell["type"] == "MULT18X18D"}


def test_netlist_has_the_block_registers(routed):
    (cell,) = multiplier_cells(routed).values()
    for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"):
        assert cell["parameters"][name] == "CLK0"
    assert cell["parameters"]["REG_PIPELINE_CLK"] == "NONE"


def test_configuration_words_are_written(routed):
    with open(os.path.join(routed, "routed.config")) as handle:
        words = [line.split()[1:] for line in handle if line.startswith("enum: MULT18_")]
    settings = {name.split(".", 1)[1]: value for name, value in words if name.split(".", 1)[1].startswith("REG_")}
    for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"):
        assert settings.get(name) == "CLK0", settings

    # the words survive ecppack, read back from the bitstream
    subprocess.run(["ecppack", "routed.config", "routed.bit"], check=True, capture_output=True, cwd=routed, timeout=300)
    subprocess.run(["ecpunpack", "routed.bit", "unpacked.config"], check=True, capture_output=True, cwd=routed,
                   timeout=300)
    tiles = {}
    tile = None
    with open(os.path.join(routed, "unpacked.config")) as handle:
        for line in handle:
            if line.startswith(".tile "):
                tile = line.split()[1]
            elif line.startswith("enum: MULT18_") and ".REG_" in line:
                name, value = line.split()[1:3]
                tiles.setdefault((tile, name.split(".")[0]), {})[name.split(".", 1)[1]] = value
    assert any(all(words.get(name) == "CLK0" for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"))
               for words in tiles.values()), tiles


def test_multiplier_clock_is_on_the_global_network(routed):
    with open(os.path.join(routed, "clock_delays.json")) as handle:
        delays = json.load(handle)
    assert "error" not in delays
    (name,) = multiplier_cells(routed)
    # the pins that nextpnr ties to ground are no clock
    assert delays["pins"][name] == {"CLK0": ["$glbnet$proc_clk", delays["pins"][name]["CLK0"][1]]}
    node = delays["pins"][name]["CLK0"][1]
    wires = []
    while node >= 0:
        wires.append(delays["nodes"][node][0].split("/")[-1])
        node = delays["nodes"][node][1]
    assert any(wire.startswith("G_HPRX") for wire in wires), wires


def test_hold_check_times_the_block_registers(routed):
    database = hold_check.find_database()
    table = hold_check.load_hold_table(database, "8")
    assert hold_check.hold_time(table, "MULT18X18D", "A5") == pytest.approx(0.032)
    assert hold_check.hold_time(table, "MULT18X18D", "B17") == pytest.approx(0.032)
    result = hold_check.check_seed(os.path.join(routed, "report.json"), os.path.join(routed, "routed.json"),
                                   os.path.join(routed, "clock_delays.json"), database)
    assert result["speed"] == "8"
    assert result["faults"] == []
    assert result["crossings"] == []
    with open(os.path.join(routed, "report.json")) as handle:
        report = json.load(handle)
    (name,) = multiplier_cells(routed)
    ends = [entry["port"] for net in report["detailed_net_timings"] for entry in net["endpoints"] if entry["cell"] == name]
    assert sorted(ends) == sorted("%s%d" % (bus, bit) for bus in "AB" for bit in range(18))
    # and the product, operand and mixing flip-flops of the fabric
    assert result["clocks"]["proc_clk"]["endpoints"] == 36 + 18 + 9 + 9
    assert result["clocks"]["proc_clk"]["violations"] == 0


def test_setup_listing_starts_and_ends_at_the_block(routed, tmp_path):
    summary = tmp_path / "paths.json"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "sta_paths.py"),
                             os.path.join(routed, "routed.sdf"), os.path.join(routed, "routed.json"),
                             "--clock", "proc_clk:12.5", "--margin", "12.5", "--json-out", str(summary)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    (name,) = multiplier_cells(routed)
    paths = [group["path"] for group in json.loads(summary.read_text())[0]["groups"]]
    assert any(path[-1][0] == name and path[-1][1][0] in "AB" for path in paths)
    assert any(path[0][0] == name and path[0][1].startswith("P") for path in paths)


def run_cdc(netlist):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "cdc_check.py"), netlist,
                             os.path.join(CASE, "none.csv"), "--clocks", "proc_clk,adc0_dco"],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_multiplier_on_its_own_clock_is_single_domain(routed):
    code, output = run_cdc(os.path.join(routed, "pair.json"))
    assert code == 0, output
    assert output.startswith("cdc_check: ok, 0 crossing endpoints")


def test_operand_from_another_clock_is_a_crossing(routed):
    code, output = run_cdc(os.path.join(routed, "foreign.json"))
    assert code == 1
    assert "multiply.block (adc0_dco to proc_clk) from b_0[0]" in output


def run_utilization(folder, name, netlist=None):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "utilization.py"),
                             os.path.join(folder, name + ".stat"), "--netlist", os.path.join(folder, (netlist or name) + ".json")],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_utilization_counts_the_registered_multipliers(routed):
    code, output = run_utilization(routed, "pair")
    assert code == 0, output
    assert "MULT18X18D          1 of 1 with input and output registers" in output


def test_utilization_fails_on_a_combinational_multiplier(routed):
    code, output = run_utilization(routed, "combinational")
    assert code == 1
    assert "1 MULT18X18D without their input and output registers" in output


def test_utilization_fails_on_a_netlist_of_another_design(routed, tmp_path):
    stat = tmp_path / "empty.stat"
    stat.write_text(open(os.path.join(routed, "pair.stat")).read().replace(" MULT18X18D", " MULT18X18E"))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "utilization.py"), str(stat),
                             "--netlist", os.path.join(routed, "pair.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "1 MULT18X18D in" in result.stderr and "against 0 in the report" in result.stderr
