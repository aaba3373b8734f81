# Top-level testbench, all scenarios

`TOP_JOBS=5 bash tb/top/run.sh --all` ran the 22 scenarios of `tests/cases/top/` on the tree of commit 07dd630, five side by side, in 59 minutes. Each scenario runs two units for 3 to 6 simulated seconds with the simulation sizes and compares every VDIF frame that each unit sends and every dump byte with the model. `summary_all.txt` holds the runner's lines.

16 scenarios passed bit for bit, among them the hold-and-release burst, the dead link longer than the tag repeat, both ring wraps, the sram and receive resets in mid-traffic, the PPS glitch and the missing PPS. Six failed:

| Scenario | First difference | Cause |
|---|---|---|
| adc_clock_stop | local calibration record of a dump with `cal_invalid` | the bins of a second with an outage depend on its edge cycles, which the specification leaves free; the dump check now compares such records by header only |
| max_fringe | a segment write refused as busy | under investigation |
| pps_high_at_reset | port 1 IPv4 identification 0, expected 56 | under investigation |
| reset_eth_tx | a dump segment out of order after the transmit reset | under investigation |
| reset_proc | port 1 IPv4 identification 0, expected 56 | under investigation |
| stale_start | dump header byte 32 | under investigation |

The simulation runs at about 90 s of wall time per simulated second of the two units on a loaded machine, so CI runs the first case (bad_fcs, 11 minutes) and the release runs all of them.

## Rerun at commit 2796f5c

The same command ran all 22 scenarios on commit 2796f5c (buffered clocks, PPS on the falling edge of proc_clk, SRAM read latency 3 and a 180 degree forwarded clock, fit settings in RAM), five side by side, in 51 minutes. 21 passed bit for bit and stale_start failed as its listed miss:

| Scenario | Result | Wall time (s) | Checks |
|---|---|---|---|
| adc_clock_stop | pass | 579 | 1628 |
| bad_fcs | pass | 414 | 1224 |
| dead_link | pass | 717 | 2436 |
| dup_reorder | pass | 420 | 1224 |
| hold_release | pass | 400 | 1224 |
| late_early | pass | 338 | 1224 |
| lost_frames | pass | 434 | 1628 |
| max_fringe | pass | 440 | 1634 |
| pcal_drop | pass | 434 | 1628 |
| pps_glitch | pass | 338 | 1224 |
| pps_high_at_reset | pass | 563 | 1689 |
| pps_missing | pass | 466 | 1628 |
| reset_adc | pass | 469 | 1628 |
| reset_eth0_rx | pass | 366 | 1224 |
| reset_eth1_rx | pass | 357 | 1224 |
| reset_eth_tx | pass | 363 | 1221 |
| reset_proc | pass | 599 | 1951 |
| reset_sram | pass | 365 | 1224 |
| ring_wrap | pass | 700 | 2436 |
| rxc_stop | pass | 491 | 1628 |
| short_runt | pass | 363 | 1224 |
| stale_start | listed miss | 368 | 1223 of 1224 |

```
stale_start  known  368  ... 1223 passed, 1 failed; FAIL unit 0: dump 1 (second 1000) byte 60, header: expected 00, got 01
cases: 21 passed, 0 failed, 1 known misses, 0 not run, 3061 s
```

An earlier attempt at the same tree lost 11 scenarios to "build failed" because a second run of the script in the same checkout deleted the shared Verilator build folder while the first was compiling. It gave no verdict on those scenarios and was repeated.

## stale_start after the receive path change

The receive path now drops a frame decided during an sram reset, and the model drops the same frames, so stale_start left the known misses. Twelve scenarios (the CI set, stale_start, reset_sram, dead_link, hold_release, ring_wrap and late_early) ran four side by side at commit 4f5045f in 5,337 s and all passed bit for bit. `runs/feeder` has the cause, the fix and the per-case figures.

```
stale_start          pass        455  1224 passed, 0 failed
cases: 12 passed, 0 failed, 0 known misses, 10 not run, 5337 s
```
