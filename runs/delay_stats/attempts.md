# Quasar target: measures and their results

The quasar cases must reach an RMS delay error of at most 1.10 of the bound. Each measure below was run on the bit-exact model with its trial counts fixed before the run.

| Measure | Model | Trials per quasar case | Zero rate | 18 kHz | Expected from the loss budget | Record |
|---|---|---|---|---|---|---|
| 4-tap Hann-windowed sinc | commit 6f7087f | 1,000 | 1.122 (1.077 to 1.172) | 1.123 (1.075 to 1.173) | 1.125 | `four_tap.md` |
| 8-tap Kaiser-windowed sinc | commits 2d2e07c and 6d4ad5e | 10,000 | 1.103 (1.088 to 1.120) | 1.097 (1.082 to 1.112) | 1.086 | `README.md` up to commit 36ca077 |
| sixth CIC stage | `--cic-order 6`, model of commit 8d3e4c3 | 10,000, paired with the 8-tap run | 1.102 (1.087 to 1.118), 0.9990 of the 8-tap run | 1.094 (1.079 to 1.109), 0.9974 | 1.080, ratio 0.995 | `cic6.md`, below; model side in `cic6_model.md` |
| fit bin weights of alias share over the expected bin power | model and RTL outside the release, below | 1,000, paired with the 8-tap run | 0.9979 of the 8-tap run on the same trials | 0.9939 | 0.9961 of the 8-tap run (loss audit) | below |
| the same weights and a fringe table of 64 steps | model option `--recovery`, commit 0bec37f | 10,000, paired with the 8-tap run | 1.096 (1.080 to 1.111), 0.9929 of the 8-tap run | 1.087 (1.073 to 1.102), 0.9915 | 1.096 and 1.090, ratios 0.9937 and 0.9936 (loss audit) | `recovery.md` |
| the same chain at the counts of the specification (150,250 and 14,000) | the design chain, commit b47e4cd | 46,000 of 150,250 and 14,000, the first 10,000 of each those of the row above | 1.094 (1.087 to 1.101), incomplete | 1.095 (1.082 to 1.107) | 1.094 and 1.093 (loss audit) | `README.md`, below |

Figures in parentheses are 95% bootstrap intervals. The 8-tap filter bank moved both cases down by 0.02 to 0.03, about as the budget predicted (1.125 to 1.086), and the 18 kHz case now meets the target. The zero-rate case misses it by 0.003, and its interval lies wholly above the budget's 1.086. Both cases sit about 1.3% above the budget, so some loss of about that size is not in it. The losses that the budget leaves out are the 32-step fringe rotation table, the droop compensator's ripple, the quantizer threshold held fixed over a trial and the requantization to 9 bits; none of them has been measured alone.

The 8-tap run was computed in chunks of 250 trials by several invocations side by side on the shared machine: the two quasar cases by four invocations (`--cases 0`, `--cases 0 --reverse`, `--cases 1`, `--cases 1 --reverse`) from the model of commit 2d2e07c, and the DOR-tone and comb-bias cases by three more (`--cases 2 --reverse`, `--cases 3 --reverse`, `--cases 4 --reverse`, and the end of the `--cases 1` invocation) from the model of commit 6d4ad5e. The two models differ only in the fit's pairing of phase-calibration records, which a trial does not use, because each trial hands the fit one pair of one-second records. The record was then written from the saved chunks by `python3 tools/delay_stats.py --processes 8`, which computed the quantizer efficiency table.

The sixth CIC stage is the plan's next measure. Its model side (the stage in the simulated channel response, droop compensator taps fitted for it and the fit's alias weights for it) is in place. Its run (`python3 tools/delay_stats.py --cic-order 6`, two invocations `--cases 0` and `--cases 1` at low priority, commit 0952e89) was stopped after 2,500 of the 10,000 trials of each quasar case, to free the machine for the top-level runs, so it gives no verdict on the target. Its chunks stay under `build/delay_stats/cic6_10000x10000x1000x1000x200`, and the same command resumes it.

