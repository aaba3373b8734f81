#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import pickle
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from ddor_model import pfb, stats, tables  # noqa: E402

TARGET = 1.10
ORDER_NAMES = {5: "fifth", 6: "sixth"}
CHUNK = 250

# trial counts of the specification, fixed before the run
CASES = (stats.CASES[0], stats.CASES[1], stats.CASES[2], stats.CASES[3], stats.COMB_BIAS_CASE,
         stats.MASKED_CASE, stats.UNMASKED_CASE)
COUNTS = (150_250, 14_000, 1_000, 1_000, 200, 10_000, 1_000)
PRIORITY = (5, 6, 1, 2, 3, 4, 0)

NOISE_ESTIMATES = 51_200
NOISE_JOBS = 64
NOISE_SEED = 7_000_000


def has_target(case):
    return case.comb_excluded and not (case.interference and not case.masked)


def run_trial(job):
    case, seed, order = job
    error, flags, diagnostics = stats.delay_error(case, seed, order)
    return error, flags, diagnostics


def run_noise_check(job):
    seed, count = job
    return stats.masked_quantizer_estimates(seed, count)


def run_efficiency(job):
    rho, samples, trials, seed = job
    return stats.quantizer_efficiency(rho, samples, trials, seed)


def bootstrap_rms(errors, seed, resamples=4000):
    rng = np.random.default_rng(seed)
    squares = np.asarray(errors) ** 2
    draws = rng.integers(0, len(squares), size=(resamples, len(squares)))
    values = np.sqrt(squares[draws].mean(axis=1))
    return np.quantile(values, 0.025), np.quantile(values, 0.975)


def summarize(case, errors, flags, diagnostics, index, count):
    bound = stats.bound(case)
    errors = np.asarray(errors)
    rms = math.sqrt((errors ** 2).mean())
    low, high = bootstrap_rms(errors, 1000 + index)
    return {
        "case": case,
        "trials": len(errors),
        "count": count,
        "bound": bound,
        "rms": rms,
        "ratio": rms / bound,
        "low": low / bound,
        "high": high / bound,
        "bias": errors.mean() / bound,
        "bias_ci": 1.96 * errors.std() / math.sqrt(len(errors)) / bound,
        "worst": np.abs(errors).max() / bound,
        "flagged": int(np.count_nonzero(flags)),
        "clipped": max(d["clipped"] for d in diagnostics),
        "valid": min(d["valid"] for d in diagnostics),
        "errors": errors,
    }


def verdict(r, check_passed=True):
    if not has_target(r["case"]):
        return "no target"
    if r["trials"] < r["count"]:
        return "incomplete"
    if r["case"].interference and not check_passed:
        return "no verdict, bound not confirmed"
    return "met" if r["ratio"] <= TARGET else "missed"


def plot(results, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    # the cases without a target are far off scale and are named in the record instead
    results = [r for r in results if has_target(r["case"])]
    figure, axis = plt.subplots(figsize=(6.4, 3.2), dpi=100)
    names = [r["case"].name + ("" if r["trials"] >= r["count"] else " (part)") for r in results]
    y = np.arange(len(results))[::-1]
    ratios = np.array([r["ratio"] for r in results])
    lower = ratios - np.array([r["low"] for r in results])
    upper = np.array([r["high"] for r in results]) - ratios
    axis.errorbar(ratios, y, xerr=[lower, upper], fmt="o", capsize=4, color="black")
    axis.axvline(1.0, color="grey", linestyle=":")
    axis.axvline(TARGET, color="red", linestyle="--", label="target 1.10")
    axis.set_yticks(y)
    axis.set_yticklabels(names)
    axis.set_xlabel("RMS delay error / Cramer-Rao bound (95% interval)")
    axis.legend(loc="best")
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


def table_row(r, check_passed=True):
    trials = f"{r['trials']}" if r["trials"] >= r["count"] else f"{r['trials']} of {r['count']}"
    return (f"| {r['case'].name} | {trials} | {r['bound'] * 1e12:.1f} | {r['rms'] * 1e12:.1f} "
            f"| {r['ratio']:.3f} | {r['low']:.3f} to {r['high']:.3f} | {r['bias']:+.3f} ± {r['bias_ci']:.3f} "
            f"| {r['worst']:.2f} | {verdict(r, check_passed)} |")


def paired_ratio(first, second, seed):
    """RMS of second over first on the trials both hold, with a bootstrap interval."""
    count = min(len(first["errors"]), len(second["errors"]))
    a, b = first["errors"][:count], second["errors"][:count]
    draws = np.random.default_rng(seed).integers(0, count, (4000, count))
    values = np.sqrt((b[draws] ** 2).mean(axis=1) / (a[draws] ** 2).mean(axis=1))
    return count, math.sqrt((b ** 2).mean() / (a ** 2).mean()), np.quantile(values, 0.025), np.quantile(values, 0.975)


def droop_ripple(order):
    f = np.linspace(0, tables.DROOP_BAND, 20_001)
    taps = stats.droop_taps(order).astype(float)
    response = tables.cic_response(f, order) * np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(7))) @ taps) / 4096
    return response.min(), response.max()


