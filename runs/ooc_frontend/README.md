# Front end out of context

One band of the front end (`frontend_band` at production sizes: eight down-converters, the droop compensator, the quantizer and the phase-calibration extractor) was synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107` on seeds 1 to 4, side by side (`flow/ooc/frontend/run.sh`, Yosys 0.69, nextpnr 0.11.1). The target is 107 MHz, a third above the 80 MHz proc clock. The ADC capture was synthesized only, because its DELAYF and IDDRX1F cells need pads.

## First run

Both seeds that finished routing missed the target, and the placer estimates of all four were between 84 and 102 MHz. Every failing path ran from the threshold ring of the quantizer through the coding compare, the outer count and the threshold update back into the ring:

```
Info:    routing  1.17  1.56 Net quantize.level[7] (87,9) -> (91,15)
...
ERROR: Max frequency for clock 'proc_clk': 90.04 MHz (FAIL at 107.00 MHz)
```

The threshold was read, compared with y (a negation of T and two carry chains), counted and updated in one cycle, because the ring had to be written back in the cycle in which its head was read. The quantizer now keeps the threshold and the outer count of each channel in its own register. It codes in one cycle and updates the count and, at a block end, the threshold in the next. A channel comes back ten cycles later, so the late write is never read early. The compare with -T became a test of y + T > 0. The codes leave with the same latency as before, and the unit and band testbenches pass unchanged.

The same run showed the ADC capture at 860 LUT4 equivalents against a budget of 600 per band. The alignment evaluated all six lanes in parallel and kept a tap counter per lane. It now turns the lane state through rings past one adder and counts the final moves from tap 127 down, which brought it to 466.

## Result

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| frontend_band, first run | 2,537 | 2,369 | 0 | 10,313 | 13 | 16 | 90.0 | not finished | not finished | 82.5 |
| frontend_band | 2,579 | 2,352 | 0 | 10,256 | 13 | 16 | 112.2 | 117.3 | 109.9 | 110.5 |
| adc_capture, first run | 536 | 162 | 4 | 405 | 0 | 0 | | | | |
| adc_capture | 368 | 41 | 4 | 368 | 0 | 0 | | | | |

Frequencies are in MHz from each run's report. The summary of the final run:

```
seed 1: proc_clk 112.2 MHz, met
seed 2: proc_clk 117.3 MHz, met
seed 3: proc_clk 109.9 MHz, met
seed 4: proc_clk 110.5 MHz, met
4 of 4 seeds meet 107 MHz
```

The whole run took 37 minutes, almost all of it seed 2 in the router. The other seeds finished in about 15. A band occupies 7,993 TRELLIS_COMB cells once the carry chains are counted, so both bands take 16,000 against the 22,400 LUTs estimated for the down-converters and the phase-calibration extractors. The DP16KD are the eight sine tables, four bin memories (two banks of real and imaginary parts) and the rotation table of the extractor. The sixteen multipliers are the two mixer products of each channel. The droop compensator uses shifts and adds, so it takes no multiplier. The capture FIFO sits in distributed RAM, so neither band uses the two block RAMs budgeted for capture.

On seeds 1, 3 and 4 the worst path after the fix is still the threshold update (from `update_count` or `update_outer` to `level`, about 9 ns, two thirds of it routing), with 0.3 to 0.6 ns of slack. On seed 2 it is the channel select of the threshold read into the coding stage, at 8.5 ns.

## Not checked

The capture is timed only in the full design: its DCO domain, the LUT RAM read across into proc_clk and the pointer synchronizers are unconstrained here. The flip-flop count (about 10,300 a band, mostly the CIC integrators and comb delays) was not compared with a budget, because the estimates give none.

## Pipeline after run 11

In the full-size run 11 three front-end groups were over 12.2 ns on proc_clk, each a short out-of-context path stretched by the placement. On seeds 3 and 4 (12.22 to 12.50 ns) the droop compensator's start bit left the strobe delay line, chose channel 0 or the next channel, passed the 8-to-1 word select over the eight down-converters and entered the `sum_a` adder, with three routes of 3 to 5 ns:

```
 0.40 (+0.40)  (96,85)   band[1].frontend.strobe_delay_TRELLIS_FF_Q_9.Q
 4.48 (+4.09)  (79,17)   band[1].frontend.droop.channel_LUT4_Z_1.C
 7.96 (+3.48)  (100,63)  band[1].frontend.droop.lanes[1].newest_LUT4_Z_11_D_LUT4_Z_D_LUT4_Z.D
