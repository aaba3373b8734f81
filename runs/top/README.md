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

## Drifting receive clocks and the case list

The PHY models of the top-level testbench now drive each RXC from its own clock at 125 MHz times (1 + offset), with the offset in ppm taken from `u<unit>_rxc.txt`, which `tools/make_top_vectors.py` writes from the case (`rx_clocks`). Every edge is placed at its absolute time rounded to 1 ps, so the rounding does not accumulate. Unless the case says otherwise, unit 0 receives on port 0 at +100 ppm and on port 1 at -100 ppm and unit 1 the opposite, so one VDIF direction is received on a fast clock and the other on a slow one. At 100 ppm an RXC edge moves by 320 ns against proc_clk in each simulated second (3.2 ms), so it passes through every phase of proc_clk about 25 times a second. The earlier models kept RXC on the edges of the transmit clock, which gave the receive crossings a fixed set of phases.

The model has no clocks and did not change. A frame is started at the byte slot that brings its last byte to the commit cycle of the model, so at -100 ppm the last byte can land one byte time later than that cycle ("largest slip 1 byte times" in every log below), far inside the 700-cycle decision limit that the model checks its outcomes against.

rxc_step is hold_release with the offsets of all four ports reversed at 1.25 s and unit 1 port 0 set back to -100 ppm at 1.72 s, which is inside the burst that the hold releases at line rate from cycle 438,400. The testbench measures the mean period of each RXC over each entry of its schedule and fails a measured offset more than 1 ppm away from the entry. With `+plant_rxc_nominal`, unit 0 runs both of its receive clocks at exactly 125 MHz, and the check fails on both.

The ADC clocks keep their phase wander (10 ns in 250 ps steps) and get no frequency offset. Each ADC is clocked from the station reference like proc_clk, and 100 ppm would overrun the 16-deep crossing FIFO within 2 ms (16 samples at 8,000 samples a second of difference), which the design is not meant to absorb.

### Runner

`tb/top/run.sh` now runs a fixed list, `tests/cases/top/ci_cases.txt`, without arguments, every case with `--all`, and named cases otherwise. It generates the vectors and builds the default parameter set side by side, builds every further parameter set once, and only then starts the cases, `TOP_JOBS` at a time (6), longest first, each in its own run folder. A selected case with no case file, no vectors, a failed build, a crash, a time-out, a mismatch or no closing count line fails the run. A second run in the same checkout is refused through a lock on `build/top`, because two runs once shared one build folder and the second deleted the first one's build. Verilator skips an unchanged build, so the build folders are kept from one run to the next and only their verdict markers are cleared. The time limit of a case is `TOP_SECOND_LIMIT` (400 s) per simulated second plus 120 s.

### Runs

| Run | Commit | Result |
|---|---|---|
| bad_fcs, earlier runner, one case | 9825644 | pass, 1228 checks, 428 s wall and 403 s CPU |
| rxc_step, the testbench started by hand | 9825644 | pass, 1233 checks, 1723 s wall and 466 s CPU |
| bad_fcs, first 100,000 cycles, without and with `+plant_rxc_nominal` | 9825644 | without, every RXC within 0.01 ppm. With, both RXC checks of unit 0 fail |
| runner with the list `bad_fcs no_such_case` and `TOP_SECOND_LIMIT=20` | 1d4f809 | both fail, exit status 1 |
| two runners started together in one checkout | 1d4f809 | the second is refused, exit status 1 |

The cut bad_fcs runs stop after 100,000 of 768,000 cycles, so both also fail on about 1,040 frames that were never sent. The RXC lines are:

```
unit 0 RXC 0: 100.0 ppm from cycle -1, measured 0.00 ppm over 247543 edges
FAIL unit 0: RXC 0: measured 0.00 ppm, scheduled 100.0
unit 0 RXC 1: -100.0 ppm from cycle -1, measured 0.00 ppm over 247543 edges
FAIL unit 0: RXC 1: measured 0.00 ppm, scheduled -100.0
unit 1 RXC 0: -100.0 ppm from cycle -1, measured -100.00 ppm over 247519 edges
```

rxc_step, unit 1:

