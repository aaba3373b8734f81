# Group-delay fit checks

The fit testbench (`bash tb/fit/run.sh`) and the model fit tests (`tests/model/test_fit.py`) gained three checks. Each was run once on the design and once on a bad input, as the table shows.

## Calibration pairing

The model paired a remote phase-calibration record with any local record it had seen, while the RTL keeps the local records of the four latest seconds (slot second mod 4) and one remote record per parity of the second. The RTL rule is the one kept, because a record more than three seconds late is of little use and the bounded store costs two block RAMs. The specification now states it, and the model follows it: a pair forms while both stores hold a record of its second, and the latest such pair before the take is used. The model also drops the local records of an earlier epoch, because a proc reset clears the store.

The fit testbench has two new fits after a reset. Local records of seconds 210 to 214 arrive, then the remote record of 210, whose local partner was replaced by 214 (`older_than_four`, `cal_none`). The remote record of 211 then pairs (`oldest_of_four`, `cal_stale`). The model tests cover the same case and a remote record replaced by the record of `s + 2` before its local record arrives.

The top-level cases `pcal_drop`, `bad_fcs` and `reset_proc` pass at de222b8, run with a copy of `tb/top/run.sh` whose Verilator build uses `-j 4`:

| Case | Checks | Dumps compared (unit 0, unit 1) |
|---|---|---|
| pcal_drop | 1628 passed, 0 failed | 3, 3 |
| bad_fcs | 1224 passed, 0 failed | 2, 2 |
| reset_proc | 1951 passed, 0 failed | 4, 3 |

 The model of adb466c and the model of this branch were run on all 22 scenarios of `tests/cases/top/`, and all 165 dumps are byte for byte the same, `reset_proc` included (throw-away scripts around `System`, not committed). In these scenarios every remote record arrives well within a second of its local record, so the bound is never reached, and no remote record of a second before a proc reset arrives after it.

## Mask bit order

Every configuration of the fit testbench now has a mask of 11 or 12 bins per channel, placed so that no byte reads the same in reverse bit order. Fault F07 of `tests/faults/table.csv` reverses the bit order within a mask byte in `fit_tap.sv`. It is a chosen row, not a drawn one, because no operator of the draw produces it, and `tools/faults.py` runs rows of status `chosen` with the drawn ones.

## Power-up values

The first fit of the testbench runs before any setting is written, with only `fit_enable`, the grid and the shifts set through a new `INPUTS` command. The model takes the settings from the reset values in `model/ddor_model/regmap.py`. Every channel then has the same frequency, so the fit ends with `fit_invalid`, but the sums, frequencies, phases and weights of all 16 channels are compared.

## Results

| Check | Design | Bad input | Result on the bad input |
|---|---|---|---|
| fit testbench, 19 fits in Verilator, 18 in Icarus | 37 passed, 0 failed at 276e99c | `fit_last` power-up value 62 in `fit_tap.sv` and the model's local store unbounded | `power_up` 87 words differ, `older_than_four` 568 words differ (Verilator, `17 passed, 2 failed`) |
| same, model side | flags as expected | unbounded local store | generator stops: `case older_than_four: model flags 0x1, expected 0x2` |
| `test_remote_record_older_than_the_four_latest_local_records` | passes | local store of 2^30 slots | fails |
| `test_remote_record_replaced_before_its_local_record_arrives` | passes | receive store of 2^30 entries | fails |
| start while busy check in `fit_cordic.sv` | not hit | `RESIDUAL_ROTATE` starts the CORDIC every cycle | `%Fatal: fit_cordic.sv:113: Assertion failed ... start while busy` |
| F07, mask bit order (`python3 tools/faults.py run F07`) | baseline passes in 415 s | bit order reversed within a mask byte | caught in 406 s, `6 passed, 31 failed` |

The bad inputs were applied in copies of the tree under `/tmp`, and the fit testbench there ran Verilator only.

Before the masks were added, the known issues listed this fault as failing 1 of 16 fits, a figure that was not measured again here. The six fits that still pass it are `power_up`, `no_channel` and `zero_sums` in both simulators, which have no mask or no channel sum.

## Not run

The other 19 top-level cases, the gate-level smoke test and the full-size place and route were not run with these changes. The fit testbench raises `fit_start` in the second cycle after the last tap word, as the dump does, so the earliest start that the specification allows (the cycle after the last word) is covered only by reasoning: the fit waits until the tap's pending flag, which covers every tap stage, has cleared.
