# SRAM controller out of context

The controller was synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133` on seeds 1 to 4, side by side (`flow/ooc/sram/run.sh`, Yosys 0.69, nextpnr 0.11.1). The target is 133 MHz on both clocks, a third above the 100 MHz sram clock. The I/O cells need pads, which an out-of-context run does not have, so `flow/ooc/sram/sram_io_fabric.sv` stands in for `rtl/io/sram_io.sv` with fabric registers of the same timing, and yosys turns its dq tristate into logic.

## First run

Seed 1 reached 98.3 MHz on `sram_clock`. The path ran from the synchronized read pointer of a return queue through the gray decode, the level subtraction, the addition of the reads in flight and the credit compare into the round robin, the grant and the head multiplexer of the request queues:

```
Info:   clk-to-q  0.40  0.40 Source rr_return.push_LUT4_Z_D_CCU2C_S0_B0_TRELLIS_FF_Q.Q
Info:      logic  0.33  4.69 Source rr_return.push_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_CCU2C_A1_COUT_CCU2C_CIN$CCU2_COMB0.F
Info:      logic  0.18  5.59 Source core.winner_LUT4_Z_C_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  6.32 Source core.grant_TRELLIS_FF_CE_Q_LUT4_A_Z_LUT4_Z.F
ERROR: Max frequency for clock 'sram_clock': 98.25 MHz (FAIL at 133.00 MHz)
```

The credit was made a register that counts the grant of its own cycle. Seed 1 then reached 130.6 MHz, with the request queues' empty flags, the round robin and the grant now in one path of 7.7 ns. The queue heads were registered as well, so a queue granted in one cycle sits out the next (its following head is not known in time), and seed 1 reached 132.1 MHz, still short, now on the credit sum. The last change counts the credit as reads issued less reads taken by the proc side, with the taken count registered after its synchronizer, which removes one adder. The model of the pipeline was changed with each step and checked again (runs/murphi).

## Result

| Run | LUT4 | FF | DPR16X4 | CCU2C | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| first, `sram_clock` | 339 | 1,001 | 96 | 74 | 98.3 | | | |
| registered credit, `sram_clock` | not kept | | | | 130.6 | | | |
| registered credit and heads, `sram_clock` | not kept | | | | 132.1 | 141.7 | 147.4 | 143.7 |
| issued less taken, `sram_clock` | 362 | 1,017 | 96 | 78 | 141.8 | 152.9 | 147.3 | 149.3 |
| issued less taken, `proc_clk` | | | | | 145.6 | 157.1 | 153.6 | 148.3 |

Frequencies are in MHz from each run's log. The intermediate runs were single seeds except the third, and their cell counts were not kept. The 96 DPR16X4 hold the six queues (two of 93 bits, two of 21 and two of 72, 16 entries each). The worst crossing paths, from a gray pointer to the first synchronizer flop, are 0.97 ns (proc to sram) and 1.14 ns (sram to proc) on seed 2.

## Registered ready

The release run timed this controller with the same script (`make ooc` of `runs/release`, RTL of 2a6e85b), and `proc_clk` missed 133 MHz on seed 2 at 123.24 MHz. The path started at the synchronized read pointer of the local write queue and ran through the gray decode and the level subtraction to the full flag, through `lw_ready` and the push back into the queue's write enables:

```
clk-to-q  0.40  0.40 Source lw_ready_LUT4_Z_D_CCU2C_S0_B0_TRELLIS_FF_Q_1.Q   (read_gray_sync)
   logic  0.33  4.72 Source lw_ready_LUT4_Z_D_CCU2C_S0$CCU2_COMB0.F         (level subtraction)
 routing  1.26  6.69 Net lw_ready (53,9) -> (38,6)
 routing  1.25  8.11 Net lw_queue.push (38,6) -> (54,7)
   setup  0.00  8.11 Sink lw_queue.write_gray_TRELLIS_FF_Q_1.CE
