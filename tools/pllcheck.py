#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys

# ECP5 sysCLOCK PLL limits (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing), the same that ecppll uses
INPUT_MHZ = (8.0, 400.0)
PFD_MHZ = (3.125, 400.0)
VCO_MHZ = (400.0, 800.0)
OUTPUT_MHZ = (3.125, 400.0)
OUTPUTS = ['CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3']


class Faults:
    def __init__(self, found, kind):
        self.found, self.kind = found, kind

    def append(self, text):
        self.found.append((self.kind, text))


def simple_tables(lines):
    tables, index = [], 0
    while index < len(lines):
        if re.fullmatch(r'=+( +=+)+', lines[index].strip()) and index + 2 < len(lines) \
                and lines[index + 2].strip() == lines[index].strip():
            rule = lines[index].rstrip()
            spans = [(m.start(), m.end()) for m in re.finditer(r'=+', rule)]

            def cells(text):
                return [text[start:end if n + 1 < len(spans) else None].strip()
                        for n, (start, end) in enumerate(spans)]

            header, body, index = cells(lines[index + 1]), [], index + 3
            while index < len(lines) and lines[index].rstrip() != rule:
                if lines[index].strip():
                    body.append(cells(lines[index]))
                index += 1
            tables.append((header, body))
        index += 1
    return tables


def read_plan(path):
    with open(path) as handle:
        lines = handle.read().split('\n')
    parameters, clocks = None, None
    for header, body in simple_tables(lines):
        if header[:3] == ['Parameter', 'PLL_A', 'PLL_B']:
            if parameters is not None:
                raise ValueError(f'{path}: two EHXPLLL parameter tables')
            parameters = {row[0]: {'PLL_A': row[1], 'PLL_B': row[2]} for row in body}
        if header[:4] == ['Clock', 'Source', 'MHz', 'Phase']:
            if clocks is not None:
                raise ValueError(f'{path}: two clock tables')
            clocks = body
    if parameters is None or clocks is None:
        raise ValueError(f'{path}: needs the EHXPLLL parameter table and the clock table')
    return parameters, clocks


def planned_outputs(clocks, pll):
    outputs = {}
    for row in clocks:
        match = re.fullmatch(rf'{pll} (CLKOP|CLKOS|CLKOS2|CLKOS3)\b.*', row[1])
        if match:
            outputs[match[1]] = (row[0], float(row[2]), float(row[3]) if row[3] not in ('', '-') else 0.0)
    return outputs


def reference_mhz(clocks):
    for row in clocks:
        if row[0] == 'ref_clk_10m':
            return float(row[2])
    raise ValueError('clock table has no ref_clk_10m row')


def check_table(pll, parameters, reference, outputs, found):
    faults = Faults(found, 'table')

    def number(name, low, high):
        text = parameters.get(name, {}).get(pll, '')
        if not re.fullmatch(r'\d+', text) or not low <= int(text) <= high:
            faults.append(f'{pll}: {name} is "{text}", needs an integer from {low} to {high}')
            return None
        return int(text)

    clki_div, clkfb_div = number('CLKI_DIV', 1, 128), number('CLKFB_DIV', 1, 128)
    feedback = parameters.get('FEEDBK_PATH', {}).get(pll, '')
    settings = {}
    for output in OUTPUTS:
        if parameters.get(f'{output}_DIV', {}).get(pll, '-') in ('', '-'):
            continue
        settings[output] = (number(f'{output}_DIV', 1, 128), number(f'{output}_CPHASE', 0, 127),
                            number(f'{output}_FPHASE', 0, 7))
    if feedback not in settings:
        faults.append(f'{pll}: FEEDBK_PATH "{feedback}" is not an enabled output')
    if None in (clki_div, clkfb_div) or feedback not in settings or \
            any(None in values for values in settings.values()):
        return None

    pfd = reference / clki_div
    vco = pfd * clkfb_div * settings[feedback][0]
    for name, value, (low, high) in (('input', reference, INPUT_MHZ), ('PFD', pfd, PFD_MHZ),
                                     ('VCO', vco, VCO_MHZ)):
        if not low <= value <= high:
            faults.append(f'{pll}: {name} {value:g} MHz is outside {low:g} to {high:g} MHz')
    result = {'VCO': vco}
    for output, (divider, coarse, fine) in settings.items():
        mhz = vco / divider
        phase = ((coarse - (divider - 1)) + fine / 8) * 360 / divider
        result[output] = (mhz, phase)
        if not OUTPUT_MHZ[0] <= mhz <= OUTPUT_MHZ[1]:
            faults.append(f'{pll}: {output} {mhz:g} MHz is outside {OUTPUT_MHZ[0]:g} to {OUTPUT_MHZ[1]:g} MHz')
        if output not in outputs:
            faults.append(f'{pll}: {output} is enabled but no clock of the clock table uses it')
            continue
        clock, want_mhz, want_phase = outputs[output]
        if abs(mhz - want_mhz) > 1e-6:
            faults.append(f'{pll}: {output} ({clock}) gives {mhz:g} MHz from the dividers, clock table has {want_mhz:g}')
        if abs(phase - want_phase) > 1e-6:
            faults.append(f'{pll}: {output} ({clock}) gives {phase:g} degrees from CPHASE/FPHASE, '
                          f'clock table has {want_phase:g}')
    for output in sorted(set(outputs) - set(settings)):
        faults.append(f'{pll}: {outputs[output][0]} uses {output}, which has no divider in the parameter table')
    return result