```
unit 1 RXC 0: -100.0 ppm from cycle -1, measured -100.00 ppm over 591235 edges
unit 1 RXC 0: 100.0 ppm from cycle 320000, measured 100.00 ppm over 188018 edges
unit 1 RXC 0: -100.0 ppm from cycle 440320, measured -100.00 ppm over 511950 edges
unit 1: 600 frames and 2 dumps checked, 588 of 600 port 0 frames delivered (0 lost to a stopped RXC, largest slip 1 byte times), ADC calibrations 2 and 2
1233 passed, 0 failed
```

The runner on the cut list:

```
inputs and builds ready after 25 s
bad_fcs              fail      180  no closing line; time-out after 180 s (limit 180 s);
no_such_case         fail        -  no case file tests/cases/top/no_such_case.json
cases: 0 passed, 2 failed, 0 known misses, 205 s with 6 jobs
```

The machine was shared with other work throughout, at a load average of 35 to 90 on 15 cores, so the wall times here are two to four times the CPU times. The runner therefore adds each case's CPU time to its verdict, and the CI list was chosen from CPU times.

### CI case list

The list is chosen so that the top-level step ends beside the 15 to 20 minutes of synthesis. A three-second case takes 403 s (bad_fcs) to 466 s (rxc_step) of CPU here, and took 338 to 434 s of wall time at commit 2796f5c with five side by side. The default build took 8 minutes here at a load average of 20 to 30, and the runner now builds the other parameter sets beside it. One round of six cases therefore ends about 16 minutes after the start, and a second round would bring it to about 23 minutes.

| In CI | Covers |
|---|---|
| bad_fcs | data frames with a bad FCS |
| dup_reorder | duplicated and reordered frames |
| reset_eth0_rx | a receive domain reset in mid-traffic |
| reset_sram | an sram domain reset in mid-traffic |
| rxc_step | offset steps of every RXC, one inside a line-rate burst after a network hold |
| short_runt | runts and short frames |

The other seventeen cases run at release. The side-by-side builds were started in a copy of the tree with the cases `hold_release bad_fcs` and a limit of 1 s per simulated second. Both parameter sets were seen compiling at once, but at the load of the machine neither build had finished when this record was committed, so the start of the cases after both builds has not been seen.

### All cases

`TOP_JOBS=6 TOP_SECOND_LIMIT=1200 bash tb/top/run.sh --all` was started at commit 5054038, with the longer limit because of the load. Its inputs and builds were ready after 1,673 s, most of it vector generation at about a tenth of a core per process. The run had not finished when this record was committed. Seven cases had passed bit for bit with the default offsets, the first six at about a fifth of a core each:

| Case | Simulated seconds | Wall time (s) | CPU time (s) | Checks |
|---|---|---|---|---|
| ring_wrap | 6 | 3808 | 766 | 2440 |
| dead_link | 6 | 3778 | 755 | 2440 |
| pps_high_at_reset | 5 | 3500 | 665 | 1693 |
| reset_proc | 5 | 3502 | 664 | 1955 |
| adc_clock_stop | 4 | 3179 | 579 | 1632 |
| lost_frames | 4 | 3081 | 556 | 1632 |
| max_fringe | 4 | 1474 | 452 | 1638 |

Each passes with four checks more than at commit 2796f5c, which are the four RXC offset checks. pcal_drop, pps_missing, reset_adc, rxc_stop, bad_fcs and dup_reorder were running with no failure so far, and the other ten had not started. There are no per-case times and no verdicts yet for those sixteen, apart from the earlier bad_fcs and rxc_step runs above.

## 8-tap filter bank, new receive path and I/O

The RTL of commit be4edef carries the 8-tap engines, the receive path that drains during a down SRAM crossing, the ring writer's `F > F_feed` guard, the registered fit tap, the ODDRX1F SRAM outputs at read latency 6 and the PHY pad-skew setup. The vectors come from the model of the same commit.

