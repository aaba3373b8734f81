# Recovery weights and fringe table in the model

`tools/delay_stats.py --recovery` runs every trial of the delay statistics with the two recoverable losses of the loss audit (`loss_audit.md`) removed, while the RTL, the default model, `rtl/ddor_tables_pkg.sv` and every bit-exact test keep the design as released. Each trial keeps the seed of the same trial in the default run, so the two runs see the same signal and noise draws and can be compared trial by trial.

The option was removed at commit b47e4cd, when the statistics took these weights and this table as their only chain. Its chunks are the first trials of that chain (`attempts.md`).

| Part | Default and RTL | `--recovery` |
|---|---|---|
| fit bin weights | alias share alone (`fit.WEIGHTS`) | alias share over the expected bin power after the droop compensator and the 2-bit quantizer (`fit.power_weights`), 189 at kk = 0, 185 at abs(kk) = 25, 255 at abs(kk) = 58 and 59, 176 at kk = -64 |
| remote fringe rotation | 32-step table, dither bitrev7(j) x 2^20 + 2^19 | 64-step table (`tables.FRINGE64_COS`, `FRINGE64_SIN`), dither bitrev7(j) x 2^19 + 2^18 |
| chunks | `build/delay_stats/<counts>` | `build/delay_stats/recovery_<counts>` |
| record | `README.md`, `delay_error.png` | `recovery_stats.md`, `recovery_stats.png` |

The weights are computed from the model's own droop taps, CIC response and quantizer factor. The factor comes out of the 32% outer-sample threshold as 0.88115, where the audit took 0.881. This moves abs(kk) = 25 from 186 to 185, because its unrounded value (185.495) lies 0.005 from a rounding tie. The option runs with the fifth-order CIC only, and `--cic-order 6 --recovery` is refused.

Every new chunk records its CIC order, its 128 weights and its fringe table size. A chunk without them was made with the RTL's weights and the 32-step table. A run refuses a chunk of the other setting, and a resumed run checks every saved chunk before it computes the missing ones.

The option reproduces the model that carried both changes as its default (commit 0848570) on three trials, with identical delay errors: DOR tones at zero rate (seed 2,000,000, 1.828e-10 s), quasar at zero rate (seed 0) and quasar at 18 kHz (seed 1,000,007). The default trials of the same seeds match the release run's chunks exactly. `tests/model/test_recovery.py` pins the DOR-tone and zero-rate quasar trials of both settings.

## Runs

| Run | Result |
|---|---|
| `make pytest` at 0bec37f | 343 passed, 2 expected failures (324 and 2 before the change) |
| `make tables` at 0bec37f | `rtl/ddor_tables_pkg.sv` and the register map match their generators |
| `nice -n 10 python3 tools/delay_stats.py --recovery --processes 5` at 0bec37f | ended with exit 0, 62.1 minutes from the first saved chunk to the last, 63 minutes of wall time on a machine shared with place and route |
| `python3 tools/delay_pairs.py <release chunks> build/delay_stats/recovery_10000x10000x1000x1000x200 --cases 0,1,2,3` | below |

The release chunks are those of the release run of 2a7d340 (`make stats`, `tools/delay_stats.py --processes 5`). Its figures are identical to those in `README.md`, and its lane ended with exit 1 because the zero-rate quasar case missed.

## Results

| Case | Trials | Release | `--recovery` | Paired ratio | Predicted by the loss audit |
|---|---|---|---|---|---|
| quasar, zero rate | 10,000 | 1.103 (1.088 to 1.120) | 1.096 (1.080 to 1.111) | 0.9929 (0.9900 to 0.9958) | 0.9937 |
| quasar, 18 kHz | 10,000 | 1.097 (1.082 to 1.112) | 1.087 (1.073 to 1.102) | 0.9915 (0.9886 to 0.9944) | 0.9936 |
| DOR tones, zero rate | 1,000 | 0.999 (0.955 to 1.043) | 0.991 (0.947 to 1.036) | 0.9920 (0.9821 to 1.0016) | |
| DOR tones, 18 kHz | 1,000 | 0.956 (0.915 to 0.999) | 0.955 (0.913 to 0.999) | 0.9989 (0.9955 to 1.0022) | |
| quasar, zero rate, comb bins kept | 200 | 2.722 (1.476 to 3.957) | 2.666 (1.433 to 3.918) | | |