def check_rtl(path, parameters, found):
    faults = Faults(found, 'rtl')
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        faults.append(f'{path}: {error}')
        return
    match = re.search(r'EHXPLLL\s*#\((.*?)\)\s*\w+\s*\(', text, re.S)
    if not match:
        faults.append(f'{path}: no EHXPLLL instance with parameters')
        return
    found_parameters = dict(re.findall(r'\.(\w+)\s*\(\s*"?([^")]*)"?\s*\)', match[1]))
    pll = next((name for name in ('PLL_A', 'PLL_B') if re.search(rf'\bmodule\s+{name.lower()}\b', text)), None)
    if pll is None:
        faults.append(f'{path}: module is neither pll_a nor pll_b')
        return
    for name, row in parameters.items():
        want = row[pll]
        have = found_parameters.get(name)
        if want in ('', '-'):
            enable = re.fullmatch(r'(CLKOP|CLKOS\d?)_DIV', name)
            if enable and found_parameters.get(f'{enable[1]}_ENABLE', 'DISABLED') != 'DISABLED':
                faults.append(f'{pll}: {path} enables {enable[1]}, which the parameter table leaves out')
            continue
        if have is None:
            faults.append(f'{pll}: {path} does not set {name}, parameter table has {want}')
        elif have != want:
            faults.append(f'{pll}: {path} sets {name} {have}, parameter table has {want}')


def run_ecppll(pll, reference, outputs, found):
    faults = Faults(found, 'ecppll')
    command = ['ecppll', '-n', pll.lower(), '-i', f'{reference:g}', '-o', f'{outputs["CLKOP"][1]:g}']
    for index, output in enumerate(OUTPUTS[1:], start=1):
        if output in outputs:
            command += [f'--clkout{index}', f'{outputs[output][1]:g}', f'--phase{index}', f'{outputs[output][2]:g}']
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f'{pll}: ecppll did not run: {error}')
        return None
    if done.returncode != 0:
        faults.append(f'{pll}: ecppll exited with {done.returncode}: {done.stderr.strip()}')
        return None
    text = done.stdout
    proposal = {}
    patterns = {'VCO': r'^VCO frequency: ([0-9.]+)$', 'CLKI_DIV': r'^Refclk divisor: (\d+)$',
                'CLKFB_DIV': r'^Feedback divisor: (\d+)$', 'CLKOP_DIV': r'^clkout0 divisor: (\d+)$',
                'CLKOP': r'^clkout0 frequency: ([0-9.]+) MHz$'}
    for index, output in enumerate(OUTPUTS[1:], start=1):
        if output in outputs:
            patterns[f'{output}_DIV'] = rf'^clkout{index} divisor: (\d+)$'
            patterns[output] = rf'^clkout{index} frequency: ([0-9.]+) MHz$'
            patterns[f'{output}_PHASE'] = rf'^clkout{index} phase shift: ([0-9.]+) degrees$'
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            faults.append(f'{pll}: no "{key}" in the ecppll report')
            return None
        proposal[key] = float(match[1])
    return proposal


def main():
    parser = argparse.ArgumentParser(description='check the EHXPLLL settings of the clock plan, and compare with ecppll')
    parser.add_argument('plan', nargs='?', default='doc/clock_reset_plan.rst')
    parser.add_argument('--rtl', nargs='+', default=['rtl/io/pll_a.sv', 'rtl/io/pll_b.sv'],
                        help='PLL wrappers whose EHXPLLL parameters must match the table')
    args = parser.parse_args()

    try:
        parameters, clocks = read_plan(args.plan)
        reference = reference_mhz(clocks)
        planned = {pll: planned_outputs(clocks, pll) for pll in ('PLL_A', 'PLL_B')}
    except (OSError, ValueError) as error:
        print(f'pllcheck: {error}')
        return 2
    if not shutil.which('ecppll'):
        print('pllcheck: ecppll is not on PATH')
        return 2

    found = []
    for path in args.rtl:
        check_rtl(path, parameters, found)
    faults = Faults(found, 'ecppll')
    for pll, outputs in planned.items():
        if 'CLKOP' not in outputs:
            found.append(('table', f'{pll}: no clock of the clock table uses CLKOP'))
            continue
        table = check_table(pll, parameters, reference, outputs, found)
        if table is None:
            continue
        summary = ', '.join(f'{o} {table[o][0]:g} MHz' for o in OUTPUTS if o in table)
        print(f'pllcheck: {pll} table: VCO {table["VCO"]:g} MHz, {summary}')
        proposal = run_ecppll(pll, reference, outputs, found)
        if proposal is None:
            continue
        dividers = ', '.join(f'{key} {proposal[key]:g}' for key in proposal if key.endswith('_DIV'))
        print(f'pllcheck: {pll} ecppll: VCO {proposal["VCO"]:g} MHz, {dividers}')
        if abs(proposal['VCO'] - table['VCO']) > 1e-3:
            faults.append(f'{pll}: ecppll proposes VCO {proposal["VCO"]:g} MHz, table has {table["VCO"]:g}')
        for output in outputs:
            if abs(proposal[output] - table[output][0]) > 1e-3:
                faults.append(f'{pll}: ecppll gives {output} {proposal[output]:g} MHz, table has {table[output][0]:g}')
            if output != 'CLKOP' and abs(proposal[f'{output}_PHASE'] - table[output][1]) > 0.01:
                faults.append(f'{pll}: ecppll gives {output} at {proposal[output + "_PHASE"]:g} degrees, '
                              f'table has {table[output][1]:g}')

    for kind, fault in found:
        print(f'pllcheck: {kind}: {fault}')
    if found:
        return 1
    print('pllcheck: ok')
    return 0


if __name__ == '__main__':
    sys.exit(main())
