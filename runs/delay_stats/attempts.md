# Quasar target: measures and their results

The quasar cases must reach an RMS delay error of at most 1.10 of the bound. Each measure below was run on the bit-exact model with its trial counts fixed before the run.

| Measure | Model | Trials per quasar case | Zero rate | 18 kHz | Expected from the loss budget | Record |
|---|---|---|---|---|---|---|
| 4-tap Hann-windowed sinc | commit 6f7087f | 1,000 | 1.122 (1.077 to 1.172) | 1.123 (1.075 to 1.173) | 1.125 | `four_tap.md` |
| 8-tap Kaiser-windowed sinc | commits 2d2e07c and 6d4ad5e | 10,000 | 1.103 (1.088 to 1.120) | 1.097 (1.082 to 1.112) | 1.086 | `README.md` |
| sixth CIC stage | commit d45be9c, `--cic-order 6` | | | | 1.080 | `cic6.md` when run, model side in `cic6_model.md` |

Figures in parentheses are 95% bootstrap intervals. The 8-tap filter bank moved both cases down by 0.02 to 0.03, about as the budget predicted (1.125 to 1.086), and the 18 kHz case now meets the target. The zero-rate case misses it by 0.003, and its interval lies wholly above the budget's 1.086. Both cases sit about 1.3% above the budget, so some loss of about that size is not in it. The losses that the budget leaves out are the 32-step fringe rotation table, the droop compensator's ripple, the quantizer threshold held fixed over a trial and the requantization to 9 bits; none of them has been measured alone.

The 8-tap run was computed in chunks of 250 trials by several invocations side by side on the shared machine: the two quasar cases by four invocations (`--cases 0`, `--cases 0 --reverse`, `--cases 1`, `--cases 1 --reverse`) from the model of commit 2d2e07c, and the DOR-tone and comb-bias cases by three more (`--cases 2 --reverse`, `--cases 3 --reverse`, `--cases 4 --reverse`, and the end of the `--cases 1` invocation) from the model of commit 6d4ad5e. The two models differ only in the fit's pairing of phase-calibration records, which a trial does not use, because each trial hands the fit one pair of one-second records. The record was then written from the saved chunks by `python3 tools/delay_stats.py --processes 8`, which computed the quantizer efficiency table.

The sixth CIC stage is the plan's next measure. Its model side (the stage in the simulated channel response, droop compensator taps fitted for it and the fit's alias weights for it) is in place, and its 22,000 trials have not been run. The RTL of the down-converters would follow only if it meets the target.
