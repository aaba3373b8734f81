# Rate runs

The stated rates are shown on the data path of one unit at the production sizes, in the rate bench `tb/rates/tb_rates.sv`. It holds port 0 (VDIF framer, MAC and receive path), the SRAM controller with the two ZBT models of `tb/top/zbt_sram.sv`, the local writer, the feeder and the four filter-bank engines L0, R0, L1 and R1, with `CYCLES_PER_SECOND` 80,000,000, a local ring of 2,031,616 words and a remote ring of 65,536 samples. The clocks come from the simulation models of both PLLs. The bench drives the channel words of both bands in place of the front end (xorshift noise, one sample time every ten proc cycles) and a phase-calibration ready pulse once a second.

Port 0 is addressed to itself. A network model takes every frame from the RGMII transmit pins and returns it to the receive pins 8,000 proc cycles (100 us) after its last byte, so the unit receives its own stream as the remote one. Frames that fall due during a hold of 80,000 cycles (1 ms) in the middle of the second are kept and then released back to back at line rate, one frame every 1,122 byte times. That is the burst of the SRAM delay buffer. The feeder runs at a latency of 40,000 samples (5 ms) with no segment loaded, so the delay and the fringe phase stay zero.

Every count is taken over a window of exactly 80,000,000 proc cycles (one station second) that starts 800,000 cycles (10 ms) after the start, so that every sample the feeder reads was written in the run. The frames are counted on the RGMII pins by their VDIF thread and by the port's own event counters (data frames sent, data frames accepted per band). The ring words are counted at the four request ports of the SRAM controller and, as bus cycles with CE1 asserted, at the SRAM pins on the forwarded clock. The largest load is a sliding sum of requests over the last 80,000 proc cycles and of bus words over the last 100,000 SRAM cycles, both 1 ms. A count passes within one frame of the window edge for frames, 256 words for a ring stream, 8 samples for an engine input and one spectrum (1,024 bins) for an engine output. Losses, drops, read misses, holes and SRAM timing errors must be zero.

## Full-length run

`make rates` (`bash tb/rates/run.sh`) at commit 603ecb0 simulated 80,800,100 proc cycles in 3,143 s of wall time and 3,129 s of CPU time, on one thread. All 40 checks passed. An earlier run at commit 3ecb673, which lacked the check of completed remote writes, gave the same figures in 5,893 s on a busier machine.

| Item | Stated | Measured |
|---|---|---|
| VDIF frames sent on port 0, thread 0 and thread 1 | 31,250 each | 31,250 and 31,250 |
| VDIF frames sent, thread 2 | 1 | 1 |
| VDIF frames received on port 0, thread 0 and thread 1 | 31,250 each | 31,250 and 31,250 |
| port counters: data frames sent, accepted in band 0 and band 1 | 62,500, 31,250, 31,250 | 62,500, 31,250, 31,250 |
| local ring writes, remote ring writes | 8,000,000 each | 8,000,000 and 8,000,000 |
| remote ring writes completed (`rw_done`) | 8,000,000 | 8,000,000 |
| local ring reads, remote ring reads (issued and returned) | 8,000,000 each | 8,000,000 and 8,000,000 |
| SRAM words, all four streams | 32,000,000 | 32,000,000 (16,000,000 reads, 16,000,000 writes) |
| SRAM bus cycles with a word, of 100,000,000 | 32,000,000 | 32,000,000 |
| largest load over 1 ms, requests and bus | 40,000 words | 38,348 and 38,348 |
| longest run of frames received at line rate | 111 (1 ms) | 144 |
| samples into each engine (L0, R0, L1, R1) | 64,000,000 | 64,000,000 each, every one good |
| bins out of each engine | 64,000,000 | 64,000,000 each |
| frames lost at the feeder, read misses, write drops, local holes | 0 | 0 |
| frames late, early, duplicate, with a bad FCS or otherwise dropped | 0 | 0 |
| SRAM setup and hold errors of the device models | 0 | 0 |

At line rate the remote ring takes 128 words every 718.08 proc cycles, so 1 ms of the burst carries 24,000 words of the three steady streams and 14,260 remote writes, 38,260 words in all. The measured 38,348 words lie 88 above that average, because one 1 ms window can hold 112 whole frames (14,336 words). The peak is 38% of the raw 100 Mword/s and within the stated 40 Mword/s.

```
line-rate arithmetic of the burst: 38260 words in 1 ms; request peak at cycle 40971520
SRAM bus: 16000000 reads, 16000000 writes, 100000000 cycles in the window
40 passed, 0 failed
wall time 3143 s, 25707 proc cycles a second, 1 thread(s)
ok   rates full
```

## Shorter runs

`bash tb/rates/run.sh --quick` builds the same bench with `CYCLES_PER_SECOND` 2,560,000. The rings keep their depths, and the hold, the network delay and the 1 ms load window keep their proc-cycle lengths, so every real-time figure is that of the full run and only the second, and with it the counts, is shorter (1,000 frames per thread).