| Run | Commit | Result |
|---|---|---|
| clean-clone CI run (`bash .ci/run`, CI=true, empty HOME, no standard input), six CI cases on six jobs | be4edef | all six bit-exact: bad_fcs, dup_reorder, reset_eth0_rx, reset_sram (1,228 checks each), rxc_step (1,233), short_runt (1,228), 430 to 469 s of CPU, 601 to 676 s of wall time |
| `TOP_JOBS=6 bash tb/top/run.sh` with the other 18 cases | be4edef | 14 pass: dead_link, hold_release, late_early, lost_frames, max_fringe, pcal_drop, phy_skew, pps_glitch, pps_missing, reset_eth1_rx, reset_eth_tx, reset_proc, ring_wrap, rxc_stop. 4 fail only on the model's stated outcome, with every frame and dump bit-exact |

The four failures were outcome figures written for the 4-tap window. adc_clock_stop, pps_high_at_reset and reset_adc asked for at least 195 valid spectra of 200 in the second after a band restart and got 191 or 192, and stale_start asked for exactly 159 in unit 0's first second and got 151. With the 8-frame window a restart costs one VDIF frame, which invalidates nine spectra instead of five, so the figures are now 191 for every restart case (reset_proc and rxc_stop too) and 151 for stale_start (the start and the sram reset each invalidate four spectra more). `TOP_JOBS=4 bash tb/top/run.sh adc_clock_stop pps_high_at_reset reset_adc stale_start` at commit 419fbf4 (the RTL of be4edef, the new outcome figures): all four pass (1,632, 1,693, 1,632 and 1,228 checks, 474 to 801 s of CPU). Every one of the 24 cases is therefore bit-exact on the RTL of be4edef with its stated outcome.

The runner's time limit moved from wall time to CPU time (`ulimit -S -t`, `TOP_SECOND_LIMIT` per simulated second plus 120 s, with four times that in wall time behind it), because six cases at about a fifth of a core each timed out at 1,320 s of wall time in an earlier clean-clone run on the loaded machine while running normally. `TOP_SECOND_LIMIT=0 bash tb/top/run.sh bad_fcs` at commit 35d7818 fails as it must: `bad_fcs fail 121 no closing line; CPU-time limit of 120 s reached after 121 s`. The first form of the change (`ulimit -t`, hard limit) also stopped the case at 120 s but reported it as killed by signal 9, so the soft limit is set instead.

## Release run at commit 2a6e85b

The release run (`runs/release`) ran every case with `bash tb/top/run.sh --all` on four jobs, on the RTL of commit 2a6e85b (the remote engine's registered multiplier inputs and the control unit's domain-reset and slot-lock fixes added to be4edef) with vectors from the model of the same commit, beside place and route and the other release steps. All 24 cases are bit-exact with their stated outcomes, and none is a known miss:

| Case | Wall (s) | Checks | CPU (s) |
|---|---|---|---|
| adc_clock_stop | 718 | 1,632 | 701 |
| bad_fcs | 555 | 1,228 | 520 |
| dead_link | 1,193 | 2,440 | 965 |
| dup_reorder | 566 | 1,228 | 526 |
| hold_release | 543 | 1,228 | 507 |
| late_early | 564 | 1,228 | 523 |
| lost_frames | 682 | 1,632 | 672 |
| max_fringe | 673 | 1,638 | 661 |
| pcal_drop | 664 | 1,632 | 652 |
| phy_skew | 580 | 1,248 | 540 |
| pps_glitch | 525 | 1,228 | 490 |
| pps_high_at_reset | 1,072 | 1,693 | 841 |
| pps_missing | 723 | 1,632 | 675 |
| reset_adc | 731 | 1,632 | 677 |
| reset_eth0_rx | 536 | 1,228 | 503 |
| reset_eth1_rx | 523 | 1,228 | 490 |
| reset_eth_tx | 524 | 1,225 | 475 |
| reset_proc | 1,091 | 1,955 | 852 |
| reset_sram | 519 | 1,228 | 494 |
| ring_wrap | 1,237 | 2,440 | 1,000 |
| rxc_step | 541 | 1,233 | 516 |
| rxc_stop | 720 | 1,632 | 679 |
| short_runt | 523 | 1,228 | 498 |
| stale_start | 505 | 1,228 | 496 |

`cases: 24 passed, 0 failed, 0 known misses, 4993 s with 4 jobs`, after 795 s to make the vectors and the builds. The clean-clone CI run at the same commit passed the six CI cases in 1,014 s on six jobs.

