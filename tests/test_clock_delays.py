import json
import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "tests", "cases", "pnr", "ten_clocks", "ten_clocks.v")
SCRIPT = os.path.join(ROOT, "flow", "clock_delays.py")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
DATABASE_DIRS = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("clock_delays"))
    with open(os.path.join(ROOT, "flow", "clock_networks.py")) as handle:
        script = handle.read()
    start = script.index("CLOCKS = [")
    end = script.index("]\n", start) + 2
    with open(os.path.join(folder, "networks.py"), "w") as handle:
        handle.write(script[:start] + "CLOCKS = %r\n" % [("c%d" % index, "clk[%d]" % index) for index in range(10)]
                     + script[end:])
    subprocess.run(["yosys", "-q", "-p", "synth_ecp5 -top ten_clocks -json ten_clocks.json", DESIGN],
                   check=True, cwd=folder, env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    return folder


def route(folder, name, database=None):
    output = os.path.join(folder, name + ".json")
    env = dict(os.environ, CLOCK_DELAYS=output)
    if database:
        env["TRELLIS_DB"] = database
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", "ten_clocks.json", "--pre-pack", "networks.py",
                    "--pre-place", os.path.join(ROOT, "flow", "clock_order.py"), "--post-route", SCRIPT,
                    "--placer", "static", "--write", name + "_routed.json", "--log", name + ".log"],
                   check=True, capture_output=True, cwd=folder, env=env)
    with open(output) as handle:
        return json.load(handle)


def path_of(delays, node):
    wires = []
    while node >= 0:
        wires.append(delays["nodes"][node])
        node = delays["nodes"][node][1]
    return wires[::-1]


def test_every_clock_pin_reaches_its_pad(netlist):
    delays = route(netlist, "good")
    assert "error" not in delays
    pins = [(cell, port, net, node) for cell, ports in delays["pins"].items() for port, (net, node) in ports.items()]
    with open(os.path.join(netlist, "good_routed.json")) as handle:
        cells = json.load(handle)["modules"]["top"]["cells"]
    clock_pins = [(name, port) for name, cell in cells.items() for port, bits in cell["connections"].items()
                  if port in ("CLK", "CLKA", "CLKB", "WCK") and bits and cell["type"] != "DCCA"]
    assert sorted((cell, port) for cell, port, net, node in pins) == sorted(clock_pins)
    for cell, port, net, node in pins:
        wires = path_of(delays, node)
        names = [wire[0].split("/")[-1] for wire in wires]
        assert delays["roots"][str(delays["nodes"].index(wires[0]))].endswith("$tr_io.O")
        # the tap, spine and quadrant joins of the global network are all on the path
        assert any(name.startswith(("L_HPBX", "R_HPBX")) for name in names), names
        assert any(name.startswith("G_HPRX") for name in names), names
        assert any("PCLK" in name for name in names), names
        assert any(name.startswith("G_CLKO_") for name in names), names
        assert sum(wire[2] for wire in wires) > 0.5
        # nextpnr's 50 ps for a pip without timing data is marked, a delay from the timing data is not
        assert all(wire[4] for wire in wires if (wire[2], wire[3]) == (0.05, 0.05)), wires
        assert not any(wire[4] for wire in wires if wire[2] not in (0.0, 0.05)), wires


def test_reloaded_design_gives_the_same_delays(netlist):
    delays = route(netlist, "first")
    output = os.path.join(netlist, "reload.json")
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", "first_routed.json", "--run", SCRIPT, "--log", "reload.log"],
                   check=True, capture_output=True, cwd=netlist, env=dict(os.environ, CLOCK_DELAYS=output))
    with open(output) as handle:
        reloaded = json.load(handle)

    def paths(document):
        return {(cell, port): (net, [tuple(wire[:1] + wire[2:]) for wire in path_of(document, node)])
                for cell, ports in document["pins"].items() for port, (net, node) in ports.items()}
    assert paths(reloaded) == paths(delays)


def test_unknown_tap_is_written_as_a_failure(netlist, tmp_path):
    source = next(folder for folder in DATABASE_DIRS if os.path.isdir(os.path.join(folder, "ECP5")))
    chip = os.path.join(tmp_path, "ECP5", "LFE5U-85F")
    os.makedirs(chip)
    with open(os.path.join(source, "ECP5", "LFE5U-85F", "globals.json")) as handle:
        layout = json.load(handle)
    layout["taps"] = {}
    with open(os.path.join(chip, "globals.json"), "w") as handle:
        json.dump(layout, handle)
    delays = route(netlist, "no_taps", database=str(tmp_path))
    assert set(delays) == {"error"}
    assert "no tap drives" in delays["error"]
    assert os.path.getsize(os.path.join(netlist, "no_taps_routed.json")) > 0


def test_missing_output_name_stops_nextpnr(netlist):
    result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", "ten_clocks.json", "--run", SCRIPT],
                            capture_output=True, text=True, cwd=netlist,
                            env={key: value for key, value in os.environ.items() if key != "CLOCK_DELAYS"})
    assert result.returncode != 0
    assert "CLOCK_DELAYS names no output file" in result.stdout + result.stderr

