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

from ddor_model import feeder, fit, pfb, stats, tables  # noqa: E402

TARGET = 1.10
ORDER_NAMES = {5: "fifth", 6: "sixth"}


def run_trial(job):
    case, seed, order, recovery = job
    error, flags, diagnostics = stats.delay_error(case, seed, order, recovery)
    return error, flags, diagnostics


def run_efficiency(job):
    rho, samples, trials, seed = job
    return stats.quantizer_efficiency(rho, samples, trials, seed)


def bootstrap_rms(errors, seed, resamples=4000):
    rng = np.random.default_rng(seed)
    squares = np.asarray(errors) ** 2
    draws = rng.integers(0, len(squares), size=(resamples, len(squares)))
    values = np.sqrt(squares[draws].mean(axis=1))
    return np.quantile(values, 0.025), np.quantile(values, 0.975)


def summarize(case, errors, flags, diagnostics, index):
    bound = stats.cramer_rao(stats.effective_frequencies(case.kind), case.snr)
    errors = np.asarray(errors)
    rms = math.sqrt((errors ** 2).mean())
    low, high = bootstrap_rms(errors, 1000 + index)
    return {
        "case": case,
        "trials": len(errors),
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
    }


def plot(results, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    # the comb-bias case is far off scale and is named in the record instead
    results = [r for r in results if r["case"].comb_excluded]
    figure, axis = plt.subplots(figsize=(6.4, 2.8), dpi=100)
    names = [r["case"].name for r in results]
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


def table_row(r):
    return (f"| {r['case'].name} | {r['trials']} | {r['bound'] * 1e12:.1f} | {r['rms'] * 1e12:.1f} "
            f"| {r['ratio']:.3f} | {r['low']:.3f} to {r['high']:.3f} | {r['bias']:+.3f} ± {r['bias_ci']:.3f} "
            f"| {r['worst']:.2f} | {'met' if r['ratio'] <= TARGET else 'missed'} |")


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
        f"* the fit's bin weights, computed from the alias fraction of the {ORDER_NAMES[order]}-order response.",
        "",
        "Every trial uses the seed of the same trial in the fifth-order run, so both runs see the same signal "
        "and noise draws.",
        "",
    ]


def recovery_setup(recovery):
    if not recovery:
        return []
    weights = stats.trial_weights(recovery=True)
    by_magnitude = {abs(int(k)): w for k, w in zip(pfb.signed_bin(range(pfb.POINTS)), weights)}
    return [
        "The model is run with two changes that the RTL does not have:",
        "",
        "* the fit's bin weights are the alias share of each bin over its expected power after the droop "
        "compensator and the 2-bit quantizer (fit.power_weights), scaled to a largest weight of 255, "
        f"from {by_magnitude[0]} at bin 0 to {by_magnitude[64]} at bin -64, instead of the alias share alone;",
        f"* the remote samples are rotated on a fringe table of {stats.fringe_steps(True)} steps with the "
        f"dither one bit lower, instead of {feeder.FRINGE_STEPS} steps.",
        "",
        "Every trial uses the seed of the same trial in the default run, so both runs see the same signal "
        "and noise draws. The loss budget below is that of the alias-share weights.",
        "",
    ]


