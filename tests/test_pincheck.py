import csv
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PINCHECK = ROOT / 'tools' / 'pincheck.py'
LPF = ROOT / 'constraints' / 'ddor.lpf'
TABLE = ROOT / 'constraints' / 'pin_table.csv'
CASES = ROOT / 'tests' / 'cases' / 'pincheck'


def run(*args):
    result = subprocess.run([sys.executable, str(PINCHECK), *map(str, args)], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def fault_kinds(output):
    kinds = set()
    for line in output.splitlines():
        match = re.match(r'pincheck: ([a-z-]+): ', line)
        assert match, f'unexpected output line: {line}'
        kinds.add(match[1])
    return kinds


def test_committed_files_pass():
    code, output = run(LPF, TABLE, '--check-doc', 'doc/pin_bank_plan.rst')
    assert code == 0, output
    assert output.strip() == 'pincheck: ok, 159 ports on 173 pins'


def test_pin_count_per_bank():
    code, output = run(LPF, TABLE, '--banks')
    assert code == 0, output
    counts = {int(m[1]): (int(m[2]), int(m[3])) for m in
              re.finditer(r'bank (\d+) \(.*?\): (\d+) of (\d+) pins used', output)}
    assert counts == {0: (16, 32), 1: (20, 40), 2: (18, 32), 3: (48, 48), 4: (14, 14), 6: (39, 48), 7: (18, 32),
                      8: (0, 13)}


def test_table_totals():
    with open(TABLE, newline='') as handle:
        rows = list(csv.DictReader(handle))
    groups = {'sram': 99, 'adc': 36, 'eth': 32, 'led': 4}
    for prefix, count in groups.items():
        assert sum(row['port'].startswith(prefix) for row in rows) == count, prefix
    assert {row['port'] for row in rows if not row['port'].startswith(tuple(groups))} == {'ref_clk_10m', 'pps_in'}


BAD_CASES = [
    ('no_pin', {'no-pin'}, 'pin A1 is not a CABGA554 I/O'),
    ('wrong_bank', {'wrong-bank'}, 'led[0]: pin A21 is in bank 1, table says 0'),
    ('lvds_complement_pad', {'lvds-pair'}, 'pin K6 is a complement pad'),
    ('lvds_top_bank', {'lvds-pair'}, 'pin B4 is in bank 0, differential inputs need bank'),
    ('lvds_wrong_complement', {'lvds-pair'}, 'complement of M21 is M23, table says C23'),
    ('clock_pin', {'clock-pin'}, 'eth1_rxc: clock input on pin B13'),
    ('duplicate', {'duplicate'}, 'pin A21 used by led[0], led[1] in the LPF'),
    ('duplicate_complement', {'duplicate', 'moved'}, 'pin L4 used by adc0_d[0] (complement), adc0_spi_sclk'),
    ('vccio', {'vccio'}, 'bank 1 mixes standards of different VCCIO'),
    ('unlocated', {'unlocated'}, 'sram_a[20]: no LOCATE'),
    ('unknown_port', {'unknown-port'}, 'LOCATE for port "sram_a[21]"'),
    ('moved', {'moved'}, 'sram_a[20] located on K2, frozen table has L1'),
    ('attribute', {'mismatch'}, 'eth0_txd[0] SLEWRATE=SLOW, frozen table has FAST'),
    ('frequency', {'mismatch'}, 'eth0_rxc: FREQUENCY 100.0 MHz in the LPF, frozen table has 125.0'),
    ('parse', {'parse'}, 'cannot parse "IOBUF PORT "led[0]" IO_TYPE LVCMOS25"'),
    ('unterminated', {'parse', 'mismatch'}, 'statement without ";"'),
    ('function', {'function'}, 'pin A12 has function "PCLKT0_0", table says "PCLKT0_1"'),
    ('config_bank', {'config-bank'}, 'led[3]: pin AD3 is in configuration bank 8'),
    ('table_format', {'table', 'unknown-port'}, 'bad direction "input"'),
    ('netlist', {'netlist'}, 'eth1_irq_n: port of ddor_top without a row in the pin table'),
    ('stale_doc', {'doc'}, 'generated part differs from the pin table'),
]


@pytest.mark.parametrize('name, kinds, message', BAD_CASES, ids=[case[0] for case in BAD_CASES])
def test_bad_input_fails(name, kinds, message):
    case = CASES / name
    args = [case / 'ddor.lpf' if (case / 'ddor.lpf').exists() else LPF,
            case / 'pin_table.csv' if (case / 'pin_table.csv').exists() else TABLE]
    if (case / 'netlist.json').exists():
        args += ['--netlist', case / 'netlist.json']
    if (case / 'pin_bank_plan.rst').exists():
        args += ['--check-doc', case / 'pin_bank_plan.rst']
    code, output = run(*args)
    assert code == 1, output
    assert fault_kinds(output) == kinds, output
    assert message in output


def test_every_case_is_listed():
    assert sorted(p.name for p in CASES.iterdir() if p.is_dir() and not p.name.startswith('pll')) == \
        sorted(case[0] for case in BAD_CASES)


def test_missing_device_data_fails(tmp_path):
    code, output = run(LPF, TABLE, '--iodb', tmp_path / 'iodb.json')
    assert code == 2
    assert output.startswith('pincheck: iodb: cannot use')


def test_missing_lpf_fails(tmp_path):
    code, output = run(tmp_path / 'ddor.lpf', TABLE)
    assert code == 2
    assert output.startswith('pincheck: missing: cannot read')


def test_matching_netlist_passes(tmp_path):
    ports = {}
    with open(TABLE, newline='') as handle:
        for row in csv.DictReader(handle):
            if row['leg'] == 'complement':
                continue
            name = row['port'].split('[')[0]
            direction = {'in': 'input', 'out': 'output', 'inout': 'inout'}[row['direction']]
            bits = ports.setdefault(name, {'direction': direction, 'bits': []})['bits']
            bits.append(2 + sum(len(port['bits']) for port in ports.values()))
    netlist = {'modules': {'ddor_top': {'attributes': {'top': '1'}, 'ports': ports}}}
    path = tmp_path / 'netlist.json'
    path.write_text(json.dumps(netlist))
    code, output = run(LPF, TABLE, '--netlist', path)
    assert code == 0, output


PLLCHECK = ROOT / 'tools' / 'pllcheck.py'
PLAN = ROOT / 'doc' / 'clock_reset_plan.rst'


def run_pllcheck(*args, env=None):
    result = subprocess.run([sys.executable, str(PLLCHECK), *map(str, args)], cwd=ROOT, capture_output=True,
                            text=True, timeout=120, env=env)
    return result.returncode, result.stdout + result.stderr


def pll_faults(output, kind):
    return [line for line in output.splitlines() if line.startswith(f'pllcheck: {kind}: ')]


def test_pll_table_is_legal_and_consistent():
    code, output = run_pllcheck(PLAN)
    assert 'pllcheck: PLL_A table: VCO 800 MHz, CLKOP 80 MHz, CLKOS 100 MHz, CLKOS2 100 MHz' in output
    assert 'pllcheck: PLL_B table: VCO 625 MHz, CLKOP 125 MHz, CLKOS 125 MHz' in output
    assert pll_faults(output, 'table') == [], output
    assert pll_faults(output, 'rtl') == [], output


def test_pll_wrapper_that_differs_from_the_table_fails():
    wrapper = 'tests/cases/pincheck/pll_rtl/pll_a.sv'
    code, output = run_pllcheck(PLAN, '--rtl', wrapper, 'rtl/io/pll_b.sv')
    assert code == 1, output
    assert pll_faults(output, 'rtl') == [f'pllcheck: rtl: PLL_A: {wrapper} sets CLKOS2_CPHASE 13, parameter table has 7']


@pytest.mark.xfail(strict=True, reason='ecppll fixes the VCO for CLKOP alone (560 MHz) and cannot give 100 MHz '
                                       'on CLKOS and CLKOS2 of PLL_A')
def test_pll_table_agrees_with_ecppll():
    code, output = run_pllcheck(PLAN)
    assert code == 0, output


PLL_CASES = [
    ('pll_divider', 'table', 'PLL_A: CLKOS (sram_clk) gives 114.286 MHz from the dividers, clock table has 100'),
    ('pll_phase', 'table', 'PLL_A: CLKOS2 (sram_fwd_clk) gives 225 degrees from CPHASE/FPHASE, clock table has 270'),
    ('pll_range', 'table', 'PLL_B: PFD 2.5 MHz is outside 3.125 to 400 MHz'),
    ('pll_ecppll', 'ecppll', 'PLL_B: ecppll proposes VCO 625 MHz, table has 750'),
]


@pytest.mark.parametrize('name, kind, message', PLL_CASES, ids=[case[0] for case in PLL_CASES])
def test_bad_pll_table_fails(name, kind, message):
    code, output = run_pllcheck(CASES / name / 'clock_reset_plan.rst')
    assert code == 1, output
    assert f'pllcheck: {kind}: {message}' in pll_faults(output, kind), output
    if kind == 'ecppll':
        assert pll_faults(output, 'table') == [], output


def test_pll_cases_are_listed():
    assert sorted(p.name for p in CASES.iterdir() if p.name.startswith('pll')) == sorted([c[0] for c in PLL_CASES] + ['pll_rtl'])


def test_pllcheck_without_ecppll_fails(tmp_path):
    code, output = run_pllcheck(PLAN, env={'PATH': str(tmp_path)})
    assert code == 2
    assert output.strip() == 'pllcheck: ecppll is not on PATH'