Figures are RMS error over the bound with 95% bootstrap intervals. The predicted ratio is the inverse of the audit's gain in channel-sum SNR for both changes (1.0063 and 1.0064).

```
quasar, zero rate: 10000 paired trials, 1.1034 and 1.0956 of the bound, ratio 0.9929 (95% 0.9900 to 0.9958)
quasar, 18 kHz: 10000 paired trials, 1.0967 and 1.0874 of the bound, ratio 0.9915 (95% 0.9886 to 0.9944)
DOR tones, zero rate: 1000 paired trials, 0.9992 and 0.9912 of the bound, ratio 0.9920 (95% 0.9821 to 1.0016)
DOR tones, 18 kHz: 1000 paired trials, 0.9560 and 0.9549 of the bound, ratio 0.9989 (95% 0.9955 to 1.0022)
```

Both quasar cases gain about as the audit predicted, and both paired intervals exclude 1. Both now meet 1.10, but the zero-rate interval still reaches 1.111 and the 18 kHz one 1.102, so a second run of another 10,000 trials could read above 1.10. A DOR-tone channel sums bin 12 alone, so only the fringe table reaches those cases. No trial raised a fit flag.

## Checks seen failing

Each new test was run against a copy of the tree of 0bec37f with one planted fault (`tests/model/test_recovery.py`, `test_cic_order.py`, `test_fit.py`, `test_feeder.py`). Every fault made at least one test fail, and every new test failed under at least one fault:

| Fault | Failed |
|---|---|
| quantizer factor 0.881 in the weights | `test_power_weight_table`, `test_power_weights_follow_the_definition` |
| quantizer noise not added as white noise | the same and `test_quasar_trial_with_the_recovery` |
| 64-step sine table one step late | `test_fringe_table_of_64_steps`, `test_64_step_dither_hand_values`, both trial tests |
| 64-step table with the 32-step dither | `test_rotation_index_of_each_table`, `test_64_step_dither_hand_values`, `test_dor_trial_with_the_recovery` |
| trial ignores the 64-step table | both trial tests |
| trial hands the fit the default weights | both trial tests |
| 64-step table in the default | 10 tests, among them `test_default_weights_and_table_are_unchanged` and the existing `test_dor_trial_of_each_order` |
| chunk weight check removed | the refusal tests and `test_resumed_run_refuses_a_chunk_of_another_setting_before_adding_to_it` |
| chunk fringe-table check removed | `test_recovery_run_refuses_chunks_of_another_setting`, `test_default_run_refuses_a_recovery_chunk` |
| chunk without weights taken as one of the option | 5 tests, among them the existing order tests of `test_cic_order.py` |
| resumed run does not check its saved chunks | `test_resumed_run_refuses_a_chunk_of_another_setting_before_adding_to_it` |
| one chunk folder for both settings | `test_recovery_keeps_its_own_files` |
| option record written to `README.md` | `test_recovery_keeps_its_own_files` |
| chunks saved with the default weights | `test_new_chunks_carry_their_setting` |
| trial jobs without the setting | `test_new_chunks_carry_their_setting` |

## Not done

* The RTL and the tables package keep the alias-share weights and the 32-step table, so the release does not have the gain. The top-level vectors, synthesis and timing were not run for the changes.
* The two changes were run together only. Their shares of the gain rest on the loss audit.
* The loss audit was not run again with the option.
* One run of 10,000 trials per quasar case was made. No second run shows whether the zero-rate case stays below 1.10.