def write_record(path, results, comb, efficiency, command, elapsed, processes, order, figure, recovery=False):
    quasar = stats.CASES[0]
    dor = stats.CASES[2]
    rho = stats.quasar_correlation(quasar.snr, quasar.spectra)
    ratio = stats.tone_ratio(dor.snr, dor.spectra)
    q_freqs = np.array(stats.effective_frequencies("quasar"))
    d_freqs = np.array(stats.effective_frequencies("dor"))
    misses = [r for r in results if r["ratio"] > TARGET]
    open_cases = [r for r in results if r["ratio"] <= TARGET < r["high"]]
    title = "# Delay-error statistics"
    if order != stats.CIC_ORDER:
        title += f" with a {ORDER_NAMES[order]}-order CIC"
    if recovery:
        title += " with the recovery weights and fringe table"
    lines = [
        "<!-- generated by tools/delay_stats.py -->",
        title,
        "",
        "The group-delay fit of the bit-exact model is run on synthetic trials and its RMS delay error is "
        "compared with the Cramer-Rao bound of the weighted phase slope. The target is a ratio of at most "
        f"{TARGET:.2f} in each of the four cases.",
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
        f"| quasar | 16 | -75.25 to +74.75 MHz in 10 MHz steps | "
        f"{math.sqrt(((q_freqs - q_freqs.mean()) ** 2).sum()) / 1e6:.1f} MHz | 20 | "
        f"{stats.cramer_rao(q_freqs, 20) * 1e12:.1f} ps |",
        f"| DOR tones | 4 | -19.5, -3.5, +3.5, +19.5 MHz | "
        f"{math.sqrt(((d_freqs - d_freqs.mean()) ** 2).sum()) / 1e6:.1f} MHz | 20 | "
        f"{stats.cramer_rao(d_freqs, 20) * 1e12:.1f} ps |",
        "",
        "## Setup",
        "",
    ] + order_setup(order) + recovery_setup(recovery) + [
        "The trials are simulated at the channel level, because a second of 80 MS/s samples per trial is "
        "too slow in Python. Each channel is generated as complex 8 MS/s samples whose spectrum carries the "
        "CIC response of the channel and of its two nearest alias zones (sky signal and receiver noise in "
        "each zone), then rounded to the droop compensator input and passed through the model's droop "
        "compensator, 2-bit quantizer (threshold at 32% outer samples), delay model and fringe rotation, "
        "filter banks, correlator and fit. "
        f"Each trial integrates {quasar.spectra} spectra (32 ms), so the correlation is raised to give the "
        "same SNR as a longer integration.",
        "",
        f"* Quasar: correlation rho = 20 / (0.88 sqrt(2 x 128 x {quasar.spectra})) = {rho:.4f} at the band "
        "centre of every channel, flat sky spectrum, all 128 bins summed with the "
        f"{'power weights above' if recovery else 'alias weights'}, comb bins excluded.",
        f"* DOR tones: one tone per channel on bin {stats.TONE_BIN} after fringe rotation, no quasar. The "
        "tone phase SNR is sqrt(2N) r / sqrt(1 + 2r) for N spectra and in-bin tone to noise ratio r, "
        f"so SNR 20 gives r = {ratio:.2f} (a tone power of {ratio / (128 * 0.88):.4f} of the channel). "
        "The fit sums only that bin.",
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
        "## Results",
        "",
        f"Command `{command}`, {processes} processes, {elapsed / 60:.1f} minutes from the first saved chunk of "
        "trials to the last. The trial counts of each case were fixed in the script before the run.",
        "",
        "| Case | Trials | Bound (ps) | RMS (ps) | RMS / bound | 95% interval | Mean / bound | Worst / bound | Target 1.10 |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    lines += [table_row(r) for r in results]
    lines += [
        "",
        f"The interval is a bootstrap over the trials. {sum(r['flagged'] for r in results)} trials raised a fit "
        "flag, and the largest share of filter-bank outputs at the requantizer limit in a trial was "
        f"{max(r['clipped'] for r in results):.1e}.",
        "",
        "## Loss budget",
        "",
        "The quasar cases carry three losses beyond the 2-bit loss of the bound, each computed from the "
        "model's tables:",
        "",
        "| Loss | SNR factor | Source |",
        "|---|---|---|",
        f"| filter bank | {stats.pfb_efficiency():.3f} | consecutive spectra overlap by {pfb.TAPS - 1} of their "
        f"{pfb.TAPS} frames, so their noise is correlated |",
        f"| alias weights | {stats.weighting_efficiency(False, order):.3f} | bins near the channel edge carry "
        "CIC alias power |",
        f"| comb bins | {stats.weighting_efficiency(True, order) / stats.weighting_efficiency(False, order):.3f} | "
        "every 16th bin is left out of the sum |",
        f"| product | {stats.pfb_efficiency() * stats.weighting_efficiency(True, order):.3f} | expected RMS / bound "
        f"{1 / (stats.pfb_efficiency() * stats.weighting_efficiency(True, order)):.3f} |",
        "",
        "## Comb bias",
        "",
        "At zero fringe rate the comb tones of the two stations correlate in the comb bins. The same quasar "
        "case with the comb exclusion switched off shows what the exclusion removes:",
        "",
        "| Case | Trials | Bound (ps) | RMS (ps) | RMS / bound | 95% interval | Mean / bound | Worst / bound | Target 1.10 |",
        "|---|---|---|---|---|---|---|---|---|",
        table_row(comb),
        "",
        f"![RMS error over the bound]({figure})",
        "",
        "## Misses and limits",
        "",
    ]
    if misses:
        for r in misses:
            lines.append(f"* Missed: {r['case'].name}, RMS / bound {r['ratio']:.3f}.")
    else:
        lines.append("* No case missed the target.")
    for r in open_cases:
        lines.append(f"* {r['case'].name} meets the target, but its 95% interval reaches {r['high']:.3f}.")
    lines.append("* The causes of the quasar excess and the attempts to remove it are recorded in "
                 "quasar_losses.md, the fix of the zero-rate phase bias in fringe_dither.md.")
    lines += [
        "* Not simulated: lost frames, integer delay steps within a trial, a non-zero model delay rate, "
        "the threshold loop (a fixed threshold per trial is used) and the front end ahead of the droop "
        "compensator input.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def chunk_path(folder, index, first):
    return os.path.join(folder, f"case{index}_{first:05d}.pkl")


def record_files(order, recovery=False):
    if recovery:
        return "recovery_stats.md", "recovery_stats.png"
    if order == stats.CIC_ORDER:
        return "README.md", "delay_error.png"
    return f"cic{order}.md", f"cic{order}.png"


def chunk_folder(counts, order, recovery=False):
    key = "x".join(str(c) for c in counts)
    if order != stats.CIC_ORDER:
        key = f"cic{order}_{key}"
    if recovery:
        key = f"recovery_{key}"
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "delay_stats", key)


def run_chunks(pool, cases, counts, folder, selected, chunk, order, reverse=False, recovery=False):
    for index, (case, count) in enumerate(zip(cases, counts)):
        if index not in selected:
            continue
        firsts = range(0, count, chunk)
        for first in reversed(firsts) if reverse else firsts:
            path = chunk_path(folder, index, first)
            if os.path.exists(path):
                # refuse a chunk of another setting before the run adds to it
                with open(path, "rb") as handle:
                    check_chunk(path, pickle.load(handle), order, recovery)
                continue
            began = time.time()
            jobs = [(case, 1_000_000 * index + trial, order, recovery)
                    for trial in range(first, min(count, first + chunk))]
            outcome = pool.map(run_trial, jobs, chunksize=2)
            with open(path + ".part", "wb") as handle:
                pickle.dump({"outcome": outcome, "began": began, "ended": time.time(), "cic_order": order,
                             "weights": stats.trial_weights(order, recovery),
                             "fringe_steps": stats.fringe_steps(recovery)}, handle)
            os.replace(path + ".part", path)
            print(f"{case.name}: trials {first} to {first + len(jobs) - 1}, {(time.time() - began) / 60:.1f} min",
                  flush=True)


def check_chunk(path, saved, order, recovery=False):
    # chunks saved before the order was recorded are all fifth-order
    saved_order = saved.get("cic_order", stats.CIC_ORDER)
    if saved_order != order:
        raise SystemExit(f"delay statistics: chunk {path} is of CIC order {saved_order}, not {order}")

    # and before the weights and table were recorded, of the RTL's weights and table
    if tuple(saved.get("weights", fit.bin_weights(saved_order))) != stats.trial_weights(order, recovery):
        raise SystemExit(f"delay statistics: chunk {path} was made with other bin weights than this run's")
    steps = saved.get("fringe_steps", feeder.FRINGE_STEPS)
    if steps != stats.fringe_steps(recovery):
        raise SystemExit(f"delay statistics: chunk {path} was made with a fringe table of {steps} steps, "
                         f"not {stats.fringe_steps(recovery)}")


def load_chunks(cases, counts, folder, chunk, order, recovery=False):
    outcomes, spans = [], []
    for index, count in enumerate(counts):
        part = []
        for first in range(0, count, chunk):
            path = chunk_path(folder, index, first)
            if not os.path.exists(path):
                raise SystemExit(f"delay statistics: chunk {path} missing, the run is incomplete")
            with open(path, "rb") as handle:
                saved = pickle.load(handle)
            if len(saved["outcome"]) != min(chunk, count - first):
                raise SystemExit(f"delay statistics: chunk {path} holds {len(saved['outcome'])} trials")
            check_chunk(path, saved, order, recovery)
            part += saved["outcome"]
            spans.append((saved["began"], saved["ended"]))
        outcomes.append(part)
    return outcomes, spans


def main():
    parser = argparse.ArgumentParser()
    # trial counts fixed before any run: a 1,000-trial RMS scatters by 2.2%, too much at an expected 1.086
    parser.add_argument("--quasar-trials", type=int, default=10000)
    parser.add_argument("--trials", type=int, default=1000, help="trials of each DOR-tone case")
    parser.add_argument("--comb-trials", type=int, default=200)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--chunk", type=int, default=250, help="trials saved together, so a run can resume")
    parser.add_argument("--reverse", action="store_true", help="take the chunks from the last, beside another run")
    parser.add_argument("--cases", help="comma-separated case indices to compute (0 to 4); no record is written")
    parser.add_argument("--cic-order", type=int, choices=(5, 6), default=stats.CIC_ORDER,
                        help="CIC order of the model; 6 writes its record to cic6.md")
    parser.add_argument("--recovery", action="store_true",
                        help="fit weights of alias share over expected bin power and a 64-step fringe table, "
                             "which the RTL does not have; writes its record to recovery_stats.md")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "delay_stats"))
    args = parser.parse_args()
    if args.recovery and args.cic_order != stats.CIC_ORDER:
        parser.error("--recovery runs with the RTL's CIC order only")
    if args.trials < 1000 or args.quasar_trials < 10000:
        print(f"note: {args.quasar_trials} quasar and {args.trials} DOR-tone trials, fewer than the "
              "10,000 and 1,000 of a release run")

    cases = list(stats.CASES) + [stats.COMB_BIAS_CASE]
    counts = [args.quasar_trials if case.kind == "quasar" else args.trials for case in stats.CASES]
    counts.append(args.comb_trials)
    folder = chunk_folder(counts, args.cic_order, args.recovery)
    os.makedirs(folder, exist_ok=True)
    selected = set(range(len(cases))) if args.cases is None else {int(c) for c in args.cases.split(",")}

    efficiency_jobs = [(stats.quasar_correlation(20, stats.CASES[0].spectra), 128 * stats.CASES[0].spectra, 500, seed)
                       for seed in range(16)]
    efficiency_jobs += [(0.01, 128 * stats.CASES[0].spectra, 500, 100 + seed) for seed in range(16)]
    with multiprocessing.Pool(args.processes) as pool:
        run_chunks(pool, cases, counts, folder, selected, args.chunk, args.cic_order, args.reverse, args.recovery)
        if args.cases is not None:
            return 0
        efficiency_values = pool.map(run_efficiency, efficiency_jobs)
    outcomes, spans = load_chunks(cases, counts, folder, args.chunk, args.cic_order, args.recovery)
    elapsed = max(s[1] for s in spans) - min(s[0] for s in spans)

    results = []
    for index, (case, part) in enumerate(zip(cases, outcomes)):
        results.append(summarize(case, [p[0] for p in part], [p[1] for p in part], [p[2] for p in part], index))
    efficiency = []
    for rho_value in (efficiency_jobs[0][0], 0.01):
        values = [v for job, v in zip(efficiency_jobs, efficiency_values) if job[0] == rho_value]
        efficiency.append((rho_value, efficiency_jobs[0][1], 500 * len(values), float(np.mean(values)),
                           float(np.std(values) / math.sqrt(len(values)))))

    os.makedirs(args.out, exist_ok=True)
    command = "python3 tools/delay_stats.py" + "".join(f" {a}" for a in sys.argv[1:])
    record, figure = record_files(args.cic_order, args.recovery)
    write_record(os.path.join(args.out, record), results[:-1], results[-1], efficiency, command, elapsed,
                 args.processes, args.cic_order, figure, args.recovery)
    plot(results, os.path.join(args.out, figure))
    for r in results:
        print(table_row(r))
    missed = [r for r in results[:-1] if r["ratio"] > TARGET]
    if missed:
        print(f"delay statistics: {len(missed)} of {len(results) - 1} cases above {TARGET}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
