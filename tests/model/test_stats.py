import math
import os
import pickle
import re
import sys

import numpy as np
import pytest

from ddor_model import feeder, fit, pfb, stats

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import delay_stats  # noqa: E402

DESIGN = {"cic_order": 5, "weights": fit.power_weights(), "fringe_steps": 64}


@pytest.fixture
def recorded(monkeypatch):
    used = {"weights": [], "steps": [], "banks": [], "config": []}
    group_delay_fit = fit.fit
    rotate = feeder.fringe_rotate

    def recorded_fit(*args, **keywords):
        used["banks"].append([np.array(b) for b in args[0]])
        used["config"].append(args[2])
        used["weights"].append(keywords["bin_table"])
        return group_delay_fit(*args, **keywords)

    def recorded_rotate(*args):
        used["steps"].append(args[5])
        return rotate(*args)

    monkeypatch.setattr(fit, "fit", recorded_fit)
    monkeypatch.setattr(feeder, "fringe_rotate", recorded_rotate)
    return used


# trial chain

def test_dor_trial_runs_the_design_chain(recorded):
    # the same value as the former statistics option of commit 0bec37f
    error, flags, diagnostics = stats.delay_error(stats.CASES[2], 2_000_000)
    assert error == pytest.approx(1.8281520550927363e-10, rel=1e-9)
    assert flags == 0 and diagnostics["peak"] == 1763 and diagnostics["threshold"] == [1038, 1040]
    assert recorded["weights"] == [fit.power_weights()] and recorded["steps"] == [64]


def test_quasar_trial_runs_the_design_chain(recorded):
    error, flags, diagnostics = stats.delay_error(stats.CASES[0], 0)
    assert error == pytest.approx(-3.305884974688308e-11, rel=1e-9) and flags == 0
    assert diagnostics["threshold"] == [1029, 1029]
    assert recorded["weights"] == [fit.power_weights()] and recorded["steps"] == [64]


# second trial of every case of delay_stats.CASES, bit for bit
OUTCOMES = (
    (-3.756953280695811e-11, 0, {"valid": 256, "peak": 1716, "spread": 325.28435303594426, "clipped": 0.0,
                                 "threshold": [1029, 1026]}),
    (2.8607879148840697e-11, 0, {"valid": 256, "peak": 1681, "spread": 323.9366724813827, "clipped": 0.0,
                                 "threshold": [1029, 1027]}),
    (2.8883344753771285e-10, 0, {"valid": 256, "peak": 1717, "spread": 325.6699189195899, "clipped": 0.0,
                                 "threshold": [1038, 1040]}),
    (8.58696223375572e-11, 0, {"valid": 256, "peak": 1594, "spread": 323.2109801821536, "clipped": 0.0,
                               "threshold": [1036, 1035]}),
    (-1.1119967477705771e-09, 0, {"valid": 256, "peak": 1626, "spread": 323.9202174054229, "clipped": 0.0,
                                  "threshold": [1029, 1027]}),
    (-1.0056139373193535e-11, 0, {"valid": 256, "peak": 3961, "spread": 324.8880982583203,
                                  "clipped": 0.001528895853136882, "threshold": [1457, 1457]}),
    (-4.597439890072778e-11, 0, {"valid": 256, "peak": 3961, "spread": 324.8880982583203,
                                 "clipped": 0.001528895853136882, "threshold": [1457, 1457]}),
)


@pytest.mark.parametrize("index", range(len(OUTCOMES)))
def test_trial_outcome(index):
    case = delay_stats.CASES[index]
    assert delay_stats.run_trial((case, case.seed_base + 1, stats.CIC_ORDER)) == OUTCOMES[index]


# interference case

def test_interference_bound():
    assert stats.interference_efficiency() == pytest.approx(0.44 / 0.56, rel=1e-12)
    assert stats.interference_efficiency(0.0) == pytest.approx(0.88, rel=1e-12)
    assert stats.bound_snr(stats.MASKED_CASE) == pytest.approx(20 * (0.44 / 0.56) / 0.88 * math.sqrt(120 / 128))
    assert round(stats.bound_snr(stats.MASKED_CASE), 2) == 17.29
    assert round(stats.bound(stats.MASKED_CASE) * 1e12, 1) == 49.9
    assert stats.bound(stats.UNMASKED_CASE) == stats.bound(stats.MASKED_CASE)
    assert stats.bound(stats.CASES[0]) == stats.cramer_rao(stats.effective_frequencies("quasar"), 20)


def test_mask_loss_gives_the_expected_figure():
    assert round(stats.mask_loss(), 4) == 1.0055
    assert round(1.096 * stats.mask_loss(), 3) == 1.102


