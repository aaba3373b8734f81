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

## Design chain and the remaining losses

With the power weights and the 64-step fringe table in the trial chain, the audit was run again at commit 8b8b2c7 (`python3 tools/loss_audit.py --trials 12 --processes 2`, 9.8 minutes, every check met). The audit chain now follows the design chain, and it reproduced the model's fit exactly on the first trial of each quasar case.

| Chain | E, zero rate | Gain | E, 18 kHz | Gain |
|---|---|---|---|---|
| model | 0.8083 ± 0.0004 | | 0.8089 ± 0.0006 | |
| fringe table ideal | 0.8090 | 1.0008 | 0.8096 | 1.0008 |
| droop response flat | 0.7934 | 0.9816 | 0.7942 | 0.9818 |
| 2-bit quantizer ideal | 0.9223 | 1.1411 | 0.9231 | 1.1412 |
| comb replica taken off ahead of the quantizer | 0.8122 | 1.0049 | 0.8129 | 1.0050 |
| model without the comb tones (zero rate only) | 0.8122 | 1.0049 | | |
| weights matched to the measured bin SNR | 0.8089 | 1.0008 | 0.8095 | 1.0006 |
| alias-share weights of release 1.0 | 0.8051 | 0.9960 | 0.8057 | 0.9960 |
| every stage ideal | 0.9064 ± 0.0006 | 1.1214 | 0.9073 ± 0.0007 | 1.1217 |

The model chain gains 1.0063 at both rates on the release 1.0 chain (0.8032 and 0.8038), as predicted. A flat droop response now costs 1.8% instead of gaining, because the weights are matched to the design's droop response, and the weights come within 0.08% of weights matched to the measured bin SNR. The fixed-point steps other than the quantizer and the fringe table still cost less than 0.01% each.

| Estimator, 6,400 synthetic dumps at channel SNR 18.37 | RMS ratio | Against |
|---|---|---|
| least squares, true calibration | 0.9891 ± 0.0088 | bound at that SNR |
| least squares, calibration from tone 0 of the records | 1.0028 | the row above |
| weighted least squares, weights abs(V)^2 | 1.0021 ± 0.0013 | the row above |
| model fit | 1.0000 ± 0.0000 | the row above |
| model fit | 1.0048 ± 0.0013 | least squares, true calibration |
| least squares, calibration from all eight tones | 1.0003 | least squares, true calibration |
| model fit, calibration from all eight tones | 0.9987 ± 0.0010 | model fit |
| least squares, eight tones | 0.9980 ± 0.0013 | weighted least squares, eight tones |
| model fit on banks turned by the tone-0 calibration beforehand | 1.0000 ± 0.0000 | model fit |

The prediction of the statistic becomes 1.0887 x 1.0048 = 1.0940 at zero rate and 1.0931 at 18 kHz, against 1.096 and 1.087 measured over 10,000 trials each. Two losses of about 0.5% remain, and each has a measure that the RTL can carry. Neither measure is in the model's chain or the RTL, and neither was run in the delay statistics, so their gains rest on the paired trials and dumps of this audit.

### Comb tones at the quantizer

The comb carries 8 x 0.005 = 4% of the channel power. The 2-bit quantizer keeps 0.881 of its output as a scaled copy of its input and spreads the rest as noise over every bin, so the comb takes 4% of the copy while its own bins are left out of the sums. The bins left in therefore lose the same share as under an interferer of p = 0.04, which the formula of the interference case puts at e(0.04) / e(0) = 0.9950, against the measured 0.9951 (0.8083 with the comb, 0.8122 without). No threshold recovers it, because a threshold 1/32 off costs another 0.02 to 0.03%.

The measure takes a replica of the comb off each channel ahead of its quantizer. The host tunes every channel so that the comb falls on bin centres, so the comb of a channel repeats every 128 samples and its replica is a table of 128 complex values. The replica is refreshed every second from the extractor's fold bins, and because the extractor then folds only the residual comb, the phase-calibration record must add the replica's own fold back, so that the records sent to the other station are unchanged. The replica is then the running estimate of a loop that moves by the residual fold each second. One second of fold bins gives the comb to about 1/190 of a tone's amplitude, which leaves about 3e-5 of its power. The audit takes the exact comb, rounded to the droop input's integers, off the droop input, and gains 1.0049 and 1.0050, the same as a chain without a comb. In the masked interference case a channel-level calculation (quantized output spectrum and gain over 128 trials of one station, with and without the comb) gives 1.0045.

| RTL part | Cost |
|---|---|
| replica tables, 16 channels x 128 entries x 2 x 12 bits (49 kbit) | 4 DP16KD in 36-bit words |
| subtraction at the droop compensator output, one complex sample a cycle per band | two 16-bit subtractors per band, about 70 LUT |
| table address from the sample index and the channel | 7-bit counter per band, a few LUT |
| refresh once a second, 2,048 complex products of fold bins and the comb-offset rotation | the fit's two multipliers between fits (about 8,200 cycles), or the host over port 1 |
| record assembly, replica fold added to the residual fold | 16 x 8 complex additions a second |
| total | about 300 to 500 LUT, 4 DP16KD (159 to 161 of 208 with the mask), no new multiplier |

