import importlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
GENERATOR = ROOT / 'tools' / 'gen_rtl_tables.py'
PACKAGE = ROOT / 'rtl' / 'ddor_tables_pkg.sv'

sys.path.insert(0, str(ROOT / 'tests' / 'model'))
sys.path.insert(0, str(ROOT / 'tools'))
import reference as ref  # noqa: E402

gen_rtl_tables = importlib.import_module('gen_rtl_tables')

FAULT_KINDS = {
    'efficiency': r'prototype efficiency (\d\.\d+) below 0\.98$',
    'one bin': r'prototype rejection (\d+\.\d) dB at one bin below 50\.0 dB$',
    'beyond': r'prototype rejection (\d+\.\d) dB beyond 1\.5 bins below 50\.0 dB$',
}


def fault_kinds(lines):
    kinds = {}
    for line in lines:
        matches = [(kind, re.match(pattern, line)) for kind, pattern in FAULT_KINDS.items()]
        found = [(kind, match) for kind, match in matches if match]
        assert len(found) == 1, f'unparsed fault line: {line}'
        kinds[found[0][0]] = float(found[0][1][1])
    return kinds


def kaiser_sinc(beta, width):
    return ref.pfb_coefficients(width, beta)


def far_bump():
    # a weak tone ten bins out raises the far sidelobes and leaves the main lobe alone
    i = np.arange(1024)
    bump = np.round(200 * np.kaiser(1024, 3.0) * np.cos(2 * np.pi * 10 * (i - 511.5) / 128)).astype(int)
    return (np.array(ref.pfb_coefficients()) + bump).tolist()


BAD_PROTOTYPES = {
    'hann_four_tap': (ref.hann_four_tap_coefficients, 4, {'efficiency', 'one bin'}),
    'sinc_wrong_way_round': (lambda: kaiser_sinc(3.0, 128 / 0.975), 8, {'efficiency', 'one bin'}),
    'kaiser_beta_2_5': (lambda: kaiser_sinc(2.5, 124.8), 8, {'one bin'}),
    'kaiser_beta_2': (lambda: kaiser_sinc(2.0, 124.8), 8, {'one bin', 'beyond'}),
    'far_bump': (far_bump, 8, {'beyond'}),
}


def test_committed_prototype_has_no_fault():
    faults, figures = gen_rtl_tables.prototype_faults(ref.pfb_coefficients(), 8)
    assert faults == []
    efficiency, at_one, beyond = figures
    assert (round(efficiency, 3), round(at_one, 1), round(beyond, 1)) == (0.981, 53.6, 54.8)


@pytest.mark.parametrize('name', BAD_PROTOTYPES)
def test_prototype_faults_on_bad_prototypes(name):
    make, taps, expected = BAD_PROTOTYPES[name]
    coefficients = make()
    faults, figures = gen_rtl_tables.prototype_faults(coefficients, taps)
    assert set(fault_kinds(faults)) == expected

    own = ref.prototype_figures(coefficients, taps)
    assert abs(figures[0] - own[0]) < 5e-4
    assert abs(figures[1] - own[1]) < 0.05 and abs(figures[2] - own[2]) < 0.05


def test_wrong_way_round_figures():
    _, figures = gen_rtl_tables.prototype_faults(kaiser_sinc(3.0, 128 / 0.975), 8)
    assert round(figures[0], 3) == 0.974 and round(figures[1], 1) == 49.3
    _, figures = gen_rtl_tables.prototype_faults(ref.hann_four_tap_coefficients(), 4)
    assert round(figures[0], 3) == 0.947


