# Control unit out of context at 107 MHz

`flow/ooc/control/run.sh` (earlier kept here as `runs/ooc_control/run.sh`) synthesizes `control_unit` with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --out-of-context` at 107 MHz on seeds 1 to 4, one core per seed. The first run below is of commit 63a2fdb, the last of commit 71d5615 (production parameters in both).

## Cause

The first attempt stopped in nextpnr on every seed with `cell type '$_TBUF_' is unsupported`, because the ADC SDIO tristate sat inside the unit. The unit now exports `adc_spi_sdio_out`, `adc_spi_sdio_enable` and `adc_spi_sdio_in`, and the top level builds the tristate at the pad.

The second attempt routed and missed the target by far:

```
ERROR: Max frequency for clock 'proc_clk': 60.66 MHz (FAIL at 107.01 MHz)
Info:   clk-to-q  0.40  0.40 Source command.mode_TRELLIS_FF_Q.Q
Info:                          Sink fit_mask_flat_TRELLIS_FF_Q_957.CE
```

The path ran in one cycle from the command stage registers through the bus address, the register-map decode (`reg_kind`, `reg_rule`, `reg_mask`), the slot lock and busy checks to `bus_status`, and from there into the clock enables of the configuration flops and into the response RAM data, about twenty LUT levels.

## Fix

The register bus became a three-stage pipeline. The request is decoded as it is registered, the write checks give a registered status in the next cycle, and the write takes effect in the cycle after that, when status and read data return to the command engine. The command engine writes the status word of every operation three cycles after its word, and the read data one cycle later. Because a datagram word takes at least four cycles, these writes never meet, and the status of a block word is known before the next word decides whether to write. The closing words of a response wait three cycles more, so a datagram that begins in that time is dropped as pending, like any other during a response.

Each step moved the worst path, as shown by the reports:

| Run | Change | Worst path | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| 63a2fdb | none | command stage to configuration CE | 60.7 | 59.6 | 59.0 | 59.1 |
| 6ccffac | request registered, decode stage, status and data two cycles after the request | health counter pick, LUT RAM read and increment | 79.2 | 78.2 | 79.6 | 79.1 |
| fc1bddc | both counter engines pick an event in one cycle and count it in the next | SPI busy through the status priority into the CE fan-out | 97.7 | 102.1 | 101.8 | 93.2 |
| 71d5615 | decode on the bus request, write status registered | period counter increment, segment word fetch | 110.7 | 109.6 | 111.9 | 112.6 |

All figures are `proc_clk` in MHz against 107. The target is met on all four seeds, with 2 to 5% to spare:

```
Info: Max frequency for clock 'proc_clk': 110.72 MHz (PASS at 107.01 MHz)
Info:   clk-to-q  0.40  0.40 Source command.mode_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.03 Source request_value_TRELLIS_FF_Q_12.DI
```

The new status path also showed a fault in the old read path. The port counters answer one cycle after `counter_index`, but the read data was taken in the cycle in which the index changed, so a counter read returned the counter of the previous read. The testbench modelled the counters without that cycle. The read data is now selected two cycles after the request, and the testbench model answers one cycle late, which fails the old RTL (`FAIL port counter read through its index`) and passes the new one.

## Size

| Resource | 63a2fdb | 71d5615 | Budget |
|---|---|---|---|
| TRELLIS_COMB | 4,960 | 5,165 | 1,500 LUT |
| TRELLIS_FF | 7,800 | 8,054 | |
| TRELLIS_RAMW | 136 | 136 | |
| DP16KD | 2 | 2 | 2 |

The pipeline registers and the two counter stages add about 200 LUT. Synthesized one by one, the submodules take about 1,540 COMB for the dump engine (with its period counters), 730 for the command engine, 350 for the health counters, 170 for the transmit arbiter and 60 for each SPI master. The remaining 2,250 are the register file: a clock-enable decode per configuration word, the status read-back mux and the fringe-phase LUT RAM. About 5,300 configuration bits sit in flops, because every unit port is a static register.

The size stays a known miss. The reduction that this record proposed, the registers that the fit reads one channel at a time kept in RAM that the fit unit addresses itself, is described in the next section.

## Fit settings moved to the fit unit

The per-channel fit registers and `fit_mask` are no longer flip-flops here. The unit passes every accepted write of them to the fit unit one cycle later (`fit_setting_write`, `fit_setting_address`, `fit_setting_value`), whose RAMs hold them, and read-back comes from the shadow as before. This removes the 64 mask words and the 80 per-channel words with their enables. The before run is of 25661e7 and the after run of 3d84f49, whose control RTL is the same as at acef109. Both were synthesized and placed with the commands of `flow/ooc/control/run.sh` (`--freq 107` on seeds 1 to 4, one thread each), and the script itself at acef109 gave the same netlist and the same four figures.

| Run | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 25661e7 | 3,482 | 317 | 8,054 | 136 | 2 | 5,118 | 115.8 | 110.6 | 108.1 | 109.5 |
| 3d84f49 | 3,361 | 317 | 5,272 | 136 | 2 | 4,997 | 120.2 | 113.6 | 117.2 | 124.0 |

LUT4 to DP16KD are the Yosys `stat` counts and COMB is the TRELLIS_COMB count of nextpnr. The flip-flops fall by 2,782 and the LUTs by 121, which is less than the 150 estimated above, because the write port keeps a decode of its own. The worst paths are now in the dump engine, from the period counter index into its LUT RAM and from the accumulator fetch:

```
Info: Max frequency for clock 'proc_clk': 113.57 MHz (PASS at 107.00 MHz)
worst path dump.accumulator_CCU2C_S1_COUT_LUT4_C_B_LUT4_B_Z_TRELLIS_FF_CE_3 -> dump.fetch_fixed_TRELLIS_FF_Q_13 (logic 2.30 ns, routing 6.50 ns)
```

The unit stays at 3.3 times its estimate in LUTs. Synthesizing it takes about 25 minutes, most of it in the FSM extraction of the command engine.

## Not run

Hold is not reported by nextpnr for this device, so only setup was checked. The unit has not been placed inside the full design, where its registers spread towards the units they feed.

## Interference mask and dump cut-off

Release 1.1 adds the mask slot manager (`control_mask.sv`) with its own copy of the four slots in one DP16KD, the mask words and generation at the end of the dump, `fit_tap_excluded` with every tap word, the header taken at the start of a dump, and the cut-off of a dump at the deciding cycle. The before run is of ebc43e8, the register map of release 1.1 with the control RTL of release 1.0. All runs used `flow/ooc/control/run.sh` at 107 MHz on seeds 1 to 4, with `OOC_JOBS=2` for the runs of this section (the baseline one seed at a time).

The first run, of 101273b, met three seeds and failed seed 3:

```
control_unit seed 3  FAIL  nextpnr exit 1
ERROR: Max frequency for clock 'proc_clk': 105.11 MHz (FAIL at 107.00 MHz)
worst path mask.copy.0.0 -> dump.excluded_TRELLIS_FF_Q (logic 5.18 ns, routing 3.97 ns)
```

The worst path of the three routed seeds ran from the mask copy's block RAM through its read bypass and the 32-to-1 select of the bin's bit into `excluded` in one cycle. Seed 3 failed on the health counter increment, a path of release 1.0 that the larger unit placed worse. The dump engine now presents the tap's mask word address in the tap cycle itself, registers the word off the block RAM and selects the bit in the next cycle, so the bit still meets its tap word three cycles after the address. The second run, of a75961f, meets every seed, and its worst paths are again the period and health counters of release 1.0:

```
control_unit seed 2  met   110.34 MHz
worst path dump.count_index_TRELLIS_FF_Q -> dump.count_ram.1.6$DPRAM_COMB1 (logic 2.68 ns, routing 6.38 ns)
```

| Run | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| ebc43e8 | 3,323 | 315 | 5,272 | 136 | 2 | 4,951 | 120.7 | 116.1 | 111.8 | 122.1 |
| 101273b | 3,562 | 324 | 5,461 | 144 | 3 | 5,264 | 112.6 | 109.3 | fail (105.1) | 109.3 |
| a75961f | 3,525 | 326 | 5,493 | 144 | 3 | 5,235 | 114.8 | 110.3 | 113.3 | 116.9 |

The mask adds 202 LUT4, 221 flip-flops, one DP16KD for the four slots and eight DPR16X4 for the copied header counters, within the plan's 500 LUT and 2 to 4 DP16KD for the whole mask. The margin on the worst seed fell from 4.5% to 3.1%.

Not checked: hold, which nextpnr does not report for this device, and the unit inside the full design, where `mask_open` arrives from the two correlators and enters the slot pointers and the dump cut-off in the cycle it is asserted.

## Status samples and the period end

At full size the status read-back was the worst path of run 13 on its committed seed (11.91 ns). The request address fanned out to the status select, whose LUTs the placer put beside their sources, so one cycle carried two or three routes across the die:

```
control.status_q_TRELLIS_FF_Q_4: 1 endpoints, worst 11.91 ns
     0.40 (+0.40)  (86,18)  control.request_address_TRELLIS_FF_Q_8.Q
     4.67 (+2.82)  (41,14)  control.clock_lost_LUT4_B_2_D_LUT4_Z_D_LUT4_D.D
     6.76 (+2.10)  (12,9)   control.current_slot_LUT4_A_Z_LUT4_Z_2.C
    10.97 (+4.21)  (73,37)  control.link_speed_LUT4_B_Z_LUT4_Z_2.C