## Receive clock schedule and initial-block order

The PHY models read the receive clock schedule in one initial block, while the clock generator and the offset measurement of each port start from their own. They relied on Verilator running the reader first, as it comes first in the source. Both now wait for the schedule to be loaded (`rxc_loaded` in `tb/top/phy_model.svh`). bad_fcs was run at the changed testbench three ways, each with `TOP_JOBS=1 bash tb/top/run.sh bad_fcs` in its own export of the tree:

| Testbench | Result |
|---|---|
| with the wait | pass, 1,228 checks, 207 s of CPU |
| without the wait, reader block moved to the end of the file | fail, `FAIL unit 0: RXC 1: 0 edges at -100.0 ppm, too few to measure` and the same for unit 1 |
| with the wait, reader block moved to the end of the file | pass, 1,228 checks |

The release run's top-level cases ran on the testbench before this change.

## Every case in CI

On the replacement machine a top-level case takes 210 to 430 s of CPU, about 40% of the times above, so the whole list fits in CI. `tests/cases/top/ci_cases.txt` now names all 24 cases and `make top` runs them twelve side by side. A clean-clone CI run (`bash .ci/run`, CI=true, empty HOME, no standard input) at commit a166428 on an otherwise idle machine:

```
inputs and builds ready after 241 s
cases: 24 passed, 0 failed, 0 known misses, 896 s with 12 jobs
```

The whole CI run took 945 s. The longest cases were ring_wrap (427 s wall, 426 s CPU), dead_link (419 s), reset_proc (365 s) and pps_high_at_reset (359 s), the shortest dup_reorder (212 s). The runner's checks on missing, crashed, unfinished and mismatching cases are those shown failing above, unchanged.

## Interference mask and dump cut-off

Eight cases test the mask and the cut-off of release 1.1 at the top level, each in the CI list. The RTL is that of the control unit with the mask slots and the cut-off and of the correlator with its mask store, as merged at commit 4f55a02.

| Case | Seconds | Shows |
|---|---|---|
| mask_midrun | 4 | masks with several channels partly masked, committed over port 1 in mid-run (unit 1 twice), each dump with the generation and bits of its own period |
| mask_decide_before | 3 | commits executed one cycle before the deciding cycle of second 0 reach that period |
| mask_decide_at | 4 | commits executed in the deciding cycle wait one period, `mask_pending` and `mask_active` read back in between |
| mask_replace | 4 | a pending commit replaced before the deciding cycle is never applied, and a load after a commit never reaches the committed mask |
| mask_proc_reset | 4 | a proc reset drops the pending commit (`mask_pending` reads 0) and keeps the mask in force into the restarted run |
| mask_channel | 3 | one channel masked whole leaves the fit, its words read zero |
| mask_all | 3 | every bin masked sets `fit_invalid` |
| dump_cutoff | 4 | port 1 of unit 0 held from cycle 330,000 to 600,000 across the deciding cycle 553,420, the dump of second 0 is cut off there and counted in `dump_overrun`, the dump of second 1 leaves whole |

The first opening after a start comes at cycle 1,740 and the opening of second 0 at 41,420, less than the model's guard of 20,000 cycles on either side, so a mask for second 0 can only be committed at an exact cycle. The dump of second 1 of a three-second case is optional in the vectors, which is why the cases whose evidence lies in that dump run four seconds.

The testbench gained these checks:

- A mask command timed to a deciding cycle (`decision` in the case) is sent 5,000 cycles early and held in the port 1 receive FIFO by forcing the parser's `in_ready` low. It is let go 539 cycles before the cycle named for its commit, and the cycle in which `mask_commit` is executed must be exactly that cycle. The latency was measured: let go 1,000 cycles ahead, the commits executed in cycle 40,958 instead of 41,419.
- Every opening of the correlators (`mask_open` at the top level) must fall in a deciding cycle of the model, and every deciding cycle of the model within the run must be seen.
- Port 1 held off keeps the transmitter's state at idle between frames, so it takes no frame and loses none.
- A dump that the model cuts off must never arrive whole, and the segments that do arrive must be a bit-exact prefix of it. A required dump that stops short fails.
- The mask generation and bits of a dump version 2 are compared also in dumps whose fit results are left out.
- Register reads (`reads` in the case) compare `mask_active`, `mask_pending` and `dump_overrun` with the model's values at the time of the read.