2.21 ns logic, 5.90 ns routing
```

In the full design the same full flag runs on through the writer's ready into enables across the die, which was the worst path of seed 2 of place-and-route run 9 and of both region runs. Each request queue now has a ready register. It is set when the queue held at most 14 entries at the start of the cycle, as the write side saw them, and `sram_ready` was set. The ready cannot see a push in its own cycle, so a writer can push once more after the queue has reached 15 entries, and the 16th entry is kept for that push. The queue no longer refuses a push itself, so the write enable is the writer's valid and the ready register alone. The ready rises one cycle after `sram_ready`, and a reset of either domain clears it with `sram_ready`, asynchronously.

`bash flow/ooc/sram/run.sh` on commit fbe3f91, four seeds side by side on the shared machine:

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `proc_clk`, release 1.0 (MHz) | 143.4 | 123.2 (missed) | 139.5 | 141.5 |
| `proc_clk`, registered ready (MHz) | 176.2 | 174.9 | 165.2 | 172.5 |
| `sram_clock`, release 1.0 (MHz) | 148.4 | 140.3 | 162.4 | 149.4 |
| `sram_clock`, registered ready (MHz) | 173.7 | 166.8 | 160.2 | 158.3 |

The cells went from 316 to 325 LUT4, 78 to 80 CCU2C and 949 to 953 flip-flops, with the same 96 DPR16X4. The worst `proc_clk` path now ends at a ready register and stays inside its queue:

```
seed 3, 6.05 ns (2.48 ns logic, 3.57 ns routing)
clk-to-q  0.40  0.40 Source rr_ready_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_S0_B0_TRELLIS_FF_Q.Q   (read_gray_sync)
   logic  0.33  5.20 Source $nextpnr_CCU2C_25$CCU2_COMB0.F                              (compare with 15)
   setup  0.00  6.05 Sink rr_ready_TRELLIS_FF_Q.DI
```

The worst `sram_clock` path of every seed starts at the synchronized read pointer of a return queue, as in the release run, and ends at a request queue's read pointer through the read credit and the round robin. The summary now fails unless every seed meets both clocks, because the full design does not pick its seed for one unit. On the release run's results it reports `target 133 MHz met on 3 of 4 seeds` and exits 1.

### The bound on the queue

Two checks show that a push never finds its slot unread and that the kept entry is needed, and a third exercises the RTL:

* `formal/request_queue.m` (Murphi, run by `bash formal/run.sh` as `queue`, `queue_two` and `queue_no_slack`, results in `runs/murphi`) models one request queue with `proc_clk` and `sram_clock` edges in any order, a writer that may ask in every cycle, a reader that may leave its head, any synchronizer delay (a seen pointer may take any value between the last one seen and the present one) and a reset of both sides at any time. Each entry carries the pointer it was pushed at. It checks that a push finds its slot read, and as liveness that the ready can always be set again. With the ready falling at 16 entries it stops on `request queue overflow` after 17 pushes without a read.
* `formal/sram_queue/run.sh` (SymbiYosys, `abc pdr`, in `make proof`) proves the assertion of `sram_fifo.sv` under `FORMAL`, that every push finds fewer than `DEPTH` entries held, on the RTL with its reset pair, both clocks free and either reset at any time, at four entries in 11 s. The same run with the ready falling at four entries fails at step 22. At 16 entries the proof passed once by hand in 363 s, which is too long for CI.
* `tb/sram` checks every push into the four request queues against the pointers of both sides. It passes in Verilator and Icarus (15,175 and 14,582 pushes, at most 15 entries found by a push). With the ready falling at 16 entries it fails 4 of its 7 cases, with pushes into queues holding 16 entries and reads that return overwritten words.

## Not checked

The I/O cell paths are timed only in the full design. Their packing was checked twice. A design with one DQ pin showed that all registers of a pin share one LSR, so none of them has a reset. The controller with `rtl/io/sram_io.sv`, read as the full flow reads it, was then packed against `constraints/ddor.lpf` (`--pack-only --lpf-allow-unconstrained`, because the proc-side ports have no pins on their own): the 99 SRAM pins took 85 IOLOGIC and 14 SIOLOGIC, and 169 flip-flops (72 dq outputs, 72 dq tristates, 21 address bits and 4 controls) left the fabric for them. Yosys maps OFS1P3DX and OFS1P3BX to TRELLIS_FF, and nextpnr moves them back into the I/O cells. The SRAM interface timing (forwarded clock phase, DELAYF setting, IDDRX1F capture edge) rests on assumed part figures and is not closed here.