```

Every status source is now sampled into a register of its own at the edge where `status_q` took it before, and the status word is selected from the samples in the next cycle, together with the shadow, health and port counter words, into a registered read word. The command engine takes that word one cycle after the status and writes it to the response RAM in the same cycle as before, so the response of every read is unchanged. The 16 threshold words are selected by the request address as they are sampled, so that they take 16 sample flip-flops and not 256. In simulation the sampled status word is checked against the select of the live sources one cycle earlier, which is what the read-back returned before. With the select address planted one cycle late the check stopped `tb/control` at 224,756 ns.

The dump engine's swap took the feeder's frame bit, the period from the register file and a compare of the frame and period counters in one cycle (12.22 to 13.01 ns on seeds 2, 3 and 4 of runs 13 and 14). The last frame of a period is now decoded one frame step ahead into `period_end`, and `period - 1` is kept in the dump engine, since the host can write the period only while the unit is idle. `fit_period_last_second` is a register as well, because the fit takes it only at `fit_start`. Each register has a simulation check against the decode it replaces, and each check stopped `tb/control` on a planted fault (a period end one frame early at 880,844 ns, a last second one too high at 985,419 ns).

The before run is of d7955d1 and the after run of the commit that adds the period end, both with `flow/ooc/control/run.sh` at 107 MHz:

| Run | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| d7955d1 | 3,558 | 326 | 5,464 | 144 | 3 | 5,268 | 131.2 | 130.6 | 128.8 | 124.2 |
| after | 3,555 | 326 | 5,814 | 144 | 3 | 5,265 | 119.1 | 128.2 | 129.8 | 122.5 |

The unit gains 350 flip-flops and no LUTs. Out of context the status and swap paths were never the worst, so the figures show only that the unit still meets 107 MHz. The worst path of seed 3 before was the period register into the swap (`period_TRELLIS_FF_Q_4 -> dump.live_next`), which is gone. Seed 1 now ends on the period counter RAM, 7.1 ns of its 8.4 ns in routing:

```
control_unit seed 1  met   119.08 MHz
worst path dump.count_index_TRELLIS_FF_Q_3 -> dump.count_ram.0.15$DPRAM_COMB3 (logic 1.30 ns, routing 7.10 ns)
```

The gain at full size has not been measured, because no full-size place and route was run on this RTL.

## Frame-tied dump flags

The dump registers the feeder's late frame and ADC loss pulses and collects them per frame of the period (commit 777ed64). Out of context at 107 MHz on seeds 1 to 4: 123.3 to 127.5 MHz, 11 LUTs and 10 flip-flops more, with the worst path in the register read-back and not in the new logic. The response watch of the domain reset wait (4490e4b) was not timed out of context on its own; the release run times the control unit with both changes.