| Command (`bash tb/rates/run.sh --quick ...`) | Commit | Result | Wall time |
|---|---|---|---|
| no arguments | 3ecb673 | 39 passed, 38,348 words in the busiest 1 ms | 155 s |
| no arguments | 603ecb0 | 40 passed, 38,348 words in the busiest 1 ms | 109 s |
| `+latency=64000 +hold_cycles=560000 +hold_start=1200000` | 24184f3 | 39 passed, a 7 ms hold at an 8 ms latency released as 997 frames at line rate with no loss, 38,348 words in the busiest 1 ms | 340 s |
| `+throttle_bytes=1000` | 3ecb673 | 31 passed, 8 failed, as intended | 173 s |
| `+stop_cycles=2080000` | 3ecb673 | 10 passed, 29 failed, as intended | 121 s |

The last two rows show the checks failing (39 checks at that commit). With 1,000 idle bytes after every frame the receive link carries 942 frames of each thread in the window where 1,000 are sent, so the received frames, the accepted frames, the remote ring writes, both SRAM totals and the line-rate run fail, while the feeder has not yet lost a frame because the growing queue is still within its latency. A run cut short halfway through its window fails on every count that has a rate.

## Simulation speed

| Bench | Threads | Speed (proc cycles a second) | Time for one station second |
|---|---|---|---|
| rate bench, full run above | 1 | 25,707 of wall time, 25,823 of CPU time | 0.9 hours |
| rate bench, earlier full run | 1 | 13,711 of wall time, 24,090 of CPU time | 1.6 hours |
| rate bench, `bash tb/rates/run.sh --quick +stop_cycles=600000`, two runs side by side | 1 and 2 | 17,647 and 6,250 | 1.3 and 3.6 hours |
| two-unit top level at full size, `bash tb/rates/top_speed.sh 1` | 1 | 1,637 | 13.6 hours |
| two-unit top level at full size, earlier run of the same build | 1 | 2,381 | 9.3 hours |
| two-unit top level at full size, `bash tb/rates/top_speed.sh 3` | 3 | about 170 over its first 250,000 cycles | stopped |

`tb/rates/top_speed.sv` runs `tb_top` with the production parameters and the stimulus of the `hold_release` case. Its frames no longer match the model at that size, but the load on the simulator (ADC models, both PHYs, host traffic and every unit running) is that of a real case. The machine ran other jobs throughout, at a load average of 50 to 97 on 15 cores, so the wall-time figures vary by about half. Verilator's threads did not help either bench on this machine. With three threads the top level took 24 minutes for its first 250,000 cycles, against about 140 s on one thread, and was stopped there. At the best single-thread figure one station second and the start-up second of the two-unit top level take about 19 hours, so the top level was not run at full length and the rates come from the rate bench.

## Not run or not checked

* The two-unit top level was not run at full length (speed above).
* The ADC capture and front end, the phase-calibration extractors, the correlators, the group-delay fit, the control unit and port 1 are not in the rate bench. The front end's rate is fixed by the channel strobe, which the bench replaces with its own. No full-length run shows the dumps or the correlator input.
* The remote stream is the unit's own stream, and the feeder runs with a zero delay model and zero fringe phase. By the feeder's read rule a delay step moves the local reads but keeps 128 of them per FFT frame. No such case was run at full length.
* The network delays and holds frames but never loses, duplicates, reorders or corrupts one in these runs. Those cases run at the simulation size in the top-level cases (`runs/top`).
* The SRAM models have zero-delay data paths apart from their output windows, so the bus counts show capacity, not the I/O timing of `doc/io_timing.rst`.

## Release commit 2a6e85b

`make rates` in the release run (`runs/release`), on the RTL of commit 2a6e85b with the 8-tap engines, the ODDRX1F SRAM outputs at read latency 6 and the registered multiplier inputs, ran one full station second beside place and route and the other release steps: 80,800,100 proc cycles in 5,928 s of wall time (13,630 cycles a second, one thread). All 40 checks pass with the same figures as at commit 603ecb0:

| Item | Stated | Measured |
|---|---|---|
| port 0 frames sent and received, each thread each way | 31,250 | 31,250 |
| ring writes and reads, each of the four streams | 8,000,000 | 8,000,000 |
| SRAM words, all four streams, and bus cycles with a word | 32,000,000 | 32,000,000 |
| largest load in 1 ms, requests and bus | 40,000 | 38,348 |
| line-rate run of frames | 111 | 144 |
| samples in, good samples in and bins out, each of the four engines | 64,000,000 | 64,000,000 |
| frames lost, read misses, ring drops and holes, late, bad or dropped frames, SRAM setup and hold errors | 0 | 0 |

The SRAM bus carried 16,000,000 reads and 16,000,000 writes in the 100,000,000 sram_clock cycles of the window.

## RTL of the full-size path fixes

`bash tb/rates/run.sh` on commit 4f69ef7 gives 40 of 40 checks over one full station second (wall time 2,547 s, 31,723 proc cycles a second on one thread, beside four nextpnr runs). The SRAM bus carried 16,000,000 reads and 16,000,000 writes in the 100,000,000 sram_clock cycles of the window, as before.