def test_interferer_bins_are_clear_of_the_comb():
    bins = np.array(stats.INTERFERENCE_BINS)
    assert len(bins) == 8 and np.all(np.diff(bins) == 1)
    assert not np.any((bins & 15) == stats.COMB_BIN)
    assert stats.interference_mask() == 0xFF << 24
    lines = stats.interference_lines(263)
    assert lines[0] == 24 * 263 and lines[-1] == 31 * 263


def test_interference_cases_share_the_zero_rate_seeds():
    assert stats.MASKED_CASE.seed_base == stats.UNMASKED_CASE.seed_base == stats.CASES[0].seed_base
    for case in (stats.MASKED_CASE, stats.UNMASKED_CASE):
        assert case.kind == "quasar" and case.rate_hz == 0.0 and case.comb_excluded
    assert [case.seed_base for case in delay_stats.CASES[:5]] == [1_000_000 * i for i in range(5)]


def test_interferer_share_at_the_quantizer(monkeypatch):
    power = []
    quantize = stats.quantize_codes

    def recorded(y, threshold):
        power.append(float(np.mean(np.asarray(y, dtype=float) ** 2)))
        return quantize(y, threshold)

    monkeypatch.setattr(stats, "quantize_codes", recorded)
    stats.simulate(stats.CASES[0], 5)
    without = sum(power)
    power.clear()
    stats.simulate(stats.UNMASKED_CASE, 5)
    assert 1 - without / sum(power) == pytest.approx(stats.INTERFERENCE_SHARE, abs=0.005)


def test_interferer_leaves_the_other_draws(monkeypatch):
    monkeypatch.setattr(stats, "interference_power", lambda *args: 0.0)
    assert stats.delay_error(stats.UNMASKED_CASE, 3)[0] == stats.delay_error(stats.CASES[0], 3)[0]


def test_mask_gates_the_bins_and_leaves_the_fit_sums(recorded):
    stats.delay_error(stats.MASKED_CASE, 0)
    stats.delay_error(stats.UNMASKED_CASE, 0)
    masked, unmasked = recorded["banks"]
    bins = list(stats.INTERFERENCE_BINS)
    for band in range(2):
        assert np.all(masked[band][:, bins, :] == 0)
        assert np.all(unmasked[band][:, bins, 2] > 0)
        left = [k for k in range(pfb.POINTS) if k not in bins]
        assert np.array_equal(masked[band][:, left, :], unmasked[band][:, left, :])
    assert recorded["config"][0].mask == (stats.interference_mask(),) * 16
    assert recorded["config"][1].mask == (0,) * 16


def test_noise_only_efficiency():
    estimates = stats.masked_quantizer_estimates(1, 300)
    assert estimates.shape == (300, 2)
    assert stats.efficiency_of_estimates(estimates) == pytest.approx(stats.interference_efficiency(), abs=0.05)
    clean = stats.masked_quantizer_estimates(2, 300, share=1e-9)
    assert stats.efficiency_of_estimates(clean) == pytest.approx(0.881, abs=0.05)


def test_noise_check_decides_the_interference_verdict():
    check = {"value": 0.7900, "error": 0.0022, "expected": stats.interference_efficiency(), "count": 51_200}
    assert delay_stats.noise_check_passed(check)
    assert not delay_stats.noise_check_passed({**check, "error": 0.0020})
    assert not delay_stats.noise_check_passed({**check, "value": 0.44})
    result = {"case": stats.MASKED_CASE, "trials": 10_000, "count": 10_000, "ratio": 1.05}
    assert delay_stats.verdict(result, True) == "met"
    assert delay_stats.verdict(result, False) == "no verdict, bound not confirmed"
    assert delay_stats.verdict({**result, "case": stats.UNMASKED_CASE}, True) == "no target"
    assert delay_stats.verdict({**result, "case": stats.CASES[0], "ratio": 1.101}, False) == "missed"
    assert delay_stats.verdict({**result, "trials": 9_750}, True) == "incomplete"


# trial counts

def specification_counts():
    with open(os.path.join(ROOT, "doc", "specification.rst")) as handle:
        text = handle.read()
    table = text[text.index("Trial counts\n"):]
    rows = {}
    for line in table.splitlines()[1:]:
        if line.startswith(("quasar", "interference", "DOR")):
            name = re.split(r"\s{2,}", line)[0]
            numbers = re.findall(r"(?<![\w.])(\d[\d,]*(?:\.\d+)?)", line[len(name):])
            rows[name] = numbers
        if line.startswith("Dump"):
            break
    return rows


