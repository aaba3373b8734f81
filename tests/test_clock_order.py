import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "tests", "cases", "pnr", "ten_clocks", "ten_clocks.v")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
# buffer names out of creation order, so that the walk of a reloaded design (reverse order of names)
# differs from the fresh walk; clk[0] to clk[3] drive block RAM
NAMES = ["c", "d", "e", "a", "b", "f", "g", "h", "i", "j"]
BLOCK_RAM_CLOCKS = set(NAMES[:4])


def networks(log_path):
    with open(log_path) as handle:
        found = re.findall(r"routing clock net \$glbnet\$(\w+) using global (\d+)", handle.read())
    return {name: int(index) for name, index in found}


def faults(found):
    lost = ["%s has no network" % name for name in sorted(NAMES) if name not in found]
    slow = ["%s is on network %d" % (name, found[name]) for name in sorted(BLOCK_RAM_CLOCKS & set(found))
            if found[name] > 7]
    return lost + slow


def nextpnr(folder, name, *options):
    log = os.path.join(folder, name + ".log")
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--placer", "static", "--log", log, *options],
                   check=True, capture_output=True, cwd=folder)
    return log


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("ten_clocks"))
    with open(os.path.join(ROOT, "flow", "clock_networks.py")) as handle:
        script = handle.read()
    start = script.index("CLOCKS = [")
    end = script.index("]\n", start) + 2
    with open(os.path.join(folder, "networks.py"), "w") as handle:
        handle.write(script[:start] + 'CLOCKS = %r\n' % [(name, "clk[%d]" % index) for index, name in enumerate(NAMES)]
                     + script[end:])
    subprocess.run(["yosys", "-q", "-p", "synth_ecp5 -top ten_clocks -json ten_clocks.json", DESIGN],
                   check=True, cwd=folder)
    return folder


@pytest.mark.parametrize("ordered", [True, False])
def test_reloaded_design_keeps_block_ram_networks(netlist, ordered):
    order = ["--pre-place", os.path.join(ROOT, "flow", "clock_order.py")] if ordered else []
    tag = "ordered" if ordered else "plain"
    fresh = nextpnr(netlist, tag + "_fresh", "--json", "ten_clocks.json", "--pre-pack", "networks.py", *order,
                    "--write", tag + "_placed.json", "--no-route")
    assert os.path.exists(os.path.join(netlist, tag + "_placed.json")), fresh
    routed = nextpnr(netlist, tag + "_route", "--json", "ten_clocks.json", "--pre-pack", "networks.py", *order)
    reloaded = nextpnr(netlist, tag + "_reload", "--json", tag + "_placed.json", "--no-pack", "--no-place")
    assert faults(networks(routed)) == []
    if ordered:
        assert faults(networks(reloaded)) == []
    else:
        assert faults(networks(reloaded)) == ["a has no network"]
