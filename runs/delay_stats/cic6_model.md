# Sixth-order CIC in the model

`tools/delay_stats.py --cic-order 6` runs every trial of the delay statistics with a sixth-order CIC, while the RTL and the default model keep the fifth order. The order reaches four parts of a trial: the CIC response of the channel, its alias zones, the comb and the DOR tone; the droop compensator taps; the level at the droop compensator input; and the fit's bin weights. Chunks of an order-6 run are kept in `build/delay_stats/cic6_<counts>`, each chunk records its order, and a chunk of the other order stops the run. The record goes to `cic6.md` with its figure `cic6.png`, so the fifth-order `README.md` is never overwritten. Each trial keeps the seed of the same trial in the fifth-order run, so the two runs see the same signal and noise draws.

## Droop taps

The specification gives the taps as a least-squares fit to the inverse CIC response over 0 to 0.375 of the channel rate, rounded to a scale of 2^12. `tables.droop_fit(order)` fits the four distinct taps of a symmetric 7-tap filter on a cosine basis at 401 equally spaced frequencies that include both ends, and rounds half away from zero. For order 5 it returns the committed `DROOP_TAPS` exactly. The result depends on the grid, because the rounded taps sit close to their rounding steps. Every grid of 393 to 485 points gives the committed taps, and a dense grid (100,001 points) gives -286, 1099, -3302, 9000, which is the continuous least-squares fit and up to 4 away. The 401-point grid is therefore taken as the definition, and the specification now states it.

| Figure | Order 5 | Order 6 |
|---|---|---|
| CIC gain | 100,000 | 1,000,000 |
| droop input | rnd(c, 15), full scale 25,000 | rnd(c, 18), full scale 31,250 |
| trial level at the droop input | 1500 | 1875 |
| droop taps | -287, 1102, -3306, 9004 | -450, 1663, -4637, 10825 |
| response over 0 to 0.375 | 0.972 to 1.017 | 0.964 to 1.027 |
| droop gain at the band edge | 4.49 | 5.94 |
| bins of weight 255 | 89 | 95 |
| alias efficiency | 0.970 | 0.975 |
| with the comb bins left out | 0.939 | 0.944 |
| expected RMS / bound with the filter bank (0.981) | 1.086 | 1.080 |

The figures were computed by `tests/model/test_cic_order.py` and by the model functions at commit d45be9c. The droop input shift is the smallest that keeps a full-scale mixer output (8,192) within 16 bits after the CIC gain. For the same ADC signal the droop input is then 10 / 8 = 1.25 times larger than with order 5, so the trial level moves from 1500 to 1875.

Seven taps cannot follow the deeper droop of the sixth order as closely, and the ripple grows from 0.972 to 1.017 to 0.964 to 1.027. The test that asks for the fifth-order ripple on the sixth order (`test_sixth_order_droop_ripple_matches_the_fifth`) therefore fails and is kept as an expected failure. The droop filter acts on signal and noise alike ahead of the quantizer, so the ripple changes only the 2-bit loss, and its share of the statistic has not been measured alone. The long run includes it.

## Default order unchanged

The short run below was made with the tool and model of commit 028061e and again at commit d45be9c. All 72 trial outcomes (delay error, flags and diagnostics) of the five cases are identical, and the two records differ only in the elapsed time. `make tables` passes, because `DROOP_TAPS` and `WEIGHTS` keep their values.

## Short runs

`python3 tools/delay_stats.py [--cic-order 6] --quasar-trials 16 --trials 16 --comb-trials 8 --processes 3 --out /tmp/...` ran to the end for both orders and wrote `README.md` and `cic6.md` into their output folders. With 16 trials a case the ratios only show that the trials run (95% intervals about 0.5 wide), and both runs exit 1 because a case lies above 1.10.

| Case | Order 5 | Order 6 |
|---|---|---|
| quasar, zero rate | 0.777 (0.487 to 1.074) | 0.804 (0.578 to 1.028) |
| quasar, 18 kHz | 1.490 (0.865 to 2.044) | 1.389 (1.064 to 1.710) |
| DOR tones, zero rate | 1.208 (0.834 to 1.549) | 1.052 (0.732 to 1.359) |
| DOR tones, 18 kHz | 0.645 (0.391 to 0.873) | 0.742 (0.530 to 0.933) |
| loss budget, alias weights | 0.970 | 0.975 |
| loss budget, expected RMS / bound | 1.086 | 1.080 |

The order-5 run took 2.2 to 2.4 minutes on three processes, most of it the quantizer efficiency table, and the order-6 record gives 1.0 minute from its first saved chunk to its last. Running the order-6 command again with `--cases 0,1,2,3,4` recomputed nothing, and after one chunk was deleted it recomputed that chunk alone.

## Checks seen failing

Each new test was run once against a copy of the branch with one planted fault, and failed:

| Fault | Test | Result |
|---|---|---|
| droop fit on a 100,001-point grid | `test_droop_fit_gives_the_fifth_order_taps` | failed |
| fifth-order taps used for every order | `test_sixth_order_droop_taps` | failed |
| droop shift limit at 65,535 (shift 17) | `test_droop_input_level` | failed |
| alias power of order 5 for every order | `test_alias_efficiency`, `test_sixth_order_weights` | both failed |
| fifth-order weights in the efficiency | `test_alias_efficiency` | failed |
| fifth-order alias share in the efficiency | `test_alias_efficiency` | failed |
| order 6 written to `README.md` | `test_order_six_keeps_its_own_files` | failed |
| one chunk folder for both orders | `test_order_six_keeps_its_own_files` | failed |
| chunk order check removed | both chunk tests | both failed |
| fifth-order response in the alias zones | `test_dor_trial_of_each_order` | failed |
| fifth-order level at the droop input | `test_dor_trial_of_each_order` | failed |
| fifth-order weights handed to the fit | `test_dor_trial_of_each_order` | failed |
| `WEIGHTS` taken from order 6 | `test_default_order_is_unchanged` | failed |
| droop ignores its taps argument | `test_dor_trial_of_each_order` | failed |

The first version of `test_alias_efficiency` passed with the fifth-order weights planted, because they change the efficiency by 7e-5 only. The test now also pins 0.97468. The DOR trial passed with the fifth-order weights planted, because a tone channel sums only bin 12, where both tables hold 255. The test now checks the table that reaches the fit.

## Not done

* The 22,000-trial run (10,000 per quasar case, 1,000 per DOR-tone case) has not been started.
* The RTL keeps the fifth-order CIC. A sixth stage needs 34-bit registers, the droop input shift of 18 and the new droop taps and weight table, and its LUT cost has not been estimated from synthesis.
* The droop ripple is not met for order 6, as above, and its effect on the 2-bit loss is not measured separately.