Every sixth-stage trial uses the seed of the matching fifth-stage trial, so the two runs can be compared trial by trial, which is far more precise than comparing two separate RMS figures. `python3 tools/delay_pairs.py build/delay_stats/10000x10000x1000x1000x200 build/delay_stats/cic6_10000x10000x1000x1000x200` on the 2,500 trials both hold:

```
quasar, zero rate: 2500 paired trials, 1.1000 and 1.1063 of the bound, ratio 1.0058 (95% 0.9873 to 1.0247)
quasar, 18 kHz: 2500 paired trials, 1.0894 and 1.0859 of the bound, ratio 0.9967 (95% 0.9782 to 1.0159)
```

The budget expects a ratio of 0.970 / 0.975 = 0.995. Both intervals contain it and also contain 1, so 2,500 trials cannot show the gain, and the sixth stage's larger droop ripple (0.964 to 1.027 against 0.972 to 1.017) may take back part of it. Even at the full 0.5% the zero-rate case would reach only about 1.097. The larger lever is the loss of about 1.3% that the budget does not account for, and the RTL of the down-converters has not been changed.

The saved chunks of that stopped run were kept in a build folder of a machine that has since been replaced. The run was therefore made again from its first trial, `python3 tools/delay_stats.py --cic-order 6 --processes 6` on the model of commit 8d3e4c3, all 10,000 trials of each quasar case and 1,000 of each DOR-tone case in about 50 minutes (the record and its figure were written by a second invocation that found every chunk saved, because the first one's Python had no matplotlib). Against the 8-tap fifth-order run of the release (`tools/delay_pairs.py`):

```
quasar, zero rate: 10000 paired trials, 1.1034 and 1.1022 of the bound, ratio 0.9990 (95% 0.9899 to 1.0085)
quasar, 18 kHz: 10000 paired trials, 1.0967 and 1.0939 of the bound, ratio 0.9974 (95% 0.9877 to 1.0065)
```

The sixth stage gains 0.1% and 0.3%, against the 0.5% that the alias weights of the budget predict, and both intervals contain 1. The zero-rate case stays above 1.10 at 1.102. The larger droop ripple of the seven-tap compensator for the sixth order (0.964 to 1.027) takes back most of the alias gain, as the loss audit's droop term suggests, so the sixth stage is not worth its RTL change.

## Loss audit and the third measure

`loss_audit.md` measures the channel-sum SNR of the trial chain stage by stage and accounts for the quasar cases' excess over the budget to within 0.3%: it predicts 1.101 and 1.100 of the bound against the measured 1.103 and 1.097. The losses that the budget leaves out are the droop compensator's response under alias-share weights (0.95% of the SNR), the comb tones at the quantizer (0.47%), the dithered 32-step fringe table (0.31%) and the fit (0.47%). Two of them can be recovered without new hardware: fit bin weights of alias share over the expected bin power after the droop compensator and the quantizer (gain 1.0039), and a fringe table of 64 steps with the dither one bit lower (gain 1.0023). With both, the audit's prediction moves to 1.094 and 1.093, which scaled to the measured figures gives 1.096 and 1.090.

Both changes were made in the model, the specification, the table generator and the RTL (a 65-entry weight table in the fit tap, a 64-entry table pair in each feeder band), with the fit and feeder testbenches bit-exact against the changed model, but not in the release commit: the release run had begun on the RTL without them, and the top-level vectors (every dump with a fit changes), the statistics, synthesis and place and route would all have had to be repeated. On the audit's 12 trials per case the changed chain gave a gain of 1.0063 at both rates against the 1.0063 and 1.0064 predicted. The bin weights alone were run in the delay statistics on the first 1,000 trials of each quasar case, with the seeds of the 8-tap run, and compared trial by trial (`tools/delay_pairs.py`):

```
quasar, zero rate: 1000 paired trials, 1.0951 and 1.0928 of the bound, ratio 0.9979 (95% 0.9895 to 1.0066)
quasar, 18 kHz: 1000 paired trials, 1.0978 and 1.0910 of the bound, ratio 0.9939 (95% 0.9863 to 1.0012)
```

Both cases pooled (2,000 pairs) give 0.9959 (95% 0.9904 to 1.0014) against the predicted 0.9961. The run agrees with the prediction but is too short to tell it from no gain, and the fringe table was not run in the statistics. The three measures together leave the zero-rate case of the release at its 10,000-trial figure of the 8-tap bank, with the cause of the excess located and a change predicted to meet the target that is not in the release.

Both changes were then made a statistics option of the model (`--recovery`), which leaves the default model and the RTL as released. Its full run on the release seeds meets 1.10 in both quasar cases, at 1.096 and 1.087, with paired ratios of 0.9929 and 0.9915 against the release run, close to the predicted 0.9937 and 0.9936 (`recovery.md`). The zero-rate interval still reaches 1.111.

## One chain, the interference case and counts fixed by the two-standard-error rule

From commit b47e4cd the statistics have one chain, the design's: the power bin weights and the 64-step fringe table in every trial. The `--recovery` option is gone, and so is the release 1.0 chain (alias-share weights, 32-step table) in `tools/delay_stats.py`. Every trial keeps its seed, so the chunks of the `--recovery` run of commit 0bec37f are the first trials of the new chain. They were copied into `build/delay_stats/design` (40 + 40 + 4 + 4 + 1 chunks) after six trials of all five cases had been computed again and matched them exactly. A chunk now records its case, its first seed, its weights and its fringe table, and a run refuses a chunk of the release 1.0 chain. Because the first 10,000 trials of each quasar case gave the expected figures from which their counts were set, those cases are not independent of their counts.

The interference case was fixed in the specification before its first trial (commit b47e4cd). Each station has its own interferer, flat from the centre of bin 24 to the centre of bin 31 of every channel, with the share 0.5 of the quantizer input power, on the seeds of the zero-rate quasar case. The interferer has its own random generator, so its trials share every other draw with the zero-rate quasar trials. Two trials measured 0.5009 and 0.4999 of the quantizer input power.

Three estimates of the masked case were made before the specification fixed its bins and count:

| Estimate | Masked case |
|---|---|
| weighted alias share of the bins left in, against the bound's sqrt(120/128) (`stats.mask_loss`) | 1.096 x 1.0055 = 1.102 |
| quantized output spectrum and gain of one station over 128 channel trials, with the comb, power weights and noise of each bin, against the same for the quasar case | 1.102 |
| 800 trials on seeds 50,000,000 and up, paired with the zero-rate quasar case on the same seeds | 1.082 (1.087 ± 0.028 paired) |

Five positions of eight adjacent bins clear of the comb (starting at bins -40, -20, 8, 24 and 40) gave 1.101 to 1.102 by a white-noise form of the first two estimates, because the loss comes from leaving out bins of full alias share, which every mid-band bin has. Bins 24 to 31 were taken as a mid-band position, and not as one that passes.

The bound's white-noise efficiency also stands apart from the model's quantizer. A single-station measurement of the quantized output's coherence (300 streams of 32,768 samples) gives 0.7903 for the bins left in, 0.6% above e = 0.7857, because the quantizer's intermodulation puts more of its noise in and next to the interferer's bins (0.30 of the copy's power in bins 23 and 32, against 0.26 far from them). The noise-only check of the run reads 0.7900 ± 0.0022, 1.95 standard errors from e, so it passes only just. A check of four times the count (standard error about 0.0011) would read about four standard errors apart and fail. The bound of the masked case is therefore about 0.6% generous against the model's own quantizer.