Whether the comb bins could then return to the channel sums, worth 3.2% (the comb-bin factor 0.968), was not measured. The comb-bias case shows the two stations' combs at 2.7 times the bound when those bins are summed, and the bias of a residual comb was not simulated.

### Fit

The fit loses 0.48% in two parts. The calibration phase of a channel comes from one tone of one pair of one-second records, each with a tone SNR of about 250, which adds 0.28%. The channel weights W_i come from each channel's own noisy amplitude, whose square scatters by about 2 / SNR = 11% at SNR 18, and cost 0.21% in a trial where every channel has the same SNR. The grid, CORDIC and fixed-point steps cost nothing measurable.

The first measure takes the calibration phase from all eight tones, as the phase of the sum over the tones of T_local conj(T_remote). The records already hold all eight tones, and eight tones of equal amplitude cut the record noise to an eighth of its variance: least squares comes to 1.0003 of the true calibration instead of 1.0028, and the model fit with banks turned by the eight-tone phase to 0.9987 ± 0.0010 of the model fit, within 1.2 standard errors of the 0.9975 that least squares implies. For an instrumental phase that runs linearly across the channel the sum gives the phase at the tones' mean frequency (kk = -4 for the comb on bins 4 + 16m), as one tone gives it at its own, so it matches the channel's centroid no worse. The RTL computes the DFT of all eight tones of both records (224 more real products per channel and record, 7,168 per fit on the fit's two multipliers, about 3,600 cycles) and four products per tone into a pair of 48-bit accumulators, then one CORDIC vectoring as now. That is about 200 LUT and 100 registers, with no new multiplier or block RAM, and a register bit to select it, which changes the interface.

The second measure lets the host set a fixed weight per channel (`fit_weight[i]`, 16 bits) from the channel's expected SNR (system temperature and source spectrum), which the fit takes in place of q_i. In the trial, where every channel has the same SNR, least squares with equal weights gains 0.9980 ± 0.0013 on weighted least squares, both with the eight-tone calibration. The RTL cost is 16 x 16 bits of LUT RAM in the fit unit and a multiplexer ahead of W_i, about 40 LUT, with no multiplier or block RAM and a new register and mode bit. The weights must be right to about 10%: one channel's weight 10% off costs 0.03%, a factor of two 2.6%.

| Measure | Gain in RMS, zero rate | 18 kHz | Masked | RTL |
|---|---|---|---|---|
| comb replica ahead of the quantizer | 0.9951 | 0.9950 | 0.9955 | 4 DP16KD, about 300 to 500 LUT |
| calibration from all eight tones | 0.9975 (fit 0.9987 ± 0.0010) | the same | the same | about 200 LUT, fit cycles |
| fixed channel weights from the host | 0.9980 | the same | the same | about 40 LUT, one register |
| all three | 0.9907 | 0.9906 | 0.9911 | |
| expected figure with all three | 1.086 | 1.077 | 1.092 | |

The expected figures scale the 10,000-trial figures (1.096 and 1.087) and the masked case's expected 1.102. With all three the count rule of the specification would give 12,250 trials at zero rate and 37,500 in the masked case.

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
| `python3 tools/loss_audit.py --trials 2 --setup-trials 2 --fit-trials 2 --fit-draws 10 --processes 2`, design chain | exit 0 in 1.4 minutes |
| `python3 tools/loss_audit.py --trials 12 --processes 2` at commit 8b8b2c7 | exit 0 in 9.8 minutes, every check met, the figures of the design chain above |
| `python3 -m pytest -q tests/test_loss_audit.py` | 13 passed, the eight-tone calibration test failing with tone 0 alone and the turned-bank test failing with the banks turned the wrong way |

The tool fails on a stage it cannot measure: an efficiency that is not finite, one whose jackknife error exceeds 0.003, a known case outside its tolerance (0.003 for the filter bank, 0.005 for the quantizer, or three standard errors if larger), least squares off the bound by more than 1% or three standard errors, whichever is larger, a chain that does not reproduce the model's fit, and a crash all end with exit 1.

Not checked or not simulated: the threshold loop's own dynamics (only fixed offsets of 1/32), lost frames, integer delay steps, the front end at other levels and with a real IF spectrum, and the noise covariance of neighbouring bins in the synthetic fit dumps (the fit sees only the channel sums). The flat droop response is applied as a circular filter, which at 18 kHz, where the local stream is not periodic, disturbs its first and last few samples. The per-stage figures rest on the second-moment relation, which the known cases check to 0.03% for the filter bank and 0.07% for the quantizer. The phase-scatter column of the tool's output, an independent SNR from 192 channel sums a case, agrees with E within its 5% standard error at zero rate (0.858 against 0.803, 1.3 errors) and within two errors at 18 kHz (0.727 against 0.804, 1.8 errors). The recovery gains are predictions of the same method and have not been confirmed by a delay-statistics run.
