# Group-delay fit out of context

The fit unit with its record store is synthesized alone with `synth_ecp5 -nowidelut` (Yosys 0.69) and placed and routed with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F, speed 8, CABGA554, at 107 MHz on `proc_clk`. Four seeds run side by side, one thread each. The command is `bash flow/ooc/fit/run.sh`, and `summary.txt` holds the figures of the last run.

## Paths of the full-size run 11

Run 11 (RTL of 2a3de61) missed proc_clk on every seed, and the fit appeared on each of them. The worst fit path on every seed ended in the 100-bit accumulator of the shift-and-add multiplier (12.74 to 13.41 ns). It started at the count register, went through the count decode to the sign of the term, often across half the die, and then through the term multiplexer into the carry chain, which alone took about 6.4 ns:

```
seed 4  fit.mac  13.41 ns
     0.40 (+0.40)  (46,39)  fit.mac.negate_..._TRELLIS_FF_Q.Q
     3.89 (+2.88)  (99,38)  fit.mac.negate_..._LUT4_A.D
    13.11 (+1.17)  (114,39)  fit.mac.a_in_..._LUT4_Z_34.D
```

On seed 2 the tap multiplier was placed 48 columns from its operand register and 36 from its product register, so one cycle held two long routes and the multiplier (11.55 ns). On seed 4 a CORDIC step (11.61 ns) also passed 11.5 ns.

The sign of each term is now a register, loaded at the start and then one cycle ahead from the count, so only the term multiplexer lies between registers and the carry chain. The sum stays one 100-bit adder. Each tap lane registers its operands twice in front of the multiplier, so the placer can put one register beside it on either side. The lanes load straight from the select stage, which removes the word stage and keeps the tap's latency and its `pending` flag, and with them the fit's cycle count, as they were. The local record RAMs carry `no_rw_check` and are read only by a copy that is not broken (see the hold list in the clock and reset plan). This removes the read-bypass registers, 150 flip-flops and 108 LUT4 when `fit_records` is synthesized alone (541 and 740 before).

Two other ways of taking the carry chain out of the operand path were tried and failed out of context. Both kept the fit's port timing. The first kept the accumulator in a 48-bit low half and a 52-bit high half, with the high half one cycle behind. To end in the same cycle it added the low half of the first term in the start cycle, which put the sequencer's start decode and operand multiplexers in front of the 48-bit chain. The second registered each whole term one cycle ahead of its add, so the first term had to be formed from the operand multiplexers in the start cycle, with the start decode or the busy flag as the select of its 100 bits:

```
halves     ERROR: Max frequency for clock 'proc_clk': 101.86 MHz (FAIL at 107.00 MHz)
whole term ERROR: Max frequency for clock 'proc_clk': 96.96 MHz (FAIL at 107.00 MHz)
           mac.start_..._TRELLIS_FF_Q.Q -> ... -> mac.term_multiplicand[64] -> addend register (2.19 ns logic, 7.46 ns routing)
```

| Run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| 0dca33f, before (same fit RTL as 2a3de61) | 5,653 | 831 | 3,961 | 112.30 | 108.55 | 112.69 | 108.58 |
| halves, first low add in the start cycle | 5,639 | 831 | 3,879 | 103.24 | 101.99 | 102.16 | 101.86 |
| e20da39, whole term registered, start as select | 5,605 | 830 | 3,927 | 98.53 | 104.94 | 96.96 | 103.28 |
| whole term registered, busy as select | 5,612 | 830 | 3,927 | 103.54 | 110.62 | 105.59 | 109.78 |
| b07ec09, term sign registered | 5,589 | 831 | 3,827 | 114.17 | 115.54 | 110.41 | 111.04 |

Every row has the tap and record changes. The halves were measured on a variant of 304dec9 with one shared low adder, and the fourth row was not committed. In the last row every seed meets 107 MHz with at least 3.41 MHz to spare, and the worst path on each seed is a CORDIC step (`cordic.x` to `cordic.y`, 2.81 to 3.09 ns logic and 5.79 to 6.10 ns routing).

The fit testbench passed in both simulators after each change (49 passed, 0 failed), and every fit took exactly as many cycles from `fit_start` to `fit_done` as before. The top-level cases `pcal_drop`, `mask_channel`, `max_fringe`, `reset_proc` and `mask_all` passed on b07ec09, and `make synth` of the whole design gives 58,764 LUTs, 157 DP16KD, 132 MULT18X18D and 59,270 flip-flops, against 58,875, 157, 132 and 59,383 at 2a3de61. The CORDIC is unchanged. Its full-size path met 12.5 ns on the only seed where it appeared, and the remaining depth is the variable shift, which an earlier attempt (71b8927) could not shorten. The summary shows only the worst path of each seed, so the slack of the accumulator and tap paths out of context is not known. None of the changes has been placed at full size.

## Weight table, exclusion input and third pair buffer