The counts of the specification follow from N = 2 E^2 / (1.10 - E)^2. A trial took 0.9 to 2.2 s of one process in this run, depending on the machine's load.

| Case | E | Count | Process-hours at 1.0 to 1.9 s a trial |
|---|---|---|---|
| quasar, zero rate | 1.096 | 150,250 | 42 to 79 |
| quasar, 18 kHz | 1.087 | 14,000 | 3.9 to 7.4 |
| interference, masked | 1.102, above 1.10 | 10,000 | 2.8 to 5.3 |
| interference, unmasked | | 1,000 | 0.3 to 0.5 |
| DOR tones, each | 0.991 and 0.955 | 1,000 | 0.1 |

2.5 hours on 8 processes is 20 process-hours, so the zero-rate quasar case cannot reach its count in that time, and no count meets the rule for the masked case.

From commit f5d559f the trial chain gives the same outcomes at 0.40 to 0.48 s a quasar trial (load about 9), so all the counts together take about 22.5 process-hours (`trial_speed.md`).

### Run

| Invocation | Processes | Time | Trials computed |
|---|---|---|---|
| `python3 tools/delay_stats.py --processes 6 --cases 5,6,1,2,3,4,0` | 6 | 151 minutes, stopped | noise-only check, masked 10,000, unmasked 1,000, 18 kHz 4,000 after the 10,000 reused, zero rate 22,500 after the 10,000 reused |
| `python3 tools/delay_stats.py --processes 2 --cases 0 --reverse` | 2 | 111 minutes, stopped | zero rate 13,500 from the last trial down |
| `python3 tools/delay_stats.py --record --processes 8` | 8 | 30 s | the record `README.md` from every saved chunk, exit 1 because the zero-rate case is incomplete |