### Runs

`TOP_JOBS=6 bash tb/top/run.sh` at commit 9610670 ran all 32 cases in 3,066 s, after 548 s to make the vectors and the build. The 24 earlier cases pass with eight checks more each (the deciding cycles of both units). The eight new ones fail, each only in the fit results of its masked periods:

```
mask_decide_before   fail      310  1238 passed, 2 failed; FAIL unit 0: dump 1 (second 1000) byte 67664, fit results: expected b4, got c2
dump_cutoff          fail      613  1644 passed, 2 failed; FAIL unit 0: dump 2 (second 1001) byte 67664, fit results: expected ef, got 86
cases: 24 passed, 8 failed, 0 known misses, 3066 s with 6 jobs
```

The fit unit on this branch has no input for the excluded bit of a tap word, and `ddor_top` leaves `fit_tap_excluded` open, so a masked bin is fitted as a zero word with its weight, where the model leaves it out of V, m, w and n. Every header and accumulator byte before the fit results matched, the masked bins read zero, the timed commits executed in their cycles and the cut dump showed its first segment. The eight cases are therefore listed in `known_misses.txt`.

The same eight cases ran in a scratch tree of commit 4f55a02 with the release 1.1 fit unit merged (weight ROM, exclusion input, fit-fringe at cd02478) and `fit_tap_excluded` connected from the control unit to the fit unit, with vectors from the model of that tree. All eight pass bit for bit:

| Case | Wall (s) | CPU (s) | Checks |
|---|---|---|---|
| mask_midrun | 681 | 324 | 1,646 |
| mask_decide_before | 274 | 260 | 1,240 |
| mask_decide_at | 665 | 320 | 1,650 |
| mask_replace | 684 | 325 | 1,650 |
| mask_proc_reset | 653 | 317 | 1,569 |
| mask_channel | 374 | 278 | 1,240 |
| mask_all | 498 | 238 | 1,242 |
| dump_cutoff | 681 | 327 | 1,646 |

`cases: 8 passed, 0 failed, 0 known misses, 1127 s with 6 jobs`. The CPU times lie within those of the earlier cases on the same machine (229 to 454 s in the run above). A clean-clone CI run with all 32 cases twelve side by side has not been made, so its time is not known. The eight cases add 2,389 s of CPU (scratch run) to the 7,123 s of the other 24 (run above), a third more.

### Planted faults

Each new check was seen failing on a planted fault, each in its own copy of the passing scratch tree:

| Fault | Case | First failures |
|---|---|---|
| held command let go one cycle late (latency 538) | mask_decide_before | `command 9 executed its mask commit in cycle 41420, 1 cycles from cycle 41419` on both units, then accumulator bytes of the masked bins |
| control unit takes the opening one cycle late | mask_decide_at | `command 10 read 00000000, expected 00010401 under mask 0001ffff`, `mask_active` 0x401 where 0 is expected, accumulator bytes of the masked bins |
| a pending mask is applied one opening late | mask_midrun | `dump 1 (second 1000) byte 8432, accumulator band 0 channel 2 bin 5 word 0: expected 00, got 1f` and the same in both dumps of second 1001 |
| the model's deciding cycles moved one cycle on | mask_all | `opening decided in cycle 1740, which the model does not have` and `no opening decided in cycle 1741`, 16 failures |
| the opening never cuts a dump off | dump_cutoff | `dump 1 (second 1000) sent whole, where the model cuts it off`, `dump 2 (second 1001) never sent` |
| port 1 not held | dump_cutoff | `dump 1 (second 1000) sent whole, where the model cuts it off`, `command 10 read 00000000, expected 00000001 under mask 7fffffff` |
| a proc reset keeps the pending commit | mask_proc_reset | `command 12 read 00010602, expected 00000000`, `mask_active` 0x602 where 0x601 is expected, mask generation of the first dump after the restart |

### Open

