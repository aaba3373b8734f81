# Loss audit of the quasar statistic

With the 8-tap filter bank the quasar cases of the delay statistics ran at 1.103 (zero rate) and 1.097 (18 kHz) of the bound over 10,000 trials each, while the loss budget of filter bank, alias weights and comb bins gives 1.086. `tools/loss_audit.py` measures the signal-to-noise ratio of the trial chain stage by stage instead of through delay errors, so that losses of a few tenths of a percent can be told apart in minutes.

## Method

The statistic is taken as

    RMS / bound = (0.88 / E) x F

where E is the phase SNR of a channel sum over that of an ideal, unquantized 8 MHz channel (rho sqrt(2 x 128 x 256) = 22.7 at the trial's correlation rho = 0.0888), and F is the RMS error of the fit over the least-squares bound at that SNR. The bound itself assumes E = 0.88.

E is computed from second moments of the trial chain's own spectra rather than from the scatter of its outputs. For each station the chain's requantized spectra Y are regressed per bin on the spectra Z of an all-ideal chain fed with the same samples, giving a gain g. The expected channel sum is the sum over bins of w g_local conj(g_remote) S, where w is the fit's bin weight and S the sky cross power of the ideal chain, and its noise is the sum over spectrum lags (up to 7) and neighbouring bins (up to 2) of w w' A_local conj(A_remote), where A are the chain's own lag covariances. Two trial properties are handled explicitly. The sky self-noise that lies along the signal is removed, because the trial's raised correlation makes it worth 1 / sqrt(1 - rho^2) = 1.0040. The aliased sky of the two neighbouring zones turns against the channel's own sky by a phase set by the model delay, so its share is averaged over that phase instead of sampled trial by trial. A stage that leaves one station's spectra with a coherence gamma against their ideal multiplies E by gamma, and a stage in both stations by gamma^2, which is the usual 1 / ratio^2 relation of a correlator loss.

Each stage is measured by replacing it with its ideal in the otherwise fixed-point chain, on the same 12 trials (the seeds of the first 12 trials of each case in the delay statistics). Errors are delete-one-trial jackknife estimates.

| Stage | Fixed point in the model | Ideal |
|---|---|---|
| droop input | rounding to integers at the trial level | no rounding |
| droop rounding | rnd(., 12), 16-bit saturation | no rounding or saturation |
| droop response | 7 taps, flat to 0.375 of the channel rate | response that makes the summed CIC zones flat |
| 2-bit quantizer | threshold at 32% outer samples, held over the trial | no quantization |
| fringe table | 32 steps, 8 bits, dithered index | exact rotation |
| filter-bank FIR | rnd(., S), 18-bit saturation | no rounding or saturation |
| FFT | one half per butterfly with rounding, 16-bit twiddles | exact transform scaled by 1/128 |
| requantization | rnd(., 3), 9 bits | scaling only |
| fractional-delay table | 256 steps, 10 bits, rnd(., 9) | exact rotation |

The audit re-implements the trial chain on float64 with the model's rounding, which is exact for the model's integers. With every stage fixed point it reproduced the fit result of `stats.simulate` bit for bit (delay and channel sums) on the first trial of both quasar cases, and its filter-bank FIR and transform matched `pfb.pfb_fir` and `pfb.fft` on random integer frames. The fit is measured apart, on synthetic dumps that carry a trial's ideal sky cross spectrum and fresh bin and phase-calibration noise, against least squares with the true calibration phase. The front end ahead of the droop input, which the statistics do not simulate, is measured on white 12-bit ADC noise against an exact mixer and CIC.

## Known cases

The relation was first checked where the answer is known: a flat channel without CIC, comb or delay, every bin summed with equal weights.

| Case | Measured | Expected |
|---|---|---|
| filter bank, flat channel | 0.9849 ± 0.0007 | 0.9852 (0.9813 for 256 spectra, times 1.0040 for the self-noise) |
| 2-bit quantizer, flat channel | 0.8804 ± 0.0007 | 0.881 (small-signal value for this quantizer) |

## Ideal chain against the budget

Each row adds one property of the trial to the all-ideal chain, the droop response being the flat one.

| Setup | E | Step |
|---|---|---|
| flat channel, every bin | 0.9849 | |
| CIC and alias zones, every bin | 0.9493 | |
| alias weights | 0.9542 | 0.9688 against the flat channel (budget 0.970) |
| comb bins left out | 0.9244 | 0.9688 (budget 0.968) |
| comb tones present | 0.9244 | 1.0000 |
| fractional model delay | 0.9234 | 0.9989 |
| residual delay, the full trial | 0.9227 | 0.9993 |

An ideal implementation reaches the budget's own figures to within 0.25%. The small losses of the last two rows are expected from the fractional delay being turned at each bin centre, while a bin at the band edge also holds content from the other edge of the band, and from the residual delay's phase slope across a channel. The first was seen in the flat channel, where bin -64 kept a coherence of 0.32 at a fractional delay of 0.6 sample, and was not isolated in the CIC channel.

## Stages of the model chain

E is the channel-sum SNR over that of an ideal 8 MHz channel, and the gain is E over that of the model chain. Each row replaces one stage with its ideal unless it says otherwise.

| Chain | E, zero rate | Gain | E, 18 kHz | Gain |
|---|---|---|---|---|
| model | 0.8032 ± 0.0004 | | 0.8038 ± 0.0006 | |
| droop input ideal | 0.8032 | 1.0000 | 0.8038 | 1.0000 |
| droop rounding ideal | 0.8032 | 1.0000 | 0.8038 | 1.0000 |
| droop response flat | 0.8063 | 1.0038 | 0.8069 | 1.0039 |
| 2-bit quantizer ideal | 0.9117 | 1.1351 | 0.9124 | 1.1352 |
| fringe table ideal | 0.8057 | 1.0031 | 0.8063 | 1.0031 |
| filter-bank FIR ideal | 0.8032 | 1.0000 | 0.8038 | 1.0000 |
| FFT ideal | 0.8032 | 1.0000 | 0.8038 | 1.0000 |
| requantization ideal | 0.8033 | 1.0001 | 0.8038 | 1.0001 |
| fractional-delay table ideal | 0.8033 | 1.0000 | 0.8038 | 1.0000 |
| fringe table of 64 steps | 0.8051 | 1.0023 | 0.8057 | 1.0023 |
| threshold 1/32 high | 0.8031 | 0.9998 | 0.8036 | 0.9998 |
| threshold 1/32 low | 0.8030 | 0.9997 | 0.8036 | 0.9997 |
| every stage ideal | 0.9233 ± 0.0005 | 1.1495 | 0.9241 ± 0.0007 | 1.1497 |
| every stage ideal but the droop response | 0.9146 | 1.1387 | 0.9154 | 1.1388 |
| model without the comb tones (zero rate only) | 0.8070 | 1.0047 | | |

The jackknife errors of the other rows are the same as the model's to within 0.0001, and the gains, taken on the same trials, are far more precise than the efficiencies themselves. The product of the single-stage gains (1.0038 x 1.1351 x 1.0031 x 1.0001 = 1.1429 at zero rate) falls 0.6% short of the every-stage-ideal gain, because the droop response and the quantizer interact, as described below.

The fixed-point steps after the quantizer (filter bank, FFT, requantization, fractional-delay table) and ahead of it (droop input and rounding) each cost less than 0.01%. The accumulation is exact in the model, as in the 40-bit accumulators of the specification. Three parts of the chain cost more:

* The droop compensator's response. Its gain is flat to 0.375 of the channel rate, so the bins beyond it carry less power than mid-band bins. The fit weights the raw cross products by the alias share alone, which is the optimum only when every bin has the same power, so those bins are weighted down twice. In the unquantized chain this costs 0.94% (all ideal 0.9233 against 0.9146 with the design droop). In the model chain the quantizer's white noise fills the edge bins in part, and a flat response would gain 0.38%.
* The comb tones at the quantizer. The comb carries 4% of the channel power and costs 0.47% at the 2-bit quantizer, although the comb bins themselves are left out of the sums. Without the comb the quantizer keeps 0.8851 of the SNR of its ideal, above the 0.881 of a white input because its white noise flattens the droop's power profile, and with the comb 0.8810.
* The fringe table, 0.31% on the remote station alone. The dithered index makes the phase error triangular over two table steps, twice the variance of plain rounding, so the loss is (2 pi / 32)^2 / 6 / 2 = 0.32%. A table of 64 steps with the same dither would leave 0.08%.

The quantizer threshold is set from each trial's own samples, so it is already ideal for the statistic. The threshold loop of the receiver moves in steps of 1/32, and a threshold 1/32 off costs 0.02 to 0.03%.

## Fit

| Estimator | RMS ratio | Against |
|---|---|---|
| least squares, true calibration | 0.9912 ± 0.0088 | bound at SNR 18.26 |
| least squares, calibration from the records | 1.0027 ± 0.0001 | the row above |
| weighted least squares, weights abs(V)^2 | 1.0020 ± 0.0013 | the row above |
| model fit (grid search, CORDIC, fixed point) | 1.0000 ± 0.0000 | the row above |
| model fit | 1.0047 ± 0.0013 | least squares, true calibration |

The dumps (6,400, from the sky spectra of 16 trials) were made at the channel SNR of the model chain, 20 x 0.8032 / 0.88 = 18.26. The first row checks the synthetic dumps against the bound within its scatter.

The calibration records (tone SNR about 250 each) add 0.27%, the weights that the fit takes from the noisy channel amplitudes 0.20%, and the fit's grid, CORDIC and fixed-point steps nothing measurable against a floating-point weighted least squares on the same sums.

## Front end

On 2,621,440 ADC samples of standard deviation 375 (a droop-input standard deviation of 671), the coherence of the model's droop input with the exact one is 1 - 3.7 ppm, weighted over the bins as the fit weights them, and 1 - 3.2 ppm in the worst bin.

The NCO's 10-bit phase and 16-bit sine table, the mixer's rnd(., 13) and 14-bit saturation and the rnd(., 15) after the CIC cost a few parts per million. The CIC itself is exact. None of these steps is in the delay statistics, which start at the droop input.

## Reconciliation

| Step | Zero rate | 18 kHz |
|---|---|---|
| budget: filter bank 0.981, alias weights 0.970, comb bins 0.968 | 1.0858 | 1.0858 |
| self-noise along the signal at rho = 0.0888 | x 0.9960 | x 0.9960 |
| fractional and residual delay, ideal chain (0.9248 to 0.9233 and 0.9241) | x 1.0016 | x 1.0008 |
| droop response with the alias-share weights, unquantized chain | x 1.0095 | x 1.0095 |
| 2-bit quantizer with the comb, against the 0.88 of the bound | x 0.9989 | x 0.9990 |
| fringe table and the other fixed-point steps | x 1.0032 | x 1.0033 |
| model chain, 0.88 / E | 1.0956 | 1.0948 |
| fit | x 1.0047 | x 1.0047 |
| predicted | 1.1007 | 1.1000 |
| delay statistics, 10,000 trials (95% interval) | 1.103 (1.088 to 1.120) | 1.097 (1.082 to 1.112) |

At zero rate the quantizer's factor splits into 0.9942 for the quantizer without the comb (it keeps 0.8851 of the SNR of its ideal, where 0.88 is assumed) and 1.0047 for the comb tones. The 18 kHz case was not run without the comb.

Both quasar cases lie within 0.3% of the prediction, well inside the 0.8% standard error of a 10,000-trial RMS, so no part of the statistic is left unexplained at its precision. The budget's 1.086 left out four losses of the design and the trial (droop response with the alias-share weights, comb at the quantizer, fringe table, fit) and two gains of the trial (the raised correlation and the quantizer's flattening of the droop's power profile).

## Recovery

| Change | E gain, zero rate | E gain, 18 kHz | Expected RMS / bound |
|---|---|---|---|
| bin weights of alias share over the expected power (below) | 1.0039 | 1.0039 | 1.099 and 1.093 |
| the same and a fringe table of 64 steps | 1.0063 | 1.0064 | 1.096 and 1.090 |
| bin weights matched to the measured bin SNR, the limit of a weight change | 1.0047 | 1.0046 | |
| flat droop response (more taps), for comparison | 1.0038 | 1.0039 | |

The expected figures scale the measured 1.103 and 1.097 by the gains. The proposed weights depend only on the bin magnitude |kk|, like the present ones. For |kk| = 0 to 64, scale 255:

```
189, 189, 188, 188, 187, 186, 185, 184, 182, 181, 180, 179, 178,
178, 177, 177, 177, 178, 178, 179, 180, 181, 182, 183, 184, 186,
186, 187, 188, 188, 188, 188, 187, 186, 185, 184, 183, 182, 180,
179, 179, 178, 178, 178, 179, 181, 183, 186, 190, 195, 200, 206,
214, 221, 229, 238, 245, 251, 255, 255, 250, 240, 224, 202, 176
```

They are the values of `loss_audit.profile_weights()`, which sets the comb bins to 0 for the fit's sums: the alias share of each bin (ten zones, as in the fit) over 0.881 p + 0.119, where p is the droop compensator's power gain times the summed CIC power of the zones at the bin centre, normalized to a mean of 1.

The bin weights lose more than their share. Taking the weight of a bin as its alias share over the power that the bin is expected to carry after the droop compensator and the 2-bit quantizer (quantizer noise taken as white) recovers 0.39% of the 0.47% that weights matched to the measured bin SNR reach. The model change is the fit's weight table (`fit.bin_weights`), with the weight formula of the specification and the fit's test vectors. The RTL change is the `bin_weight` function of `fit_tap`, which becomes a table of 65 entries instead of 20, with no change to the datapath. The weights depend on the droop taps, and a DOR-tone channel, whose sum holds one bin, is not affected beyond the scale of its sum. A fringe table of 64 steps with the dither shifted one bit gains another 0.23%. In the RTL the feeder's rotator would take one more index bit and a table of its own with 64 entries, generated with the others by `tools/gen_rtl_tables.py`, while the phase-calibration extractor keeps the 32-step table. Together the two changes are expected to bring the zero-rate case from 1.103 to about 1.096 and the 18 kHz case from 1.097 to about 1.090. A 10,000-trial RMS scatters by about 0.8%, so a run at an expected 1.096 would still read above 1.10 about a third of the time. A flat droop response needs more taps in every band and overlaps with the weight change, so it is not proposed. The comb costs 0.47% at the stated injection level of 0.005 of the channel power per tone, which is a station setting: half the comb power would recover about a quarter of a percent but lower the calibration tone SNR from 250 to 177, which costs about as much. None of these changes has been made to the model or the RTL.

## Runs and checks

| Run | Result |
|---|---|
| `nice -n 19 python3 tools/loss_audit.py --trials 12` at commit 10aee42, 2 processes | exit 0 in 16.8 minutes, every check met, the figures above |
| the same at commit 63fa8be, without the comb block | exit 0 in 14.1 minutes, the same chain figures |
| `python3 tools/loss_audit.py --setup-trials 1` | exit 1: `loss audit: ideal: at least two trials are needed for the error of an efficiency` |
| a first short run (2 trials a case, before the aliased sky was averaged over its phase) | exit 1: 28 efficiencies not measured to 0.003 (jackknife errors 0.005 to 0.016), and least squares at 32 times the bound, from a phase-wrap error in the floating-point estimator that was then fixed |
| a first front-end run | crashed (exit 1), because 2^21 ADC samples are not whole channel samples, so the sample count was changed to 10 x 2^18 |
| `python3 -m pytest -q tests/test_loss_audit.py` | 11 passed in 0.5 s, among them the stage check failing on a truncating rnd |
| `python3 -m pytest -q tests` with the model on the path | 318 passed and the 2 expected failures in 166 s |
| `python3 tools/loss_audit.py --trials 2 --setup-trials 2 --fit-trials 2 --fit-draws 20` after unused names were removed | exit 0 in 2.6 minutes |

The tool fails on a stage it cannot measure: an efficiency that is not finite, one whose jackknife error exceeds 0.003, a known case outside its tolerance (0.003 for the filter bank, 0.005 for the quantizer, or three standard errors if larger), least squares off the bound by more than 1% or three standard errors, whichever is larger, a chain that does not reproduce the model's fit, and a crash all end with exit 1.

Not checked or not simulated: the threshold loop's own dynamics (only fixed offsets of 1/32), lost frames, integer delay steps, the front end at other levels and with a real IF spectrum, and the noise covariance of neighbouring bins in the synthetic fit dumps (the fit sees only the channel sums). The flat droop response is applied as a circular filter, which at 18 kHz, where the local stream is not periodic, disturbs its first and last few samples. The per-stage figures rest on the second-moment relation, which the known cases check to 0.03% for the filter bank and 0.07% for the quantizer. The phase-scatter column of the tool's output, an independent SNR from 192 channel sums a case, agrees with E within its 5% standard error at zero rate (0.858 against 0.803, 1.3 errors) and within two errors at 18 kHz (0.727 against 0.804, 1.8 errors). The recovery gains are predictions of the same method and have not been confirmed by a delay-statistics run.
