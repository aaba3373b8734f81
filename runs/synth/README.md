# Whole-design synthesis

The whole design was synthesized with `make synth` (Yosys 0.69 with read_slang, `synth_ecp5 -nowidelut`, flattened) from commit 1aa3c61, the first commit in which every unit was present and the top level linted clean. The run took 27 minutes on one core. A second run of the same tree with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten` took 18 minutes and gave the split by unit below, within 2% of the flat totals.

| Cell | Flat run | Plan | Device |
|---|---|---|---|
| LUT4 + 2 x CCU2C | 58,120 | 56,000 | 83,640 |
| DP16KD | 122 | 146 | 208 |
| MULT18X18D | 116 | 132 | 156 |
| TRELLIS_FF | 56,130 | | 83,640 |
| TRELLIS_DPR16X4 | 713 | | |

The plan's row adds its own 2,500 LUTs, 2 RAMs and 16 multipliers to the customer's 53,500, 144 and 116.

| Unit | Instances | LUT4 + 2 x CCU2C | FF | DP16KD | MULT18X18D | Estimate (LUTs) |
|---|---|---|---|---|---|---|
| frontend_band | 2 | 14,908 | 21,212 | 26 | 32 | 22,400 with phase-cal |
| pfb_engine | 4 | 13,434 | 13,712 | 46 | 64 | 14,400 |
| fit_unit | 1 | 9,797 | 3,185 | 4 | 2 | 3,000 |
| correlator | 2 | 5,056 | 3,630 | 36 | 18 | 5,000 |
| control_unit | 1 | 4,082 | 7,805 | 2 | 0 | 1,500 with time base |
| feeder | 1 | 3,552 | 1,881 | 1 | 0 | part of 2,500 added |
| eth_port0 | 1 | 3,434 | 2,523 | 5 | 0 | 4,400 for both ports |
| eth_port1 | 1 | 2,459 | 1,534 | 2 | 0 |  |
| adc_capture | 2 | 900 | 736 | 0 | 0 | 1,200 |
| period_marker | 2 | 574 | 192 | 0 | 0 |  |
| sram_controller | 1 | 528 | 968 | 0 | 0 | 1,600 |
| timebase | 1 | 292 | 126 | 0 | 0 |  |
| local_writer | 1 | 237 | 126 | 0 | 0 |  |

The front end, filter banks and correlators sit near or below their estimates. The group-delay fit is three times its estimate, mostly in the channel-sum tap (the per-bin mask and range tests run at the tap rate) and the multiplexing of its per-channel registers. The control unit is 2.7 times its estimate because every configuration word is a flip-flop with a read-back path. Both are listed in the known issues of the README. No unit was padded or cut to meet an estimate.

The longest stages were opt_merge (25% of the flat run) and memory_libmap (14%). Keeping the hierarchy through synthesis cuts the time by a third, so CI could synthesize hierarchically and flatten the mapped netlist afterwards; this was not adopted yet because the flat run is the one that place and route has used.

## Hierarchical synthesis

The flat netlist let opt_merge join logic that separate units compute alike, which left single nets across the die: the front-end clear (`!tb_running`) on 14,810 flip-flops of both bands, the proc reset on 10,016 and a strobe-delay enable on 4,960 flip-flops of both bands. `flow/synth.tcl` now reads the design with `read_slang --keep-hierarchy`, maps it with `synth_ecp5 -noflatten` and flattens only the mapped netlist, so nothing is merged across units, and the proc reset reaches each unit through its own register (`rtl/top/reset_fanout.sv`). The run on the RTL of commit 22bb423 took 15.5 minutes instead of 27:

| Cell | Flat, 1aa3c61 | Hierarchical, 22bb423 |
|---|---|---|
| LUT4 + 2 x CCU2C | 58,120 | 59,472 |
| TRELLIS_FF | 56,130 | 58,018 |
| DP16KD | 122 | 122 |
| MULT18X18D | 116 | 116 |

The 1,352 extra LUTs and 1,888 extra flip-flops are the logic that is no longer shared between units. The netlist packs on the frozen pins and passes the clock-crossing check with 631 crossing endpoints in 91 listed groups. It was placed in run 3 of `runs/pnr`, which showed that proc_clk had not been given a global network.

## Fit settings in block RAM and buffered clocks

Three later netlists of `make synth`, same flow:

| Cell | 22bb423 | 25661e7 | 2796f5c | 4861714 |
|---|---|---|---|---|
| LUT4 | | 38,621 | 36,131 | 36,155 |
| CCU2C | | 10,417 | 10,417 | 10,417 |
| LUT4 + 2 x CCU2C | 59,472 | 59,455 | 56,965 | 56,989 |
| TRELLIS_FF | 58,018 | 58,034 | 55,425 | 55,565 |
| TRELLIS_DPR16X4 | | 713 | 726 | 726 |
| DP16KD | 122 | 122 | 123 | 123 |
| MULT18X18D | 116 | 116 | 116 | 116 |
| DCCA | 0 | 6 | 6 | 6 |

Commit 25661e7 adds the six clock buffers. Commit 2796f5c moves the fit mask into one DP16KD and the per-channel fit settings into LUT RAM inside the fit unit, which removes the 2,048-way mask select and 2,784 control flip-flops (out of context the fit went from 7,786 to 5,601 LUT4, `runs/ooc_fit`), and adds the PPS IDDRX1F and ten receive DELAYFs of the I/O budgets. Commit 4861714 adds the frame FIFOs' output registers. The whole design is now 1.8% above the plan's 56,000 LUTs. The per-unit split above was not repeated for these netlists.
