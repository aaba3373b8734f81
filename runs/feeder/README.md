# Receive path during an sram reset, and the F > F_feed rule

## Cause

The top-level case stale_start failed in one dump byte. Unit 0's sram domain is reset for 2,560 cycles (32 us) while a band 0 and a band 1 frame arrive back to back. The receive path held the band 0 frame in its ring-write state until `rw_ready` returned, so the 512-word receive FIFO still held most of it when the band 1 frame (276 words) arrived. The band 1 frame was dropped as a FIFO overflow, and the feeder counted it as lost. The model let every frame wait for the crossing and had no FIFO limit, so it stored the frame:

```
stale_start  known  368  ... 1223 passed, 1 failed; FAIL unit 0: dump 1 (second 1000) byte 60, header: expected 00, got 01
```

A deeper FIFO cannot fix this. `reset_hold` is 24 bits (up to 0.21 s of reset), and a lost `sram_clock` holds the domain in reset for as long as the clock is away. For the same reason the 700-cycle decision bound was undefined during an outage, and the RTL and the model decided at different times then. A cut frame also kept writing its remaining words once the crossing returned, however long the reset had lasted. The `F > F_feed` rule that the Murphi ring model assumed was not built.

## Fix

The receive path no longer waits for a crossing that is down (`rtl/vdif/vdif_receive.sv`). A data frame that passes the window and duplicate rules while `rw_abort` is asserted is dropped whole. A frame under which `rw_abort` is asserted before its entry is cut and writes no further word. Both drain from the FIFO at one word a cycle, get no table entry and are counted as lost by the feeder. A word or entry of frame `F` is issued only while `F > F_feed`. The check reuses the late test of the decision, so it acts two cycles after `feed_frame` moves. The model drops the same frames (`RemoteRing.receive` with `crossing_up`), and the specification states both rules and the bound.

The first version of the guard compared `frame` with `feed_frame` in a second 31-bit subtractor. It passed every test, but out of context the unit lost about 12 MHz on the existing path from `frame` through the window subtract into the write enable of the present-bit RAM. The guard now reuses that subtract:

| vdif_receive at 107 MHz | LUT4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| before (main, adb466c) | 858 | 120.2 | 123.8 | 125.3 | 120.4 |
| second subtractor | 921 | 108.0 | 109.5 | not run | not run |
| late test reused (4f5045f) | 856 | 118.4 | 114.8 | 117.0 | 117.5 |

The figures are post-route maxima from `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` with the clock script of `flow/ooc/eth`, run by hand on the unit alone.

## Tests

The port 0 testbench (`tb/vdif`) gained three cases. Two frames arrive back to back during a 2,200-cycle `rw_abort` and are dropped, and the next frame after the outage is stored with its table write inside the 700-cycle bound. A cut frame may now write any prefix of its words, and the testbench counts the words that were never written (87 in Verilator and 90 in Icarus). The third case is the Murphi counterexample of the guard. `rw_ready` is held low for 6,000 cycles with the crossing up, while `feed_frame` moves to the frame itself and then 16 frames on to the next frame of its slot. Every accepted ring word and every table entry is checked against `feed_frame` two and three cycles earlier.

The Murphi ring model had tied the guard to its pacing flag. It now has its own constant, and the run `ring_no_guard` (paced, guard removed) stops on "slot overwritten while the feeder reads it" (`runs/murphi`).

The feeder testbench took its local hole from its own copy of the rule, which followed each dropped write. It now calls `LocalRing.outage_holes` and `hole_seen` of the model, which the unit model uses as well. The top-level vectors of stale_start and reset_sram were generated before and after this change and are identical apart from the generation time.

## Each new check fails on a bad input

| Check | Bad input | Result |
|---|---|---|
| port 0 testbench | guard removed (`behind` tied low) | 30,588 passed, 260 failed, first "ring write to 003f00 of frame 1202 with feed_frame at 1218" |
| port 0 testbench | receive path of main (waits for the crossing) | 30,502 passed, 526 failed, first "ring write 3584: 004780 ..." (frame 1011 written after the outage) |
| feeder testbench | model hole stops at the index issued when the crossing goes down | outage case 728 errors in both simulators, 4 of 6 runs pass |
| Murphi `ring_no_guard` | ring writer without the guard | stops on the slot assertion in 0 s |
| top-level stale_start | RTL of main | the listed miss above |

## Results

| Run | Command | Result |
|---|---|---|
| model unit tests | `make pytest` | 221 passed, 1 expected failure (ecppll PLL_A) |
| port 0 testbench | `bash tb/vdif/run.sh` | Verilator 30,596 and Icarus 30,590 checks, 0 failed |
| feeder testbench | `bash tb/feeder/run.sh` | 6 of 6 runs, 0 errors |
| Murphi ring runs | `formal/run.sh` | `ring` 9,738,704 states in 181 s, four must-stop runs stop as listed; the pipeline runs were stopped unfinished and not repeated, as the change does not touch that model |
| top level at a9c607b | `TOP_JOBS=4 bash tb/top/run.sh stale_start reset_sram bad_fcs lost_frames` | 4 passed, stale_start 1,224 of 1,224 checks |

The final top-level run, `TOP_JOBS=4 bash tb/top/run.sh stale_start reset_sram bad_fcs short_runt reset_eth0_rx lost_frames pps_glitch dup_reorder dead_link hold_release ring_wrap late_early`, took 5,337 s and passed every case bit for bit. Its default and 512-sample builds were made from the tree of 4f5045f. The 16,384-sample build of hold_release started after 72b16af, whose only change from 4f5045f is the stored-frames counter, which the top-level testbench does not read.

| Case | Checks | Wall time (s) |
|---|---|---|
| bad_fcs | 1,224 of 1,224 | 1,100 |
| dead_link | 2,436 of 2,436 | 2,074 |
| dup_reorder | 1,224 of 1,224 | 1,099 |
| hold_release | 1,224 of 1,224 | 1,047 |
| late_early | 1,224 of 1,224 | 1,017 |
| lost_frames | 1,628 of 1,628 | 1,263 |
| pps_glitch | 1,224 of 1,224 | 1,005 |
| reset_eth0_rx | 1,224 of 1,224 | 760 |
| reset_sram | 1,224 of 1,224 | 780 |
| ring_wrap | 2,436 of 2,436 | 1,175 |
| short_runt | 1,224 of 1,224 | 685 |
| stale_start | 1,224 of 1,224 | 455 |

```
stale_start          pass        455  1224 passed, 0 failed
cases: 12 passed, 0 failed, 0 known misses, 10 not run, 5337 s
```

The other ten scenarios (adc_clock_stop, max_fringe, pcal_drop, pps_high_at_reset, pps_missing, reset_adc, reset_eth1_rx, reset_eth_tx, reset_proc, rxc_stop) were not run on this change.

In the new vectors stale_start and reset_sram each lose one frame per band in the outage, counted as lost in the dump of the period that holds it. stale_start keeps its 159 valid spectra in second 1000 on unit 0, because the lost frame falls where the local hole already invalidates the spectra.

## Not checked

No test stops `sram_clock` under a frame. The write queue then holds `rw_ready` low until the clock monitor resets the domain (up to its 255-cycle time-out), and the frame is cut only then. The guard does not bind in any top-level case, because in-time frames finish writing before the feeder reaches them. Synthesis of the whole design, the full-size route, line coverage and the gate-level run were not repeated for this change.
