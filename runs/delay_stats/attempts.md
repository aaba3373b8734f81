# Quasar target: measures and their results

The quasar cases must reach an RMS delay error of at most 1.10 of the bound. Each measure below was run on the bit-exact model with its trial counts fixed before the run.

| Measure | Model | Trials per quasar case | Zero rate | 18 kHz | Expected from the loss budget | Record |
|---|---|---|---|---|---|---|
| 4-tap Hann-windowed sinc | commit 6f7087f | 1,000 | 1.122 (1.077 to 1.172) | 1.123 (1.075 to 1.173) | 1.125 | `four_tap.md` |
| 8-tap Kaiser-windowed sinc | commits 2d2e07c and 6d4ad5e | 10,000 | 1.103 (1.088 to 1.120) | 1.097 (1.082 to 1.112) | 1.086 | `README.md` |
| sixth CIC stage | `--cic-order 6`, model of commit 8d3e4c3 | 10,000, paired with the 8-tap run | 1.102 (1.087 to 1.118), 0.9990 of the 8-tap run | 1.094 (1.079 to 1.109), 0.9974 | 1.080, ratio 0.995 | `cic6.md`, below; model side in `cic6_model.md` |
| fit bin weights of alias share over the expected bin power | model and RTL outside the release, below | 1,000, paired with the 8-tap run | 0.9979 of the 8-tap run on the same trials | 0.9939 | 0.9961 of the 8-tap run (loss audit) | below |
| the same weights and a fringe table of 64 steps | model option `--recovery`, commit 0bec37f | 10,000, paired with the 8-tap run | 1.096 (1.080 to 1.111), 0.9929 of the 8-tap run | 1.087 (1.073 to 1.102), 0.9915 | 1.096 and 1.090, ratios 0.9937 and 0.9936 (loss audit) | `recovery.md` |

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
