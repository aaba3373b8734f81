# Trial time of the delay statistics

The specification's counts are 177,450 trials, 150,250 of them zero-rate quasar trials, and at 0.9 to 2.2 s of one process a trial `make stats` needed 50 to 95 process-hours. A release has about 4 hours for it beside place and route and coverage. A profile of the unchanged chain (commit 1d88d3e, three zero-rate quasar trials under cProfile on an idle machine, load 0.2) put 0.97 s a trial here:

| Part of a quasar trial | s |
|---|---|
| filter-bank engines, `pfb.Engine.run` four times | 0.40 |
| of which the radix-2^2 transform `pfb.fft` (int64, a stack and a copy at every level) | 0.34 |
| 48 inverse FFTs of 33,664 points, one call each | 0.15 |
| normal draws, 176 calls of `_normal` | 0.15 |
| quantizer threshold, `np.quantile` partition over a strided axis | 0.035 |
| `pfb_fir`, `correlator.correlate`, `quantize_codes`, `fit.fit`, `fringe_rotate`, 32 `droop` calls | 0.02 to 0.03 each |

## Change

`stats.simulate` keeps every draw, every floating-point operation before the droop compensator input and every integer of the model, and reorders the work:

* each channel's 18 blocks of normals come from one draw into buffers kept for the trial, and the 48 inverse FFTs from one call on a (3, channels, 33,664) array, which numpy transforms row by row with the same bits at about twice the speed;
* a complex array times a real factor multiplies its two parts, which is numpy's complex product with factor + 0j bit for bit, and the fringe phasor of a zero-rate trial is taken once;
* the droop compensator runs over all channels at once, in float64 on integer values;
* the quantizer threshold takes its two order statistics from a count of the magnitudes and interpolates them with numpy's own linear formula;
* the delay model's frames come in closed form from the loaded segment, which has no delay rate or acceleration;
* the filter banks and the correlator run in int32 with the 128 points before the frames, so that every operation covers whole rows of frames. The transform splits each 35-bit twiddle product as 256 high + low, so rnd(v w, 16) is ((low + 2^15 >> 8) + high) >> 8, and the largest remote input keeps the FIR sum below 2^31 (checked at import).

The model's quantizer (`quantize_codes`), fringe rotation (`feeder.fringe_rotate`) and fit are still called as before. No function outside `stats.py` changed.

## Result

CPU time of one process a trial, the unchanged model and commit f5d559f loaded side by side in one process and alternated trial by trial on the same seeds, 8 trials a case, at a load of 8.5 to 9.8 on the 15 cores:

| Case | Trials | Before (s) | After (s) | Ratio | Process-hours before | After |
|---|---|---|---|---|---|---|
| quasar, zero rate | 150,250 | 1.059 | 0.463 | 2.29 | 44.2 | 19.3 |
| quasar, 18 kHz | 14,000 | 0.897 | 0.407 | 2.20 | 3.5 | 1.6 |
| DOR tones, zero rate | 1,000 | 0.184 | 0.104 | 1.77 | 0.05 | 0.03 |
| DOR tones, 18 kHz | 1,000 | 0.183 | 0.112 | 1.64 | 0.05 | 0.03 |
| quasar, zero rate, comb bins kept | 200 | 0.937 | 0.396 | 2.37 | 0.05 | 0.02 |
| interference, masked | 10,000 | 0.927 | 0.399 | 2.33 | 2.6 | 1.1 |
| interference, unmasked | 1,000 | 1.068 | 0.480 | 2.22 | 0.3 | 0.13 |
| noise-only check and 2-bit efficiency runs | | | | | 0.3 | 0.3 |
| all | 177,450 | | | | 51.0 | 22.5 |

The same comparison with 5 trials a case at a load of about 10 gave ratios of 1.71 to 2.40 and 26.7 process-hours after. At 22.5 process-hours `make stats` takes about 2.8 hours on the Makefile's 8 processes and 4.5 hours on the 5 processes that `flow/release.sh` gives it, more when the other lanes load the machine. A timer inside `simulate` puts a zero-rate quasar trial at 0.38 s at a load of 10. Of that, 0.17 s goes to the draws of 9.7 million normals and the inverse FFTs, which the outcomes fix, 0.05 s to the droop compensator and quantizer, 0.05 s to the filter banks and correlator, 0.02 s to the fringe rotation and local read and 0.013 s to the fit.

## Same outcomes

Fourteen chunks of 250 trials (200 for the comb case) were computed with the unchanged code and with commit f5d559f by the same `pool.map(run_trial, ...)` that `run_chunks` uses: the first chunk of every case, the last chunk of every case with more than one, and trials 75,000 to 75,249 of the zero-rate case. All 3,450 saved outcomes (delay error, fit flags, and the diagnostics valid, peak, spread, clipped and thresholds) are equal, and so are their pickled bytes:

```
case0_150000.pkl: seeds 150000 to 150249, 250 outcomes, 0 differ, pickled bytes equal
case5_009750.pkl: seeds 9750 to 9999, 250 outcomes, 0 differ, pickled bytes equal
3450 trials compared, 0 differ
```

The comparison reported one differing outcome and failed when one saved delay error was moved by one unit in the last place. Ten trials with `--cic-order 6` (seeds 0 and 1 of five cases) are equal too. `stats.py` is imported by no generator of the top-level testbench, and the vectors of `max_fringe` and `mask_channel` from `tools/make_top_vectors.py` are byte-identical before and after, apart from the generation time in `summary.json`.

`tests/model/test_stats_units.py` checks each new step against the model function that it replaces, with saturating inputs: the draws against `_normal`, the products against numpy's, the droop compensator against `frontend.droop`, the threshold against `np.quantile`, the frames against `DelayModel`, the transform against `pfb.fft`, the FIR against `pfb_fir` and the words and spectra against `pfb.Engine` and `correlator.correlate`. `tests/model/test_stats.py` pins the outcome of the second trial of every case. Fourteen changes planted in `stats.py` one at a time (draw order, float32 product, droop rounding and saturation, one order statistic, frame phase and rate word, the -j saturation, twiddle rounding, FIR rounding and saturation, rotation rounding, requantizer saturation, and the int32 bound) each failed these tests (the int32 bound at import). With the rotation rounding changed, `test_trial_outcome` failed for all seven cases while the two trial tests that compare the error to nine digits passed. A fifteenth change, the 48-bit wrap of the frame phase left out, passed, because the 32-bit wrap of the fringe phase after the 16-bit shift gives the same value.

## Not done

`make stats` was not run from an empty folder with the new chain, so the 2.8 and 4.5 hours are projections from CPU times on a shared machine. The bit identity was checked on this machine's numpy 2.4.6 (x86-64, AVX2), on which the saved chunks also depend. The fit's delay grid and the model's quantizer and fringe rotation were left as they are, because the top-level testbench uses them.