12.50 (+0.45)  (96,59)   band[1].frontend.droop.lanes[1].sum_a_TRELLIS_FF_Q_16.DI
```

On seed 2 (12.51 ns) the quantizer's channel register selected the phase-calibration word of the code and the sum went through the 32-bit `theta` adder, with routes of 4.47 and 3.89 ns on either side of the select.

The droop compensator now fetches each channel word into a register one cycle ahead of the filter, with the select taken from a counter that idles at channel 0. The cycle comes out of the CIC comb, whose first step subtracts from the integrator output directly instead of loading it first, so the words reach the droop one cycle earlier and every later stage keeps its cycle. The extractor selects the rotation word of the next code with its own turn counter, which follows the ring of phases, and registers it, so the adder sees a register. The out-of-context runs of both steps were limited by the quantizer's threshold update (outer count adder, compare and threshold select, 8.8 to 9.4 ns on every seed). The quantizer now compares the count it reads in the coding stage with the target and the two values below it, and the update stage picks the result by the number of outer codes. The band testbench, a cycle trace of the band (channel words, codes, droop outputs and `pcal_ready`) against the previous RTL, and a random comparison of 400,000 cycles of the old and new quantizer show the same values in the same cycles.

Synthesis had added collision bypass registers to the bin memories. No used read meets a write to its word, because a bin is written three cycles after it is read and the next code of the same bin comes ten cycles later, and the read port takes a bank only after its second has ended. The memories are therefore marked `no_rw_check`, which took 147 LUT4 and 138 flip-flops out of a band.

The droop history rings moved into LUT RAM, one 8-word ring per tap and lane addressed by the channel counter, so their words no longer move flop to flop (in run 11 the hold check gave them and the comb delays 0.456 to 0.477 ns of slack across a quadrant boundary, against 0.50 ns of uncertainty). A clear writes zeros through all six taps in 50 cycles, which a clear between runs always exceeds, since a restart needs a command and a PPS. A scratch testbench that runs the droop vectors twice with a clear between them passed with a clear of 50 and 60 cycles and failed with 20 (25 wrong outputs). The CIC comb delays stay in flip-flops. In LUT RAM they would take 128 TRELLIS_DPR16X4 a band, of which only 5 of 16 words are used, and cost 805 TRELLIS_COMB when packed (+37 LUT4) against 2,456 flip-flops saved. The design is bound by TRELLIS_COMB (78 to 81% in the full-size runs) and not by flip-flops (66 to 69%).

| Band | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| e8a0926 | 2,589 | 2,370 | 0 | 10,257 | 8,047 | 108.8 | 108.1 | not run | not run |
| fetch and turn registers, `no_rw_check`, history in LUT RAM | 2,457 | 2,361 | 48 | 8,655 | 8,181 | 113.4 | 106.9 | 110.9 | not run |
| and the quantizer compares | 2,466 | 2,343 | 48 | 8,659 | 8,146 | 127.5 | 119.9 | 118.3 | 121.0 |
| comb delays in LUT RAM too (not kept) | 2,494 | 2,361 | 176 | 6,199 | 8,986 | | | | |

Frequencies are in MHz from `flow/ooc/frontend/run.sh` (107 MHz target, nextpnr 0.11), TRELLIS_COMB from nextpnr's packing, which puts each TRELLIS_DPR16X4 into six of them. The new worst path on seeds 2 to 4 is the quantizer's coding stage, the threshold select into the code compare and the outer code count (8.3 to 8.5 ns), and on seed 1 the read port of the bin memories (7.8 ns):

```
Info: Max frequency for clock 'proc_clk': 119.92 MHz (PASS at 107.00 MHz)
clk-to-q  0.40  0.40 Source droop.y_channel_TRELLIS_FF_Q_2.Q
setup     0.00  8.34 Source quantize.update_outer_TRELLIS_FF_Q_1.DI
```

`make synth` of the whole design at b635cfa gives 58,537 LUTs (LUT4 and two per CCU2C), 157 DP16KD, 132 MULT18X18D, 56,208 flip-flops and 830 TRELLIS_DPR16X4, against 58,875 LUTs, 157 DP16KD, 132 MULT18X18D and 59,383 flip-flops at 2a3de61. The top-level cases `pcal_drop`, `reset_adc` and `max_fringe` pass at the same commit.

Not checked: the full-size run, and with it the hold check of the history rings and whether the long routes of run 11 now land on the new registers. Seeds 3 and 4 of the previous RTL were not run out of context.