Release 1.1 takes the bin weights from the generated `FIT_WEIGHT` function of `ddor_tables_pkg.sv` instead of the typed table of the tap, gives the tap the input `fit_tap_excluded`, and adds a third 512-word pair buffer to the record store, so a discarded copy keeps the stored pair. The break check of the copy is one flag. The run used the same command in two batches of two seeds (`OOC_SEEDS="1 2"`, then `"3 4"`), so that no more than two routes ran at once, at commit 0dca33f with the ports of the tie-off commit unchanged.

| Run | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| 276e99c, release 1.0 | 5,600 | 831 | 3,953 | 106 | 5 | 109.49 | 109.36 | 113.47 | 109.22 |
| 0dca33f, release 1.1 tables and records | 5,653 | 831 | 3,961 | 106 | 6 | 112.30 | 108.55 | 112.69 | 108.58 |

Every seed meets 107 MHz, the worst with 1.55 MHz to spare. The worst paths are the CORDIC step registers (seed 1) and the load of `z_load` and `strength` behind the sequencer (seeds 2 to 4), as before the change:

```
fit_unit    seed 2  met   108.55 MHz  TRELLIS_COMB 8203  TRELLIS_FF 3961  DP16KD 6  MULT18X18D 2
                    worst path cordic.z_load_TRELLIS_FF_Q_12_DI_... -> strength_value_..._TRELLIS_FF_Q (logic 2.02 ns, routing 7.20 ns)
```

The new DP16KD is the third pair buffer. The weight ROM and the exclusion flag add 53 LUT4 and 8 flip-flops. The ports are still unplaced, so `fit_tap_excluded` from the control unit is timed only in the full design, which has not been placed with this change.

## Multiplier registers

In the full-size route of run 6 (`runs/pnr`, seed 3) the worst `proc_clk` path was a fit tap multiplier placed 81 columns from the rest of the fit, 13.86 ns against 12.5. The operand multiplexer sat in front of the MULT18X18D and the accumulators behind it, so the route to the multiplier and the route back both fell in one cycle. Each lane of the tap now registers its two operands in front of the multiplier and its product behind it, and the accumulators take the product one register later. The channel sums are unchanged and every fit ends two cycles later, because the fit waits for the tap to empty. The interface rules of the tap (`fit_tap_*` at most one word a cycle, `fit_start` in any cycle after the last word) hold as before, because the fit takes the channels that take part only once the tap's pending flag, which covers the new stages, has cleared.

Out of context the tap change alone (5e88fd2) failed seed 2 at 101.97 MHz. Its worst path ran from a sequencer state register through the operand multiplexer of the CORDIC into its `z_load` register. Synthesis had shared one subtractor between `-calibration` and the residual phase `accumulator - peak_phase` behind a state multiplexer. The fit now keeps the calibration negated, which removed that subtractor (847 to 831 CCU2C). Seed 1 then failed at 106.30 MHz on the enable of the same load registers, which came from the sequencer's start decode with the multiplier's busy flag:

```
ERROR: Max frequency for clock 'proc_clk': 106.30 MHz (FAIL at 107.00 MHz)
mac.accumulator_TRELLIS_FF_Q_10.Q -> cordic.z_load_TRELLIS_FF_Q_9 ... (2.19 ns logic, 7.21 ns routing)
```

The CORDIC load registers now follow their inputs whenever the CORDIC is idle, so their enable is the busy register. The sequencer never starts the CORDIC while it is busy, and a simulation check in `fit_cordic.sv` stops the testbench if it does. With both changes every seed meets 107 MHz, and the worst seed has 2.2 MHz to spare:

| Run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| acef109, before (the fit RTL of adb466c) | 5,601 | 847 | 3,783 | 111.12 | 108.92 | 111.58 | 111.01 |
| 5e88fd2, multiplier registers | 5,630 | 847 | 3,953 | 112.40 | 101.97 | 110.27 | 111.94 |
| 49e33ea, calibration kept negated | 5,571 | 831 | 3,953 | 106.30 | 114.56 | 111.00 | 111.25 |
| 276e99c, CORDIC load registers enabled by busy | 5,600 | 831 | 3,953 | 109.49 | 109.36 | 113.47 | 109.22 |

The DP16KD (5), MULT18X18D (2) and DPR16X4 (106) counts did not change. The first row was not run again, because the fit RTL and the tools are the same as for acef109.

The fit testbench passed in Verilator and Icarus after each step (37 passed, 0 failed). The register stages add 170 flip-flops. Whether the placer puts the new registers beside the multipliers is decided only in the full design, which has not been placed and routed with this change.

## Settings in RAM

The unit was 2.6 times its estimate of 3,000 LUTs, and the largest single part was the selection of one `fit_mask` bit per tap word from 2,048 parallel inputs (about 1,800 LUTs). The mask and the per-channel settings (`fit_freq`, `fit_first`, `fit_last`, `fit_comb`, `fit_tone`) came from flip-flops in the control unit and were multiplexed by channel in the fit.