def order_setup(order):
    """Record paragraph on a CIC order other than the RTL's."""
    if order == stats.CIC_ORDER:
        return []
    low, high = droop_ripple(order)
    return [
        f"The model is run with a {ORDER_NAMES[order]}-order CIC, which the RTL does not have. Four parts "
        "of the trial change with the order:",
        "",
        f"* the CIC response of the channel and of its alias zones, (sin(10 x) / (10 sin x))^{order} with "
        "x = pi f / 80 MHz;",
        f"* the droop compensator taps, {', '.join(str(t) for t in stats.droop_taps(order))}, from the same "
        "least-squares fit that gives the fifth-order taps (tables.droop_fit), with a ripple of "
        f"{low:.3f} to {high:.3f} over 0 to {tables.DROOP_BAND} of the channel rate;",
        f"* the droop input, rnd(c, {stats.droop_shift(order)}) of a CIC gain of 10^{order}, which is "
        f"{stats.droop_level(order):.0f} instead of {stats.LEVEL:.0f} per unit of normalized channel amplitude;",
        f"* the fit's bin weights, computed from the {ORDER_NAMES[order]}-order response.",
        "",
        "Every trial uses the seed of the same trial in the fifth-order run, so both runs see the same signal "
        "and noise draws.",
        "",
    ]


def noise_check_passed(check):
    return abs(check["value"] - check["expected"]) <= 2 * check["error"]