def run_generator(root, *args):
    env = {key: value for key, value in os.environ.items() if key != 'PYTHONPATH'}
    result = subprocess.run([sys.executable, str(root / 'tools' / 'gen_rtl_tables.py'), *map(str, args)],
                            cwd=root, env=env, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout, result.stderr


def test_check_passes_on_committed_package():
    code, out, err = run_generator(ROOT, '--check')
    assert code == 0, err
    figures = re.search(r'efficiency (\d\.\d{4}), (\d+\.\d) dB at one bin, (\d+\.\d) dB beyond 1\.5 bins', out)
    assert figures, out
    assert (figures[1], figures[2], figures[3]) == ('0.9811', '53.6', '54.8')
    assert 'ddor_tables_pkg.sv matches the generator' in out


def test_check_fails_on_tampered_package(tmp_path):
    text = PACKAGE.read_text()
    table = text.index('PFB_COEFFS(')
    entry = re.compile(r"10'd511: return 18'sd(\d+);").search(text, table)
    assert entry and entry[1] == '65534'
    tampered_text = text[:entry.start(1)] + '65533' + text[entry.end(1):]
    tampered = tmp_path / 'ddor_tables_pkg.sv'
    tampered.write_text(tampered_text)
    code, _, err = run_generator(ROOT, '--check', '--output', tampered)
    assert code == 1
    assert 'differs from the generator output' in err


def model_copy(tmp_path, old, new):
    shutil.copytree(ROOT / 'model' / 'ddor_model', tmp_path / 'model' / 'ddor_model',
                    ignore=shutil.ignore_patterns('__pycache__'))
    (tmp_path / 'tools').mkdir()
    shutil.copy(GENERATOR, tmp_path / 'tools')
    (tmp_path / 'rtl').mkdir()
    shutil.copy(PACKAGE, tmp_path / 'rtl')
    tables = tmp_path / 'model' / 'ddor_model' / 'tables.py'
    text = tables.read_text()
    assert text.count(old) == 1, f'{old} not found in the model tables'
    tables.write_text(text.replace(old, new))
    return tmp_path


@pytest.mark.parametrize('old,new,expected', [
    ('PFB_SINC_WIDTH = 124.8', 'PFB_SINC_WIDTH = 128 / 0.975', {'efficiency': 0.974, 'one bin': 49.3}),
    ('PFB_KAISER_BETA = 3.0', 'PFB_KAISER_BETA = 2.5', {'one bin': 48.5}),
])
def test_generator_fails_on_short_prototype(tmp_path, old, new, expected):
    root = model_copy(tmp_path, old, new)
    code, out, err = run_generator(root, '--check')
    assert code != 0
    assert 'matches the generator' not in out
    kinds = fault_kinds(err.strip().splitlines())
    assert set(kinds) == set(expected)
    for kind, value in expected.items():
        assert round(kinds[kind], 3 if kind == 'efficiency' else 1) == value
    assert (root / 'rtl' / 'ddor_tables_pkg.sv').read_text() == PACKAGE.read_text()


def test_weight_table_of_the_definition():
    table = gen_rtl_tables.weight_table()
    assert gen_rtl_tables.weight_faults(table) == []
    assert table[0] == 189 and table[25] == 185 and table[58] == table[59] == 255 and table[64] == 176
    assert gen_rtl_tables.model_weight_table() == table


def unscaled_weights(reference_bin=None):
    exact = gen_rtl_tables.exact_weights()
    scale = 1.0 if reference_bin is None else exact[reference_bin]
    return [gen_rtl_tables.tables.round_half_away(255 * exact[-m] / scale) for m in range(65)]


@pytest.mark.parametrize('reference_bin, largest', [(None, 330), (0, 344)])
def test_weight_check_fails_without_the_normalisation(reference_bin, largest):
    # round(255 x) as it stands, and with the centre bin scaled to 255, overflow the 8-bit weights
    table = unscaled_weights(reference_bin)
    assert max(table) == largest
    faults = gen_rtl_tables.weight_faults(table)
    assert any(f'the largest must be 255' in fault for fault in faults)
    if reference_bin == 0:
        assert any(fault.startswith('V reaches 2^54.') for fault in faults)


def test_weight_check_fails_on_the_alias_share_alone():
    exact = {kk: gen_rtl_tables.cic_power(kk * 62.5e3) / sum(gen_rtl_tables.cic_power(kk * 62.5e3 + 8e6 * m)
                                                               for m in range(10)) for kk in range(-64, 64)}
    table = [gen_rtl_tables.tables.round_half_away(255 * exact[-m]) for m in range(65)]
    faults = gen_rtl_tables.weight_faults(table)
    assert len(faults) == 1 and 'not within 181 to 197' in faults[0]


def test_generator_fails_on_weights_without_the_normalisation(tmp_path):
    root = model_copy(tmp_path, 'PFB_TAPS = 8', 'PFB_TAPS = 8')
    generator = root / 'tools' / 'gen_rtl_tables.py'
    text = generator.read_text()
    assert text.count('WEIGHT_LARGEST * exact[-m] / largest') == 1
    generator.write_text(text.replace('WEIGHT_LARGEST * exact[-m] / largest', 'WEIGHT_LARGEST * exact[-m]'))
    code, out, err = run_generator(root, '--check')
    assert code != 0 and 'matches the generator' not in out
    assert 'weights span 228 to 330, the largest must be 255' in err
    assert "the model's fit weights differ" in err
    assert (root / 'rtl' / 'ddor_tables_pkg.sv').read_text() == PACKAGE.read_text()