- The cases pass only with the fit unit's exclusion input connected, which this branch does not have.
- In dump_cutoff the cut dump left one whole segment, the one queued in the transmit FIFO when the hold began. A cut-off that leaves several segments, or one in the middle of a segment that is being sent, has not been run at the top level.
- The exact commits test offsets -1 and 0 only at the opening of second 0. `mask_proc_reset` commits before the reset, and a commit in the first cycle after a proc reset ends is not run at the top level.
- `dump_sent` is not read back, because its increment has no fixed cycle against a read.

## Mask cases on the release 1.1 RTL

With the fit unit that takes `fit_tap_excluded` and the signal connected, the eight mask cases leave the known misses. On the integrated RTL (commit 0d5d277) the 24 earlier cases and mask_replace and dump_cutoff passed, and the six cases that time a commit to a deciding cycle failed on their own assertion, for example `FAIL unit 0: command 9 executed its mask commit in cycle 41420, 1 cycles from cycle 41419`. The port 1 parser now takes its header decision a cycle after word 10 (`runs/ooc_eth`), so a held command runs one cycle longer from the receive FIFO to its commit. The testbench's release latency is now 540 cycles, and the six cases pass:

```
mask_all             pass      254  1242 passed, 0 failed, cpu 253 s
mask_channel         pass      256  1240 passed, 0 failed, cpu 255 s
mask_decide_at       pass      334  1650 passed, 0 failed, cpu 334 s
mask_decide_before   pass      251  1240 passed, 0 failed, cpu 250 s
mask_midrun          pass      347  1646 passed, 0 failed, cpu 345 s
mask_proc_reset      pass      338  1569 passed, 0 failed, cpu 337 s
cases: 6 passed, 0 failed, 0 known misses, 497 s with 6 jobs
```

The first full run of the 32 cases on that commit took 1,364 s on ten jobs beside place and route (26 passed, 6 failed as above).

## RTL of the full-size path fixes

All 32 cases pass bit-exact on commit 4f69ef7 with the model and vectors unchanged (`TOP_JOBS=10 bash tb/top/run.sh`, 1,315 s beside four nextpnr runs), and again in the clean-clone CI run at c12266d (1,352 s on twelve jobs). They also passed on commit cba224d with the feeder's registered remote read state (1,513 s on eight jobs), which was taken back after run 14 (`runs/pnr`). The deciding cycle of every opening is still checked against the model's g_f + 1420, so no engine or marker change moved it.

## Status samples, period end and port 0 skid register

All 32 cases pass bit-exact on commit 044cb80 with the model and vectors unchanged (`TOP_JOBS=4 bash tb/top/run.sh --all`, 2,803 s on four jobs). That commit samples the control unit's status sources before the read-back select, decodes the dump's period end a frame step ahead, registers the period marker's length, brings back the receive MAC's length flag and puts a skid register in front of port 0's parser. The simulation checks of the new registers ran in every case without stopping one. The exact-cycle mask cases still release their held commands 540 cycles before the commit, because the command engine writes every response word in the same cycle as before.

```
dead_link            pass      477  2454 passed, 0 failed, cpu 465 s
dump_cutoff          pass      311  1646 passed, 0 failed, cpu 306 s
bad_fcs              pass      242  1236 passed, 0 failed, cpu 237 s
mask_midrun          pass      337  1646 passed, 0 failed, cpu 328 s
reset_eth0_rx        pass      259  1236 passed, 0 failed, cpu 258 s
cases: 32 passed, 0 failed, 0 known misses, 2803 s with 4 jobs
```

Commit 2be699a, which writes the status select as one function and adds the check of the sampled status word, passed `tb/control` and the cases mask_midrun, phy_skew and mask_decide_at (478 s on three jobs), which read the mask generations and the MDIO status. The other 29 cases were not run on it.

## Dump flags checked on the RTL's headers

The flags items under `expect` in a case were checked on the model's dumps only, and the RTL only by its byte compare with the model, so a flag that both leave out passed. `tb/top/prepare.py` now writes each unit's flags items to `u<unit>_flags.txt`, with the number of dumps that the model sends whole for the item's second, and the station checker reads the flags word of every dump whose first segment arrives and checks each item's min and max on it. An item fails when fewer dumps arrive than the model sends, and the prepare step fails on an item that names no whole dump. `segment_frames` in a case places each delay segment's start frame, so a case can arm a segment whose start the feeder has passed.