def write_record(path, results, efficiency, check, command, elapsed, processes, order, figure):
    quasar = stats.CASES[0]
    dor = stats.CASES[2]
    masked = stats.MASKED_CASE
    rho = stats.quasar_correlation(quasar.snr, quasar.spectra)
    ratio = stats.tone_ratio(dor.snr, dor.spectra)
    q_freqs = np.array(stats.effective_frequencies("quasar"))
    d_freqs = np.array(stats.effective_frequencies("dor"))
    q_spread = math.sqrt(((q_freqs - q_freqs.mean()) ** 2).sum())
    passed = noise_check_passed(check)
    main = [r for r in results if r["case"].comb_excluded]
    comb = [r for r in results if not r["case"].comb_excluded]
    by_name = {r["case"].name: r for r in results}
    left = pfb.POINTS - len(stats.INTERFERENCE_BINS)
    bins = stats.INTERFERENCE_BINS
    title = "# Delay-error statistics"
    if order != stats.CIC_ORDER:
        title += f" with a {ORDER_NAMES[order]}-order CIC"
    lines = [
        "<!-- generated by tools/delay_stats.py -->",
        title,
        "",
        "The group-delay fit of the bit-exact model is run on synthetic trials and its RMS delay error is "
        "compared with the Cramer-Rao bound of the weighted phase slope. The target is a ratio of at most "
        f"{TARGET:.2f} in every quasar and DOR-tone case and in the masked interference case.",
        "",
        "## Bound",
        "",
        "Each channel sum gives a phase with standard deviation 1/SNR radians. For channel frequencies f_i "
        "and equal SNR, the least-squares slope of phase against 2 pi f has the variance "
        "1 / (SNR^2 sum (f_i - f_mean)^2), so the bound is "
        "sigma = 1 / (2 pi SNR sqrt(sum (f_i - f_mean)^2)).",
        "",
        "| Case | Channels | Frequencies about 8.4 GHz | sqrt(sum (f - f_mean)^2) | SNR | Bound |",
        "|---|---|---|---|---|---|",
        f"| quasar | 16 | -75.25 to +74.75 MHz in 10 MHz steps | {q_spread / 1e6:.1f} MHz | 20 | "
        f"{stats.cramer_rao(q_freqs, 20) * 1e12:.1f} ps |",
        f"| DOR tones | 4 | -19.5, -3.5, +3.5, +19.5 MHz | "
        f"{math.sqrt(((d_freqs - d_freqs.mean()) ** 2).sum()) / 1e6:.1f} MHz | 20 | "
        f"{stats.cramer_rao(d_freqs, 20) * 1e12:.1f} ps |",
        f"| interference | 16 | as quasar | {q_spread / 1e6:.1f} MHz | {stats.bound_snr(masked):.2f} | "
        f"{stats.bound(masked) * 1e12:.1f} ps |",
        "",
        f"The interference cases take the bound over the {left} bins left in, with the 2-bit efficiency "
        f"e = 0.88 (1 - p) / (0.88 (1 - p) + 0.12) = {stats.interference_efficiency():.4f} for the interferer "
        f"share p = {stats.INTERFERENCE_SHARE} in place of 0.88, so their SNR is "
        f"20 (e / 0.88) sqrt({left} / 128) = {stats.bound_snr(masked):.2f}.",
        "",
        "## Setup",
        "",
    ] + order_setup(order) + [
        "The trials are simulated at the channel level, because a second of 80 MS/s samples per trial is "
        "too slow in Python. Each channel is generated as complex 8 MS/s samples whose spectrum carries the "
        "CIC response of the channel and of its two nearest alias zones (sky signal and receiver noise in "
        "each zone), then rounded to the droop compensator input and passed through the model's droop "
        "compensator, 2-bit quantizer (threshold at 32% outer samples), delay model and fringe rotation "
        f"({stats.FRINGE_STEPS}-step table), filter banks, correlator and fit (bin weights of alias share "
        "over the expected bin power). The droop compensator, the delay model's frames, the filter banks "
        "and the correlator of a trial are computed over whole channels and frames, in arithmetic that "
        "gives the model's integers bit for bit (tests/model/test_stats_units.py). "
        f"Each trial integrates {quasar.spectra} spectra (32 ms), so the correlation is raised to give the "
        "same SNR as a longer integration.",
        "",
        f"* Quasar: correlation rho = 20 / (0.88 sqrt(2 x 128 x {quasar.spectra})) = {rho:.4f} at the band "
        "centre of every channel, flat sky spectrum, all 128 bins summed, comb bins excluded.",
        f"* DOR tones: one tone per channel on bin {stats.TONE_BIN} after fringe rotation, no quasar. The "
        "tone phase SNR is sqrt(2N) r / sqrt(1 + 2r) for N spectra and in-bin tone to noise ratio r, "
        f"so SNR 20 gives r = {ratio:.2f} (a tone power of {ratio / (128 * 0.88):.4f} of the channel). "
        "The fit sums only that bin.",
        f"* Interference: the zero-rate quasar trials with the same seeds, and at each station its own "
        f"complex Gaussian interferer, flat at the droop compensator input from the centre of bin {bins[0]} "
        f"to the centre of bin {bins[-1]} of every channel, with the share {stats.INTERFERENCE_SHARE} of the "
        f"expected power at the quantizer input. The masked case sets bins {bins[0]} to {bins[-1]} of every "
        "channel in the interference mask (their accumulator words stay zero and the fit leaves them out), "
        "and the unmasked case runs the same trials without the mask.",
        "* Every channel carries the phase-calibration comb (8 tones of 0.005 of the channel power each, on "
        f"bins {stats.COMB_BIN} + 16m) and a random instrument phase per channel and station. The "
        "phase-calibration records are drawn as one-second records (tone SNR about 250) of the same "
        "instrument phases, so the fit removes them as it would in the receiver.",
        "* Model delay 16 to 24 samples, uniform; residual delay uniform within +-5 ns; grid of 201 points "
        "in 0.5 ns steps. The delay rate of the 18 kHz cases is 18 kHz / 8.4 GHz, applied as fringe phase; "
        "the model delay rate is zero, so the 0.07-sample envelope drift of a trial is left out.",
        f"* Requantization shift {stats.REQUANTIZE_SHIFT} on every engine.",
        "",
        "## 2-bit loss at the raised correlation",
        "",
        "The SNR of a 2-bit complex correlator relative to an unquantized one was measured on white "
        "Gaussian pairs:",
        "",
        "| Correlation | Samples per estimate | Estimates | SNR ratio | Standard error |",
        "|---|---|---|---|---|",
    ]
    for rho_value, samples, trials, value, error in efficiency:
        lines.append(f"| {rho_value:.4f} | {samples} | {trials} | {value:.3f} | {error:.3f} |")
    lines += [
        "",
        "The small-signal value for this quantizer (threshold at 32% outer samples, levels 1 and 3) is "
        "0.881. A ratio at the simulated correlation that agrees with the one at 0.01 within the standard "
        "errors shows that the raised correlation keeps the loss assumed by the bound.",
        "",
        "## 2-bit efficiency of the bins left in",
        "",
        "Before the trials, two stations of white noise at the trial correlation, each with its own "
        "interferer of the trial's share and bins, were quantized by the model's quantizer. The SNR of "
        "their cross spectrum summed over the bins left in, over that of the same draws unquantized, is "
        "the 2-bit efficiency that the bound assumes:",
        "",
        "| Share p | Bins left in | Estimates of 32,768 samples | Measured | Standard error | Bound's e | "
        "Difference | Within two standard errors |",
        "|---|---|---|---|---|---|---|---|",
        f"| {stats.INTERFERENCE_SHARE} | {left} | {check['count']} | {check['value']:.4f} | {check['error']:.4f} | "
        f"{check['expected']:.4f} | {(check['value'] - check['expected']) / check['error']:+.1f} standard errors | "
        f"{'yes' if passed else 'no'} |",
        "",
        "The standard error is a delete-one-block jackknife over the "
        f"{NOISE_JOBS} blocks of the run.",
        "",
    ]
    if not passed:
        lines += [
            "The measured efficiency and the bound's e disagree, so the statistics fail and give no verdict "
            "on the interference cases. With the measured efficiency in place of e, the bound of the "
            f"interference cases would be {stats.bound(masked) * check['expected'] / check['value'] * 1e12:.1f} ps.",
            "",
        ]
    lines += [
        "## Results",
        "",
        f"Command `{command}`, {processes} processes. The record takes every saved chunk of trials, which "
        "several invocations may have computed side by side or one after another, and the chunks span "
        f"{elapsed / 60:.1f} minutes from the first to the last. The trial counts are those fixed in the "
        "specification before the run, and a case with fewer trials saved is reported as incomplete.",
        "",
        "| Case | Trials | Bound (ps) | RMS (ps) | RMS / bound | 95% interval | Mean / bound | Worst / bound | Target 1.10 |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    lines += [table_row(r, passed) for r in main]
    lines += [
        "",
        f"The interval is a bootstrap over the trials. {sum(r['flagged'] for r in results)} trials raised a fit "
        "flag. The largest share of filter-bank outputs at the requantizer limit in a trial was "
        f"{max(r['clipped'] for r in results if not r['case'].interference):.1e} without the interferer and "
        f"{max([r['clipped'] for r in results if r['case'].interference] or [0.0]):.1e} with it, where "
        "the interferer's bins reach the limit.",
        "",
    ]
    pairs = [(stats.CASES[0].name, masked.name), (masked.name, stats.UNMASKED_CASE.name)]
    pairs = [(a, b) for a, b in pairs if a in by_name and b in by_name]
    if pairs:
        lines += [
            "The interference cases share their seeds with the zero-rate quasar case, so they are compared "
            "trial by trial (RMS in seconds, not over the bound):",
            "",
            "| RMS of | Over RMS of | Paired trials | Ratio | 95% interval |",
            "|---|---|---|---|---|",
        ]
        for index, (a, b) in enumerate(pairs):
            count, value, low, high = paired_ratio(by_name[a], by_name[b], index)
            lines.append(f"| {b} | {a} | {count} | {value:.4f} | {low:.4f} to {high:.4f} |")
        lines += [
            "",
            f"The bound of the interference cases is {stats.bound(masked) / stats.bound(quasar):.4f} times "
            "that of the quasar cases.",
            "",
        ]
    alias = stats.alias_share_weights(order)
    lines += [
        "## Loss budget",
        "",
        "The plan's budget of the quasar cases carries three losses beyond the 2-bit loss of the bound, each "
        "computed from the model's tables with the alias-share weights of release 1.0:",
        "",
        "| Loss | SNR factor | Source |",
        "|---|---|---|",
        f"| filter bank | {stats.pfb_efficiency():.3f} | consecutive spectra overlap by {pfb.TAPS - 1} of their "
        f"{pfb.TAPS} frames, so their noise is correlated |",
        f"| alias weights | {stats.weighting_efficiency(False, order, alias):.3f} | bins near the channel edge carry "
        "CIC alias power |",
        f"| comb bins | {stats.weighting_efficiency(True, order, alias) / stats.weighting_efficiency(False, order, alias):.3f} | "
        "every 16th bin is left out of the sum |",
        f"| product | {stats.pfb_efficiency() * stats.weighting_efficiency(True, order, alias):.3f} | expected RMS / bound "
        f"{1 / (stats.pfb_efficiency() * stats.weighting_efficiency(True, order, alias)):.3f} |",
        "",
        "loss_audit.md accounts for the rest of the quasar figures.",
        "",
    ]
    if comb:
        lines += [
            "## Comb bias",
            "",
            "At zero fringe rate the comb tones of the two stations correlate in the comb bins. The same quasar "
            "case with the comb exclusion switched off shows what the exclusion removes:",
            "",
            "| Case | Trials | Bound (ps) | RMS (ps) | RMS / bound | 95% interval | Mean / bound | Worst / bound | Target 1.10 |",
            "|---|---|---|---|---|---|---|---|---|",
        ] + [table_row(r) for r in comb] + [""]
    lines += [
        f"![RMS error over the bound]({figure})",
        "",
        "## Misses and limits",
        "",
    ]
    notes = []
    for r in main:
        state = verdict(r, passed)
        if state == "missed":
            notes.append(f"* Missed: {r['case'].name}, RMS / bound {r['ratio']:.3f}.")
        elif state == "incomplete":
            notes.append(f"* Incomplete: {r['case'].name}, {r['trials']} of {r['count']} trials, "
                         f"{r['ratio']:.3f} so far (95% {r['low']:.3f} to {r['high']:.3f}).")
        elif state.startswith("no verdict"):
            notes.append(f"* No verdict: {r['case'].name}, {r['ratio']:.3f} over a bound that the noise-only "
                         "run did not confirm.")
        elif state == "met" and r["high"] > TARGET:
            notes.append(f"* {r['case'].name} meets the target, but its 95% interval reaches {r['high']:.3f}.")
    if not any(verdict(r, passed) in ("missed", "incomplete") for r in main):
        notes.insert(0, "* No case missed the target.")
    lines += notes
    lines += [
        "* The causes of the quasar excess and the attempts to remove it are recorded in attempts.md and "
        "loss_audit.md, the fix of the zero-rate phase bias in fringe_dither.md.",
        "* Not simulated: lost frames, integer delay steps within a trial, a non-zero model delay rate, "
        "the threshold loop (a fixed threshold per trial is used) and the front end ahead of the droop "
        "compensator input.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def chunk_path(folder, index, first):
    return os.path.join(folder, f"case{index}_{first:05d}.pkl")


def record_files(order):
    if order == stats.CIC_ORDER:
        return "README.md", "delay_error.png"
    return f"cic{order}.md", f"cic{order}.png"


def chunk_folder(order, root=None):
    root = root or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "delay_stats")
    return os.path.join(root, "design" if order == stats.CIC_ORDER else f"design_cic{order}")


def check_chunk(path, saved, order, case):
    # chunks saved before the order was recorded are all fifth-order
    saved_order = saved.get("cic_order", stats.CIC_ORDER)
    if saved_order != order:
        raise SystemExit(f"delay statistics: chunk {path} is of CIC order {saved_order}, not {order}")

    # a chunk without its weights and table is of the release 1.0 chain
    if tuple(saved.get("weights", ())) != stats.trial_weights(order):
        raise SystemExit(f"delay statistics: chunk {path} was made with other bin weights than the design's")
    steps = saved.get("fringe_steps", 32)
    if steps != stats.FRINGE_STEPS:
        raise SystemExit(f"delay statistics: chunk {path} was made with a fringe table of {steps} steps, "
                         f"not {stats.FRINGE_STEPS}")
    if saved.get("case", case.name) != case.name:
        raise SystemExit(f"delay statistics: chunk {path} holds trials of {saved['case']}, not {case.name}")


def run_chunks(pool, cases, counts, folder, order_of_cases, order, reverse=False):
    for index in order_of_cases:
        case, count = cases[index], counts[index]
        firsts = range(0, count, CHUNK)
        for first in reversed(firsts) if reverse else firsts:
            path = chunk_path(folder, index, first)
            if os.path.exists(path):
                # refuse a chunk of another setting before the run adds to it
                with open(path, "rb") as handle:
                    check_chunk(path, pickle.load(handle), order, case)
                continue
            began = time.time()
            jobs = [(case, case.seed_base + trial, order) for trial in range(first, min(count, first + CHUNK))]
            outcome = pool.map(run_trial, jobs, chunksize=2)
            with open(path + ".part", "wb") as handle:
                pickle.dump({"outcome": outcome, "began": began, "ended": time.time(), "cic_order": order,
                             "weights": stats.trial_weights(order), "fringe_steps": stats.FRINGE_STEPS,
                             "case": case.name, "first_seed": jobs[0][1]}, handle)
            os.replace(path + ".part", path)
            print(f"{case.name}: trials {first} to {first + len(jobs) - 1}, {(time.time() - began) / 60:.1f} min",
                  flush=True)


def load_chunks(cases, counts, folder, order):
    """Saved trials of every case, whole chunks only; a case may hold fewer than its count."""
    outcomes, spans = [], []
    for index, (case, count) in enumerate(zip(cases, counts)):
        part = []
        for first in range(0, count, CHUNK):
            path = chunk_path(folder, index, first)
            if not os.path.exists(path):
                continue
            with open(path, "rb") as handle:
                saved = pickle.load(handle)
            if len(saved["outcome"]) != min(CHUNK, count - first):
                raise SystemExit(f"delay statistics: chunk {path} holds {len(saved['outcome'])} trials")
            check_chunk(path, saved, order, case)
            part += saved["outcome"]
            spans.append((saved["began"], saved["ended"]))
        outcomes.append(part)
    return outcomes, spans


def noise_check(pool, folder):
    """2-bit efficiency of the bins left in from a noise-only run, saved beside the chunks."""
    key = (NOISE_ESTIMATES, NOISE_JOBS, NOISE_SEED, stats.INTERFERENCE_SHARE, stats.INTERFERENCE_BINS,
           stats.quasar_correlation(20, stats.CASES[0].spectra))
    path = os.path.join(folder, "noise_check.pkl")
    if os.path.exists(path):
        with open(path, "rb") as handle:
            saved = pickle.load(handle)
        if saved["key"] == key:
            return saved["check"]
    parts = pool.map(run_noise_check, [(NOISE_SEED + j, NOISE_ESTIMATES // NOISE_JOBS) for j in range(NOISE_JOBS)])
    estimates = np.concatenate(parts)
    blocks = [stats.efficiency_of_estimates(np.concatenate(parts[:j] + parts[j + 1:])) for j in range(NOISE_JOBS)]
    error = math.sqrt((NOISE_JOBS - 1) / NOISE_JOBS * ((np.array(blocks) - np.mean(blocks)) ** 2).sum())
    check = {"value": stats.efficiency_of_estimates(estimates), "error": error,
             "expected": stats.interference_efficiency(), "count": len(estimates)}
    with open(path + ".part", "wb") as handle:
        pickle.dump({"key": key, "check": check}, handle)
    os.replace(path + ".part", path)
    return check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--cases", help="comma-separated case indices (0 to 6) to compute, in this order; "
                                        "no record is written")
    parser.add_argument("--reverse", action="store_true", help="take the chunks from the last, beside another run")
    parser.add_argument("--record", action="store_true", help="write the record from the saved chunks only")
    parser.add_argument("--counts", help="comma-separated trial counts of the seven cases instead of the "
                                         "specification's, for short runs")
    parser.add_argument("--cic-order", type=int, choices=(5, 6), default=stats.CIC_ORDER,
                        help="CIC order of the model; 6 writes its record to cic6.md")
    parser.add_argument("--build", help="folder of the saved chunks, build/delay_stats by default")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "delay_stats"))
    args = parser.parse_args()
    counts = COUNTS
    if args.counts:
        counts = tuple(int(c) for c in args.counts.split(","))
        if len(counts) != len(CASES):
            parser.error(f"--counts needs {len(CASES)} counts")
        print(f"note: trial counts {counts}, not the specification's {COUNTS}")
    if any(c % CHUNK and c > CHUNK for c in counts):
        parser.error(f"a count above {CHUNK} must be a multiple of {CHUNK}, so that a case can be extended")

    folder = chunk_folder(args.cic_order, args.build)
    os.makedirs(folder, exist_ok=True)
    order_of_cases = PRIORITY if args.cases is None else [int(c) for c in args.cases.split(",")]

    efficiency_jobs = [(stats.quasar_correlation(20, stats.CASES[0].spectra), 128 * stats.CASES[0].spectra, 500, seed)
                       for seed in range(16)]
    efficiency_jobs += [(0.01, 128 * stats.CASES[0].spectra, 500, 100 + seed) for seed in range(16)]
    with multiprocessing.Pool(args.processes) as pool:
        if not args.record:
            # the bound of the interference cases is checked before their trials
            if any(CASES[i].interference for i in order_of_cases):
                check = noise_check(pool, folder)
                print(f"2-bit efficiency of the bins left in: {check['value']:.4f} ± {check['error']:.4f}, "
                      f"bound's {check['expected']:.4f}", flush=True)
            run_chunks(pool, CASES, counts, folder, order_of_cases, args.cic_order, args.reverse)
            if args.cases is not None:
                return 0
        check = noise_check(pool, folder)
        efficiency_values = pool.map(run_efficiency, efficiency_jobs)
    outcomes, spans = load_chunks(CASES, counts, folder, args.cic_order)
    if not spans:
        raise SystemExit("delay statistics: no saved trials")
    elapsed = max(s[1] for s in spans) - min(s[0] for s in spans)

    results = []
    for index, (case, part, count) in enumerate(zip(CASES, outcomes, counts)):
        if part:
            results.append(summarize(case, [p[0] for p in part], [p[1] for p in part], [p[2] for p in part],
                                     index, count))
    efficiency = []
    for rho_value in (efficiency_jobs[0][0], 0.01):
        values = [v for job, v in zip(efficiency_jobs, efficiency_values) if job[0] == rho_value]
        efficiency.append((rho_value, efficiency_jobs[0][1], 500 * len(values), float(np.mean(values)),
                           float(np.std(values) / math.sqrt(len(values)))))

    os.makedirs(args.out, exist_ok=True)
    command = "python3 tools/delay_stats.py" + "".join(f" {a}" for a in sys.argv[1:])
    record, figure = record_files(args.cic_order)
    write_record(os.path.join(args.out, record), results, efficiency, check, command, elapsed,
                 args.processes, args.cic_order, figure)
    plot(results, os.path.join(args.out, figure))
    passed = noise_check_passed(check)
    for r in results:
        print(table_row(r, passed))
    failures = [r for r in results if verdict(r, passed) not in ("met", "no target")]
    if not passed:
        print(f"delay statistics: the noise-only efficiency {check['value']:.4f} ± {check['error']:.4f} "
              f"disagrees with the bound's {check['expected']:.4f}")
    if failures or not passed or len(results) < len(CASES):
        print(f"delay statistics: {len(failures)} cases missed, incomplete or without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