Both computing invocations were stopped 2.5 hours after the first had started, with their chunks saved (the chunk in progress of each was lost), so the zero-rate case holds trials 0 to 32,499 and 136,750 to 150,249. `python3 tools/delay_stats.py --cases 0` and `--cases 0 --reverse` resume it from both ends. Its remaining 104,250 trials need 29 to 58 process-hours, 3.6 to 7.2 hours on 8 processes.

| Case | Trials | RMS / bound | 95% interval | Target 1.10 |
|---|---|---|---|---|
| quasar, zero rate | 46,000 of 150,250 | 1.094 | 1.087 to 1.101 | incomplete |
| quasar, 18 kHz | 14,000 | 1.095 | 1.082 to 1.107 | met |
| DOR tones, zero rate | 1,000 | 0.991 | 0.947 to 1.036 | met |
| DOR tones, 18 kHz | 1,000 | 0.955 | 0.913 to 0.999 | met |
| interference, masked | 10,000 | 1.099 | 1.084 to 1.114 | met |
| interference, unmasked | 1,000 | 4.200 | 4.029 to 4.379 | no target |

The 4,000 trials added to the 18 kHz case read 1.113 on their own and moved the case from 1.087 to 1.095, 2.1 of their standard errors above the first 10,000. The case meets 1.10 at its fixed count, but not by the two standard errors that the count was meant to give. The masked case meets 1.10 by 0.001, as its expected 1.102 left it to chance. Trial by trial its RMS is 1.1601 (1.1443 to 1.1768) times that of the same zero-rate quasar trials, against the bound's 1.1567, so the interferer and the mask cost 0.3% beyond the bound where `stats.mask_loss` predicted 0.55%. The mask takes the RMS down by a factor of 3.69 from the unmasked case. The zero-rate case reads 1.094 over 46,000 trials, and its interval still reaches 1.101. No trial raised a fit flag. With the interferer the largest share of filter-bank outputs at the requantizer limit in a trial is 1.6e-03, against 1.9e-06 without it, so the interferer's own bins reach the limit, and the mask removes them from the sums.

### Remaining losses

`loss_audit.md` (section on the design chain) locates the two remaining losses and measures a measure for each on the audit's paired trials and dumps: a comb replica taken off ahead of the quantizer (0.9951 in RMS, 4 DP16KD and about 300 to 500 LUT), and in the fit the calibration from all eight comb tones (0.9975, about 200 LUT and fit cycles) with fixed channel weights from the host (0.9980, about 40 LUT and one register). With all three the expected figures would be 1.086 at zero rate, 1.077 at 18 kHz and 1.092 in the masked case, which the count rule would run with 12,250, 10,000 and 37,500 trials. None of them is in the model's chain or the RTL, and none was run in the delay statistics.