Five cases ask for `segment_late` in every dump while a late segment is in force and for `adc_lost_0` and `adc_lost_1` (flags 13 and 14) in every dump whose frames read local words that a stopped ADC clock or an adc reset left invalid, up to the restart. segment_late_start (3 s) arms slot 0 with a start 20 FFT frames before the first frame processed, and segment_late_armed (4 s) arms slot 1 at frame 100 of second 0 with start frame 50. adc_clock_lost (4 s, latency 6,400, a 40,000-cycle network) stops the DCO of band 0 of unit 0 and band 1 of unit 1 before the end of second 0 for 65,000 and 85,000 cycles, so each band is lost over the PPS of second 1 and restarts at that of second 2. adc_clock_stop and reset_adc gain the same flag items for their single-period outages. Every new item is stated by the rule of the flag table, not by the model's output.

`TOP_JOBS=4 bash tb/top/run.sh` with the five cases at commit 6ea6bbc (RTL and model of 1d88d3e), and on an uncommitted merge of that commit with be80670, 777ed64 and cc7a989 (the feeder's late mark and ADC loss pulses, the dump's flags 5, 13 and 14, their documents), with the five lines taken off the known misses:

| Case | Before: verdict, checks, first failure | After: verdict, checks, CPU (s) |
|---|---|---|
| segment_late_start | known, 1238 passed 2 failed, `flag 5 set in 0 of the dumps of second 1000 (flags 00000000), expected at least 1` | pass, 1240, 248 |
| segment_late_armed | known, 1648 passed 2 failed, `flag 5 set in 0 of the dumps of second 1001 (flags 00000000)` | pass, 1650, 324 |
| adc_clock_lost | known, 1648 passed 6 failed, `flag 13 set in 0 of the dumps of second 1000 (flags 00000100)` | pass, 1654, 365 |
| adc_clock_stop | known, 1647 passed 2 failed, `flag 14 set in 0 of the dumps of second 1001 (flags 00000102)` | pass, 1649, 342 |
| reset_adc | known, 1645 passed 2 failed, `flag 13 set in 0 of the dumps of second 1001 (flags 00000101)` | pass, 1647, 328 |

Before the merge every frame and dump matched the model, the flags items were the only failures, and the model missed the same items (`the model misses its own stated outcome`). The first dump of segment_late_start carries flag 5 (000002a0) and passes its item, as the defect leaves only the period in which the late segment starts flagged. After the merge every dump of both segment cases from the late start on carries flag 5 (00000020 in the full periods), and flag 13 or 14 of the lost band is set in the dumps of seconds 0 to 2 of adc_clock_lost and of seconds 1 and 2 of adc_clock_stop and reset_adc, in the model and the RTL alike. The nine cases with earlier flags items (pps_glitch, max_fringe, mask_all, mask_channel, dead_link, pcal_drop, pps_missing, reset_proc, rxc_stop) pass with the new check both before and after the merge, and bad_fcs and late_early, which have no flags item, pass before it. Of the 35 cases, 19 were not run with the check and 21 were not run on the merge.

The check was seen to fail on bad input: a 2-second variant of segment_late_start run with a hand-edited flags file gives `flag 5 set in 1 of the dumps of second 999 (flags 000002a0), expected at most 0`, `flag 5 of the dumps of second 1000 unchecked, 1 of 2 dumps received` and `flag 5 of every dump unchecked, 2 of 9 dumps received`, and an item for scenario second 5 of a 3-second case stops `prepare.py` with `no whole dump for {'unit': 1, 'second': 5, ...}`.

The items on the dump of second 2 in the three adc cases, and pps_glitch's and max_fringe's earlier items, name a dump that the vectors mark optional, because it ends less than a second before the end of the run. Its header arrived in every run above, but a change that delays the fit or the first segment by tens of thousands of cycles would fail those items as unchecked. The new cases take 250 to 400 s of CPU each and are not in `ci_cases.txt`. adc_clock_stop and reset_adc are CI cases, so CI checks flags 13 and 14 for an outage within one period, while the several-period outage and both segment cases run outside CI.