def test_counts_are_those_of_the_specification():
    rows = specification_counts()
    counts = dict(zip((case.name for case in delay_stats.CASES), delay_stats.COUNTS))
    assert len(rows) == 6
    for name, numbers in rows.items():
        count = [int(n.replace(",", "")) for n in numbers if "," in n or (n.isdigit() and len(n) >= 4)]
        assert counts[name] == count[-1], name


def test_counts_follow_the_rule():
    rows = specification_counts()
    for name, numbers in rows.items():
        if name.startswith("interference") or name.startswith("DOR"):
            continue
        expected = float(numbers[0])
        count = dict(zip((case.name for case in delay_stats.CASES), delay_stats.COUNTS))[name]
        assert count >= 10_000 and count % delay_stats.CHUNK == 0
        assert TARGET_GAP(expected, count) >= 2 - 1e-9, name
        assert TARGET_GAP(expected, count - delay_stats.CHUNK) < 2, name


def TARGET_GAP(expected, count):
    return (delay_stats.TARGET - expected) / (expected / math.sqrt(2 * count))


# chunks

def save_chunk(folder, saved, index=0, first=0, trials=1):
    with open(delay_stats.chunk_path(folder, index, first), "wb") as handle:
        pickle.dump({"outcome": [(0.0, 0, {})] * trials, "began": 0.0, "ended": 1.0, **saved}, handle)


@pytest.mark.parametrize("saved, message", [
    ({}, "other bin weights"),
    ({"weights": tuple(w - 1 for w in fit.WEIGHTS), "fringe_steps": 64}, "other bin weights"),
    ({"weights": fit.power_weights(), "fringe_steps": 32}, "fringe table of 32 steps, not 64"),
    ({"weights": fit.power_weights()}, "fringe table of 32 steps, not 64"),
    ({**DESIGN, "cic_order": 6}, "CIC order 6, not 5"),
    ({**DESIGN, "case": "interference, unmasked"}, "not quasar, zero rate"),
])
def test_run_refuses_chunks_of_another_chain_or_case(tmp_path, saved, message):
    save_chunk(tmp_path, saved)
    with pytest.raises(SystemExit, match=message):
        delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 5)


def test_run_takes_chunks_of_the_former_option(tmp_path):
    # chunks of the statistics option of commit 0bec37f carry the design's weights and table
    save_chunk(tmp_path, DESIGN)
    outcomes, _ = delay_stats.load_chunks([stats.CASES[0]], [1], tmp_path, 5)
    assert len(outcomes[0]) == 1


def test_partial_case_loads_its_saved_chunks(tmp_path):
    save_chunk(tmp_path, DESIGN, first=250, trials=250)
    outcomes, spans = delay_stats.load_chunks([stats.CASES[0]], [750], tmp_path, 5)
    assert len(outcomes[0]) == 250 and len(spans) == 1
    save_chunk(tmp_path, DESIGN, first=500, trials=200)
    with pytest.raises(SystemExit, match="holds 200 trials"):
        delay_stats.load_chunks([stats.CASES[0]], [750], tmp_path, 5)


class RecordingPool:
    def __init__(self):
        self.jobs = []

    def map(self, function, jobs, chunksize=1):
        self.jobs += jobs
        return [(0.0, 0, {}) for _ in jobs]


def test_resumed_run_refuses_a_chunk_of_another_chain_before_adding_to_it(tmp_path):
    save_chunk(tmp_path, {})
    pool = RecordingPool()
    with pytest.raises(SystemExit, match="other bin weights"):
        delay_stats.run_chunks(pool, [stats.CASES[0]], [2], tmp_path, [0], 5)
    assert pool.jobs == []


def test_new_chunks_carry_their_chain_case_and_seeds(tmp_path):
    pool = RecordingPool()
    cases = delay_stats.CASES
    delay_stats.run_chunks(pool, cases, [1] * len(cases), tmp_path, [5, 6, 1], 5)
    assert [(job[0].name, job[1:]) for job in pool.jobs] == [
        ("interference, masked", (0, 5)), ("interference, unmasked", (0, 5)), ("quasar, 18 kHz", (1_000_000, 5))]
    with open(delay_stats.chunk_path(tmp_path, 5, 0), "rb") as handle:
        saved = pickle.load(handle)
    assert saved["weights"] == fit.power_weights() and saved["fringe_steps"] == 64 and saved["cic_order"] == 5
    assert saved["case"] == "interference, masked" and saved["first_seed"] == 0


def test_reverse_takes_the_last_chunk_first(tmp_path):
    pool = RecordingPool()
    delay_stats.run_chunks(pool, [stats.CASES[1]], [600], tmp_path, [0], 5, reverse=True)
    assert pool.jobs[0][1] == 1_000_500 and len(pool.jobs) == 600
