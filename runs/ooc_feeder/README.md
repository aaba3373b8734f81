# Feeder out of context

The feeder and the local ring writer were each synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107` on seeds 1 to 4, side by side (`flow/ooc/feeder/run.sh`, Yosys 0.69, nextpnr 0.11.1). The target is 107 MHz, a third above the 80 MHz proc clock.

## First run

Three of four seeds missed the target. Every failing path began at the frame-table block RAM and ended at the `accepted` flags:

```
Info:   clk-to-q  4.26  4.26 Source table_memory.0.0.DOB6
...
Info:      setup  0.00  9.66 Source accepted_TRELLIS_FF_Q_1.DI
Info: 5.34 ns logic, 4.32 ns routing
ERROR: Max frequency for clock 'proc_clk': 103.48 MHz (FAIL at 107.00 MHz)
```

The DP16KD read port without its output register has a clock-to-output of 4.26 ns, and the 32-bit compare of the entry with `{1, F mod 2^31}` followed it in the same cycle. The read data is now registered once more before the compare, and the table check takes one more step. The frame-lost pulse moved from `n_F + 5` to `n_F + 6`, and the entry writes held during the check now cover `n_F + 1` to `n_F + 5`. Both are given in the specification under "Feeder timing".

## Result

| Unit | LUT4 | FF | DPR16X4 | CCU2C | DP16KD | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| feeder, first run | 2,316 | 1,848 | 148 | 598 | 1 | 103.5 | 102.2 | 104.0 | 110.5 |
| feeder | 2,326 | 1,881 | 148 | 611 | 1 | 117.9 | 129.6 | 128.7 | 116.0 |
| local_writer | 182 | 126 | 24 | 14 | 0 | 215.3 | 212.4 | 227.0 | 207.7 |

Frequencies are in MHz, taken from each run's report. The feeder occupies 4,774 of the device's TRELLIS_COMB cells once carry chains and the distributed RAM are counted. The distributed RAM holds the 16 running fringe states, the start phases and rates of both frame parities, the phase accumulators and the read queues (16 local, 32 remote). The one DP16KD is the frame table.

The worst paths after the fix run from the read-queue pointers through the head-entry match to the queue flush (seeds 1 and 4, about 8.5 ns with two thirds of it routing). They have about 0.8 ns of slack at 107 MHz.

## Fringe table of 64 steps

The feeder of release 1.1 turns the remote samples on the 64-step table `FR_COS`/`FR_SIN` of `ddor_tables_pkg.sv`, with one more index bit and the dither one bit lower. The run used the same command once per seed (`OOC_SEEDS=1` to `4` in turn, the feeder and the local writer side by side) at commit 2318351.

| Unit | LUT4 | FF | DPR16X4 | CCU2C | DP16KD | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| feeder, 32 steps (release 1.0) | 2,326 | 1,881 | 148 | 611 | 1 | 117.9 | 129.6 | 128.7 | 116.0 |
| feeder, 64 steps | 2,374 | 1,883 | 148 | 611 | 1 | 131.2 | 127.9 | 122.1 | 130.2 |
| local_writer | 182 | 126 | 24 | 14 | 0 | 215.3 | 212.4 | 227.0 | 207.7 |

The two 64-entry ROMs of each band cost 48 LUT4. Every seed meets 107 MHz, the worst with 15 MHz to spare. On seeds 1 and 3 the worst path is now the rotation's last stage, from the registered remote code through the code-times-table sum to `pfb_remote_re` or `pfb_remote_im` (7.62 and 8.19 ns against 9.35 ns), and on seeds 2 and 4 it is the read-queue bookkeeping as before (7.82 and 7.68 ns).

## Not checked

The runs are out of context, so the paths from the SRAM controller's ports and into the filter-bank engines are unconstrained here and are timed only in the full design. The block RAM's own output register was not tried as an alternative to the fabric register.

## Registered remote read state

Commit cba224d keeps the feeder's remote read distance, its queue fill and its last-sample flag in registers, so `rr_valid` is a few LUTs of registers instead of a subtraction and two compares (the path of seeds 2 and 3 of run 13 in `runs/pnr`, 12.84 and 14.92 ns at full size). `tb/feeder` passes (6 cases) with a simulation check that holds each register to the difference or compare it replaces, and the check stops the run in every case with the last-sample flag planted one sample early. `flow/ooc/feeder/run.sh` at that commit:

| Unit | LUT4 | FF | DPR16X4 | CCU2C | seed 1 MHz | seed 2 MHz | seed 3 MHz | seed 4 MHz |
|---|---|---|---|---|---|---|---|---|
| feeder | 2,404 | 1,900 | 148 | 607 | 110.4 | 115.9 | 123.2 | 116.2 |

Against 122.1 to 131.2 MHz before, every seed still meets 107 MHz. The worst paths out of context are the queue's allocation pointer into the LUT RAM write enable of `rq_data` (seed 1, 9.06 ns), the local queue's metadata into its base skip (seeds 2 and 3) and the frame index into the remote read enables through the slot compare (seed 4, 8.61 ns), which stays combinational.

The change was taken back at commit 0022857 after run 14 (`runs/pnr`), so the feeder of the image is that of commit 4f69ef7 (out of context 122.1 to 131.2 MHz in the earlier runs above).

## Registered read issue

The registered state of cba224d was taken back because at full size the request still ran from the queue pointers through `rr_valid`, the issue and the pointer adders, and from the feeder across the die into the SRAM request queue in the same cycle. The feeder now keeps every term of `lr_valid` and `rr_valid` in a register: the read distance of each queue with its three compares (below zero, inside the give-up limit, beyond the lookahead), the end of the quiet count and the closed state of the remote slot. The next value of each is computed from registers for every outcome of the cycle, and the issue only selects among them. The queue-full compares are gone, because a queue of 16 (local) or 32 (remote) entries cannot hold more than the 9 and 20 reads that the lookahead allows, and a simulation check stops the run if a read is issued into a full queue. The SRAM controller writes an accepted read into its queue one cycle later from a register at the write side, and the ready of `lr` and `rr` falls one entry earlier.

The run used `OOC_SEEDS="1 2"` and then `OOC_SEEDS="3 4"` at commit 1b2cbdc, so that no more than four place-and-route processes ran at once.

| Unit | LUT4 | FF | DPR16X4 | CCU2C | DP16KD | seed 1 MHz | seed 2 MHz | seed 3 MHz | seed 4 MHz |
|---|---|---|---|---|---|---|---|---|---|
| feeder, 64 steps (before) | 2,374 | 1,883 | 148 | 611 | 1 | 131.2 | 127.9 | 122.1 | 130.2 |
| feeder, registered read issue | 2,472 | 1,908 | 148 | 634 | 1 | 130.2 | 124.1 | 133.8 | 135.0 |
| local_writer | 182 | 126 | 24 | 14 | 0 | 215.3 | 212.4 | 227.0 | 207.7 |

On every seed the worst path is now the rotation's last stage, from the registered remote code to `pfb_remote_re` or `pfb_remote_im` (7.41 to 8.06 ns, about 60% routing). The read-queue bookkeeping, worst on seeds 2 and 4 before, is not the worst path on any seed.

```
Info:   clk-to-q  0.40  0.40 Source band[1].s1_remote_code...Q
Info:      setup  0.00  8.06 Source pfb_remote_re...DI
Info: 3.05 ns logic, 5.01 ns routing
Info: Max frequency for clock 'proc_clk': 124.13 MHz (PASS at 107.00 MHz)
```

The change costs 98 LUT4, 25 flip-flops and 23 carry cells. Most of the LUTs compute each distance flag for three outcomes and the slot-closed flag from the next cycle's time line. This is more LUT growth than the registers alone would need.

`tb/feeder` passes its three cases in Verilator and Icarus with four new simulation checks, and each was seen to stop a run on a planted fault in a scratch copy:

| Check | Planted fault | Result |
|---|---|---|
| local read registers against `local_item - local_next` and `local_quiet == 0` | distance step of 2 on an advance | stops all three cases |
| remote read registers against their decodes, with the slot-closed flag | closed flag from sample 254 instead of 255 | stops all three cases |
| no read into a full queue | remote queue of 16 entries | stops all three cases |
| no remote read for a closed slot | slot-closed term removed from `remote_behind` | the three cases pass unchanged, because no read lags to the slot end. With the testbench's remote ready held low for the last 32 sample times of every frame, the fault stops the run at the first read for slot 1 after it closed, and the correct feeder runs on with no stop (its samples are then lost and differ from the vectors) |

## Not checked with the registered read issue

The out-of-context runs leave the paths into and out of the SRAM controller unconstrained, so the route from the feeder's decision to the controller's write-side register and back through the ready is timed only at full size, which was not run. No testbench case holds the remote ready back until a slot closes, so the closed-slot check binds only in the scratch run above.

## Late mark and ADC loss report

The feeder keeps the late mark of the segment in force and reports local words lost to the ADC per frame (commit be80670). Out of context at 107 MHz, seeds 1 and 2: 130.4 and 127.7 MHz, 10 flip-flops more, with the worst path in the rotation stage and not in the new logic. Seeds 3 and 4 were not run.
