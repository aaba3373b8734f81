import glob
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OOC = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "flow", "ooc", "*", "run.sh")))
DEVICE_LINE = 'DEVICE="--85k --package CABGA554 --speed 8"'


@pytest.fixture
def tree(tmp_path):
    for name in ("Makefile", "constraints/ddor.lpf", "tools/flowcheck.py"):
        os.makedirs(tmp_path / os.path.dirname(name), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), tmp_path / name)
    shutil.copytree(os.path.join(ROOT, "flow"), tmp_path / "flow", ignore=shutil.ignore_patterns("__pycache__"))
    return tmp_path


def edit(tree, path, old, new):
    text = (tree / path).read_text()
    assert text.count(old) == 1, (path, old)
    (tree / path).write_text(text.replace(old, new))


def check(tree):
    result = subprocess.run([sys.executable, str(tree / "tools" / "flowcheck.py")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def line_of(path, text):
    with open(os.path.join(ROOT, path)) as handle:
        return next(number for number, line in enumerate(handle, 1) if text in line)


def pnr_line():
    return line_of("flow/pnr.sh", "nextpnr-ecp5 $DEVICE")


def test_release_flow_passes(tree):
    code, output = check(tree)
    assert code == 0, output
    assert "%d nextpnr-ecp5 and 1 ecppack commands run the LFE5U-85F, speed 8, CABGA554" % (len(OOC) + 2) in output


def test_pnr_grade_6_fails(tree):
    edit(tree, "flow/pnr.sh", DEVICE_LINE, DEVICE_LINE.replace("--speed 8", "--speed 6"))
    code, output = check(tree)
    assert code == 1
    assert ("flow/pnr.sh:%d: nextpnr-ecp5 runs device --85k, package CABGA554, speed 6, not --85k --package "
            "CABGA554 --speed 8" % pnr_line()) in output


def test_pnr_other_part_fails(tree):
    edit(tree, "flow/pnr.sh", DEVICE_LINE, 'DEVICE="--25k --package CABGA256 --speed 6"')
    code, output = check(tree)
    assert code == 1
    assert "flow/pnr.sh:%d: nextpnr-ecp5 runs device --25k, package CABGA256, speed 6" % pnr_line() in output


def test_pnr_device_from_the_environment_fails(tree):
    edit(tree, "flow/pnr.sh", DEVICE_LINE, 'DEVICE=${DEVICE:-"--85k --package CABGA554 --speed 8"}')
    code, output = check(tree)
    assert code == 1
    assert "nextpnr-ecp5 with '$DEVICE', which the check cannot read as options" in output


def test_pnr_quoted_device_fails(tree):
    # one word to nextpnr, which it rejects as an option
    edit(tree, "flow/pnr.sh", "nextpnr-ecp5 $DEVICE", 'nextpnr-ecp5 "$DEVICE"')
    code, output = check(tree)
    assert code == 1
    assert "'--85k --package CABGA554 --speed 8', which the check cannot read as options" in output


def test_pnr_grade_in_an_optional_script_list_fails(tree):
    edit(tree, "flow/pnr.sh", 'scripts="$scripts --pre-place flow/floorplan.py"',
         'scripts="$scripts --pre-place flow/floorplan.py --speed 6"')
    code, output = check(tree)
    assert code == 1
    assert "speed 8 6, not" in output


def test_abbreviated_option_fails(tree):
    # boost takes --spe for --speed
    edit(tree, "flow/pnr.sh", "--placer static", "--placer static --spe 6")
    code, output = check(tree)
    assert code == 1
    assert "nextpnr-ecp5 with '--spe'" in output


def test_makefile_grade_6_fails(tree):
    edit(tree, "Makefile", "DEVICE := --85k --package CABGA554 --speed 8", "DEVICE := --85k --package CABGA554 --speed 6")
    code, output = check(tree)
    assert code == 1
    assert ("Makefile:%d: nextpnr-ecp5 runs device --85k, package CABGA554, speed 6"
            % line_of("Makefile", "nextpnr-ecp5 $(DEVICE)")) in output


def test_makefile_device_left_to_the_environment_fails(tree):
    edit(tree, "Makefile", "DEVICE := ", "DEVICE ?= ")
    code, output = check(tree)
    assert code == 1
    assert "nextpnr-ecp5 with '${DEVICE}'" in output


def test_makefile_pack_without_nextpnr_fails(tree):
    edit(tree, "Makefile", "\tnextpnr-ecp5 $(DEVICE)", "\t$(NEXTPNR) $(DEVICE)")
    code, output = check(tree)
    assert code == 1
    assert "Makefile: no nextpnr-ecp5 command found" in output


@pytest.mark.parametrize("script", OOC)
def test_ooc_grade_6_fails(tree, script):
    edit(tree, script, "--85k --package CABGA554 --speed 8", "--85k --package CABGA554 --speed 6")
    code, output = check(tree)
    assert code == 1
    assert "%s:" % script in output and "speed 6, not --85k" in output
    assert output.count("flowcheck:") == 1


def test_ooc_defaults_fail(tree):
    # without the options nextpnr takes the 85k in its default package and grade
    edit(tree, "flow/ooc/control/run.sh", "--package CABGA554 --speed 8 ", "")
    code, output = check(tree)
    assert code == 1
    assert "package CABGA381 (default), speed 6 (default)" in output


def test_ooc_device_from_a_variable_fails(tree):
    edit(tree, "flow/ooc/sram/run.sh", "nextpnr-ecp5 --85k --package CABGA554 --speed 8", "nextpnr-ecp5 $OOC_DEVICE")
    code, output = check(tree)
    assert code == 1
    line = line_of("flow/ooc/sram/run.sh", "nextpnr-ecp5 --85k")
    assert "flow/ooc/sram/run.sh:%d: nextpnr-ecp5 with '$OOC_DEVICE'" % line in output


def test_ooc_script_without_nextpnr_fails(tree):
    edit(tree, "flow/ooc/corr/run.sh", "( nextpnr-ecp5 ", "( $NEXTPNR ")
    code, output = check(tree)
    assert code == 1
    assert "flow/ooc/corr/run.sh: no nextpnr-ecp5 command found" in output


def test_new_ooc_script_is_checked(tree):
    os.makedirs(tree / "flow" / "ooc" / "extra")
    text = (tree / "flow" / "ooc" / "fit" / "run.sh").read_text()
    (tree / "flow" / "ooc" / "extra" / "run.sh").write_text(text.replace("--85k", "--45k"))
    code, output = check(tree)
    assert code == 1
    line = line_of("flow/ooc/fit/run.sh", "nextpnr-ecp5 --85k")
    assert "flow/ooc/extra/run.sh:%d: nextpnr-ecp5 runs device --45k" % line in output


def test_ecppack_idcode(tree):
    edit(tree, "flow/pnr.sh", "ecppack --compress", "ecppack --idcode 0x41113043 --compress")
    assert check(tree)[0] == 0
    edit(tree, "flow/pnr.sh", "--idcode 0x41113043", "--idcode 0x41111043")
    code, output = check(tree)
    assert code == 1
    assert "ecppack --idcode 0x41111043, the LFE5U-85F is 0x41113043" in output


def test_missing_pnr_script_fails(tree):
    os.remove(tree / "flow" / "pnr.sh")
    code, output = check(tree)
    assert code == 1
    assert "missing flow/pnr.sh" in output