They now sit in the fit unit. The control unit passes every accepted write of these registers on through `fit_setting_write`, `fit_setting_address` and `fit_setting_value`, and still answers reads from its shadow of the configuration words. The mask is one DP16KD of 64 words of 32 bits, read with the tap inputs at channel and bin bits 6:5. Its word is cut to a byte by bin bits 4:3 on the way into the select stage, and the word stage takes the bit, so the pipeline depth of the tap is unchanged. The range settings, the frequency and the tone are 16-deep LUT RAMs read where the multiplexers were.

The register-to-register path of the step registers in the CORDIC then limited seed 3 to 106.94 MHz. It ran through five LUT levels to the adder and two after it, where the start load and the half-plane fold were multiplexed in. The operands now wait in load registers for one cycle and are folded from there into the step registers, which leaves one multiplexer after the adder:

```
before  ERROR: Max frequency for clock 'proc_clk': 106.94 MHz (FAIL at 107.00 MHz)
        cordic.x_TRELLIS_FF_Q_18 -> cordic.y_TRELLIS_FF_Q_17 (logic 2.73 ns, routing 6.62 ns)
after   seed 3  met   111.58 MHz  worst path cordic.x_TRELLIS_FF_Q_20 -> cordic.y_TRELLIS_FF_Q_30 (logic 3.14 ns, routing 5.82 ns)
```

| Run | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| 26e379c, mask and settings as inputs | 7,786 | 850 | 3,607 | 93 | 4 | 112.07 | 108.99 | 112.28 | 110.10 |
| 3d84f49, mask and settings in RAM | 5,448 | 847 | 3,687 | 106 | 5 | 107.70 | 110.13 | 106.94 | 111.09 |
| 71b8927, registered step direction | 5,468 | 847 | 3,687 | 106 | 5 | 104.00 | 103.36 | 105.79 | |
| acef109, CORDIC load registers | 5,601 | 847 | 3,783 | 106 | 5 | 111.12 | 108.92 | 111.58 | 111.01 |

LUT4 to DP16KD are the Yosys `stat` counts, and the seeds give `proc_clk` in MHz after routing. The fit RTL did not change between 26e379c and the start of this work (25661e7), and its synthesis gives the same counts. Nextpnr counts 8,187 TRELLIS_COMB for acef109 against 10,304 before.

The attempt in 71b8927 registered the direction of the next CORDIC step, so that the add-or-subtract choice could join the last shift level. Yosys kept five levels before the adder, and the other paths of the unit placed worse, so it was reverted. The first run of 3d84f49 was stopped by a SIGTERM on all three seeds (exit 143) from outside the flow and was run again.

The tap change also showed a fault in the fit start. The dump raises `fit_start` in the second cycle after its last tap word, while the sum of channel 15 is still in the tap, and the fit took the channels that take part (`nonzero & fit_enable`) at `fit_start`. Channel 15 therefore took part as in the previous fit, which is wrong for the first fit after a proc reset and whenever a settings change gives it used bins or takes them away. The fit now waits for the tap to empty before it takes them. The testbench started the fit nine cycles after the last word, which hid this; it now uses the dump's own gap, and the old RTL fails it in 3 of 16 fits (`13 passed, 3 failed`, word 519 reads `00007fff` for `0000ffff`).

## Earlier closure

The first netlist reached 60.3 MHz with five multipliers. Three of them came from small products that Yosys mapped to MULT18X18D (tone times bin for the DFT coefficient, and the division by 5 of the read port), which are now sums of shifts and a table. The leading-one search was a chain of 56 multiplexers and is now a nibble stage followed by a 14-way search, each registered. The divider and the CORDIC register their operands before the first step instead of negating them on the way in. This gave 66.8 MHz and then 101.0 MHz. The per-channel reads were then registered, every loop waits one cycle after the channel changes, and the block RAM word of the calibration pair passes one register before it meets the multiplier, which met 107 MHz on all four seeds (26e379c in the table).

## Size

The unit still misses its estimate, now by a factor of 1.9. Synthesized alone before this work, the tap took 2,457 LUT4, of which 1,827 selected the mask bit, the calibration records 628, the CORDIC 660, the divider 623 and the shift-and-add multiplier 361. The sequencer with the operand multiplexers of the 100-bit multiplier and the 116-bit divider and the read port took 3,057, of which about 360 selected `fit_freq`. The mask selection and the settings multiplexers are gone, and the rest is the datapath itself. The multipliers (2) are within the estimate, and the block RAMs (5) are one over it.

## Not checked

The ports are not placed, so the routes from the control unit and the record sources are not included. The paths from `fit_rd_addr` through the result table and the distributed RAM to the read port registers are timed only in the full design, and the full design has not been placed with this change. Hold is not reported by nextpnr for this device. The multiplier registers have not been timed in the full design.
