# milkweed-ddor

Production image of a Delta-DOR correlating receiver on an LFE5U-85F-8BG554. Each station unit digitizes two IF bands at 80 MS/s, cuts eight 8 MS/s complex channels from each, extracts the 1 MHz phase-calibration comb, quantizes to 2 bits and sends VDIF over UDP to the other station on Ethernet port 0. It keeps its own stream and the remote stream in a 72-bit ZBT SRAM, applies the host's delay and fringe model, channelizes both streams with polyphase filter banks, cross-multiplies and integrates, and fits the group delay after removing each channel's calibration phase. Port 1 carries the registers, the delay model and the dumps.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the image, top module `ddor_top` |
| `constraints/` | frozen pin table and the LPF |
| `model/ddor_model/` | bit-exact Python model of both units and the network |
| `tb/` | self-checking unit testbenches, the two-unit top-level testbench and the rate bench |
| `tests/` | pytest suites (model, pin check, crossing check), planted-fault table, test cases |
| `formal/` | Murphi models of the remote ring and the SRAM controller pipeline |
| `flow/` | synthesis, place and route and out-of-context flows |
| `tools/` | checks and generators |
| `doc/` | specification, interface, pin and bank plan, clock and reset plan, I/O timing, floorplan, design review |
| `runs/` | records of the runs that decided something |

The documents in `doc/` are the hand-off: `specification.rst` (formats and bit-exact arithmetic), `interface.rst` (ports, control protocol, register map, dump), `pin_bank_plan.rst`, `clock_reset_plan.rst`, `io_timing.rst`, `floorplan.rst` and `design_review.rst`.

## Build and test

The test command is `bash .ci/run`. It checks that the tools are installed (Yosys with read_slang, nextpnr-ecp5, ecppack, ecppll, Verilator, Icarus Verilog), makes a Python virtual environment under `build/` with numpy and pytest, and runs `make -j8 ci`. The environment is made by the first of `python3`, `python3.14`, `python3.13`, `python3.12` and `python3.11` on the path that is 3.11 or newer and can make one. If none can, and `python3` or `python3-venv` is not installed, the script installs it with `apt-get` (as root or through `sudo -n`) with `--no-remove`, so apt stops rather than remove a package. The Trellis database is looked up beside `ecppack` unless `TRELLIS_DB` is set.

| Target | What it runs |
|---|---|
| `make tables` | the generated table and register-map packages against their generators |
| `make pincheck` | the pin check against the Trellis package data and the frozen table, and the flow settings check |
| `make lint` | Verilator lint of the whole RTL with `-Wall` |
| `make pytest` | model unit tests, pin-check and crossing-check tests |
| `make unit` | every unit testbench against vectors from the model, side by side |
| `make top` | the two-unit top-level testbench on the cases of `tests/cases/top/ci_cases.txt`, six side by side |
| `make proof` | the frame FIFO free-count proof and its failing overstating run (`formal/frame_fifo`) |
| `make synth`, `make pack` | Yosys synthesis of the whole design and a nextpnr pack on the frozen pins |
| `make cdc` | the clock-crossing check of the synthesized netlist |
| `make faults` | the planted-fault check (`tests/faults/table.csv`) |

A CI run took 19 minutes at commit 6f7087f, most of it the 15-minute synthesis, which runs beside the tests. The top-level step with the current case list is estimated at about 16 minutes and has not been timed in CI (known issue 17). Full-size runs stay outside CI: `make pnr` places and routes on four seeds side by side (router1, about 1.5 hours a seed), `make ooc` times each unit alone, `make model` runs the Murphi models (installs rumur), `make stats` the delay-error statistics (`tools/delay_stats.py --cic-order 6` runs them with a sixth-order CIC in the model alone and writes `runs/delay_stats/cic6.md`), and `make release` all of them from a clean checkout through `flow/release.sh`. `tb/top/run.sh --all` runs all 23 top-level cases.

Every top-level case runs each PHY receive clock at an offset from 125 MHz, in ppm: +100 on port 0 and -100 on port 1 of unit 0, the opposite on unit 1, unless the case sets its own with `rx_clocks`. rxc_step changes the offsets in mid-run. The ADC clocks keep their phase wander and no frequency offset, because they are locked to the station reference like proc_clk (`runs/top`).

The top-level runner builds each parameter set once, then runs the cases `TOP_JOBS` at a time (6 by default), each in its own folder under `build/top/run`. A selected case fails the run when its case file or vectors are missing, its build fails, it crashes, it uses more than 400 s of CPU time per simulated second plus 120 s (`TOP_SECOND_LIMIT`) or four times that in wall time, or it ends with a mismatch or without its closing count. A case in `tests/cases/top/known_misses.txt` must fail, and fails the run if it passes. CI runs six cases, one on each of its six jobs: bad_fcs, dup_reorder, reset_eth0_rx, reset_sram, rxc_step and short_runt. A second round of six would take the top-level step to about 23 minutes (`runs/top`). The release run adds the other seventeen: adc_clock_stop, dead_link, hold_release, late_early, lost_frames, max_fringe, pcal_drop, pps_glitch, pps_high_at_reset, pps_missing, reset_adc, reset_eth1_rx, reset_eth_tx, reset_proc, ring_wrap, rxc_stop and stale_start.

## Status

Figures are from the run records named in each row.

| Item | Result | Run |
|---|---|---|
| Pin and bank plan | 173 pins on 159 ports, every bank within its capacity, pin check passes and fails on each of 26 bad inputs | `make pincheck`, `tests/test_pincheck.py` |
| Model unit tests | 164 tests written from the specification pass | `tests/model` |
| Unit testbenches | front end, filter bank, correlator, feeder, SRAM controller, Ethernet ports, control, fit and time base all bit-exact against the model in Verilator and Icarus | `make unit` |
| Top-level testbench | 21 of 22 scenarios bit-exact in the all-scenario run at commit 2796f5c, stale_start the listed miss; the six CI-set scenarios bit-exact again at 4861714; with the receive clocks at +100 and -100 ppm, bad_fcs and rxc_step bit-exact at 9825644 and ring_wrap, dead_link, pps_high_at_reset, reset_proc, adc_clock_stop, lost_frames and max_fringe at 5054038, the other 14 cases not yet run to the end with the offsets (known issue 20) | `runs/top` |
| Planted faults | F01, F03 to F06 caught, F02 does not build and left the run; F07, a chosen mask bit-order fault in the fit tap, caught in 31 of 37 fits | `tests/faults/table.csv`, `make faults`, `runs/fit_checks` |
| Stated rates | one station second at full size in the rate bench: 31,250 frames/s of each thread sent and received on port 0, 8,000,000 words/s on each of the four ring streams (32,000,000 of 100,000,000 bus cycles), 38,348 words in the busiest 1 ms of a line-rate burst against 40,000, 64,000,000 samples/s into each engine, no loss, drop or read miss; the two-unit top level is not run at full length | `runs/rates`, `make rates` |
| Clock crossings | 631 crossing endpoints in 91 listed groups, every one synchronized or listed with its condition; routed delays of run 4 below every limit | `runs/cdc`, `make cdc`, `doc/clock_reset_plan.rst` |
| Murphi models | remote ring 9.7 M states and controller pipeline (read latency 4) 1.7 to 5.7 M states, no error; each safeguard shown necessary | `runs/murphi` |
| Frame FIFO free count | registered, proved never to overstate the space at four words with both clocks free (SymbiYosys), and the proof fails on a count registered from the current write pointer | `make proof`, `runs/ooc_eth` |
| Delay statistics | DOR tones 0.977 and 0.953 of the bound (met); quasar 1.122 and 1.123 (missed) | `runs/delay_stats` |
| Synthesis | 56,989 LUTs (plan 56,000), 123 DP16KD, 116 MULT18X18D, 55,565 flip-flops at commit 4861714 | `runs/synth` |
| Units out of context | every unit at 107 MHz or above on four seeds (fit 109.2 to 113.5 MHz with the tap's multiplier registers, control 113.6 to 124.0 MHz after the fit settings moved to RAM, SRAM controller 133 MHz, MACs 167 MHz) | `runs/ooc_*` |
| I/O budgets | SRAM 1.0 ns or more with the write-to-read turn (ODDRX1F outputs in the second half of the cycle, 0 degree forwarded clock, rising-edge capture, read latency 4), RGMII receive 0.4/0.4 ns with the RX_CLK pad skew that each port writes to its PHY, RGMII transmit at 81 degrees 0.2/0.2 ns, PPS on the falling edge 4.35/4.25 ns, all with assumed figures | `doc/io_timing.rst`, `runs/io` |
| Line coverage | 99.3% of the RTL's lines at commit 6ccffac, no file below 90% | `runs/coverage` |
| Gate-level smoke test | the synthesized netlist of commit 4861714 answers a port 1 command and sends eight VDIF frames like the RTL | `runs/gate` |
| Four-state run | no unknown control output after reset; fails on a planted one | `runs/gate` |
| Full-size place and route | committed seed 3 of run 7 (netlist of commit 289c018, router1) meets every clock: proc_clk 81.76 MHz, sram_clock 141.1, eth_tx_clk 190.8, receive clocks 177.9 and 181.3, ADC clocks 161.4 and 164.0; hold met on every clock with 0.027 ns beyond 0.30 ns assumed skew; 78% of the logic cells; seed 4 misses proc_clk at 76.18 MHz and seeds 1 and 2 (with unit regions) gave no result, so no second seed meets | `runs/pnr` |

A CI run of a clean clone with an empty HOME and no standard input (`bash .ci/run`, CI=true) passed every stage in 19 minutes at commit 6f7087f, with the hierarchical synthesis beside the tests.

## Known issues

Each missed target, failing test and open item, with its reason.

1. Full-size timing meets every clock on the committed seed 3 of run 7 (`runs/pnr`, netlist of commit 289c018, proc_clk 81.76 MHz, hold met with 0.027 ns beyond an assumed 0.30 ns skew), but the release rule's second seed is not shown: seeds 1 and 2 of run 7 carried the unit regions and never got through the static placer's legalisation, and seed 4 reaches 76.18 MHz, its worst path a filter-bank engine's enable to a tag register that the placer put 114 columns away (13.13 ns, 12.01 ns of it routing). The margin is small. The worst proc_clk path of seed 3 (12.23 ns, 9.35 ns of it routing) runs from the SRAM remote-write queue's full flag through the port 0 receive ready chain, and in run 6 seed 3 the fit tap's multiplier was placed 81 columns from the fit. Registers on both sides of that multiplier are not in this netlist. The frame FIFO's free count, the worst path of run 6 seed 4, is now registered. router2 does not converge at this fill (78% of the logic cells) and router1 takes about an hour of CPU a seed. Unit regions (`flow/floorplan.py`) are not used by the committed flow, because with all of them the legaliser stalled; the fit's region alone placed but was not routed.
2. Quasar delay statistics miss the 1.10 target at 1.122 (zero rate) and 1.123 (18 kHz), 95% intervals 1.077 to 1.172 and 1.075 to 1.173 (`runs/delay_stats`). Three losses multiply to the expected 1.125: the 4-tap filter bank's correlated consecutive spectra (0.947), the CIC alias share of the edge bins (0.970) and the comb bins left out of quasar sums (0.968). Three attempts were made: a dithered fringe rotation (1.62 to 1.15 in 300 trials), the best Kaiser prototype with 40 dB rejection (1.118) and a plain 128-point transform (1.071, with -13 dB leakage between bins). The plan's 4-tap filter bank and CIC cannot reach 1.10 while the comb bins are left out.
4. LUT estimates: the whole design is 56,989 LUTs against the plan's 56,000. Inside it the group-delay fit uses 7,487 LUTs against 3,000 (5,600 LUT4 alone out of context at commit 276e99c, with its mask in block RAM and its settings in LUT RAM; the rest is its multiplier, divider and CORDIC datapath and sequencer) and one more DP16KD than its estimate of 4, the control unit 4,138 against 1,500, the Ethernet ports 5,900 against 4,400, the feeder 3,550 (the plan added 2,500 for three additions). No unit was cut to meet an estimate.
5. The RGMII receive budget closes (0.4/0.4 ns) only through the PHYs' RX_CLK pad skew, which each port writes over MDIO 1 ms after every proc reset and every host PHY reset, reads back, and writes again until the read-back matches, at most eight times (`doc/io_timing.rst`, `runs/io`). The pad skew step of 0.06 ns, the PHY strap address 1 and the 1 ms wait are assumed and must be checked against the PHY data sheet and the board. A PHY that resets itself, for example on a supply dip, keeps its default until the next proc or host PHY reset, and its port receives corrupt frames meanwhile. After eight sequences without a match the port gives up with no status bit of its own, so the host learns of it only by reading the setting back, which on port 1 needs commands that may not get through. The top-level testbench runs with a wait of 8,000 cycles (100 us) and a PHY that ignores MDIO for 50 us after power-up and after its reset, not with the production 1 ms. The repeat after a wrong read-back and the rewrite after a host PHY reset are covered by the port 1 testbench only. A host procedure alone cannot set the skew, because port 1 carries the commands that would set it.
6. The SRAM interface rests on a two-cycle latency of the ECP5 ODDRX1F, to which the DQ output enable (two more sram_clk flops) and `READ_LATENCY` 6 are matched. The data sheet does not give this latency. It is taken from public reports of the vendor's simulation model and from an open-source project that matched it on hardware (`doc/io_timing.rst`), and the one-cycle latency of the IDDRX1F rests on the project's own model. Both must be confirmed on the board. Write-to-read turns clear by tLZC - s = 1.0 ns, because DQ is released on the rising edge at which the SRAM samples the write data and the data change in the second half of an ODDRX1F (`runs/io`). The hold of the last write of a run then rests on the undriven DQ net keeping its level for up to 1.0 ns, so the board must not put parallel termination on DQ. tLZC is taken equal to tOH, and the clock-to-output time of an ODDRX1F equal to that of an SDR output register. The read-to-write turn needs the controller's idle cycle (6.5 ns with it, -3.5 ns without). The Murphi reset run keeps the read-latency-4 return path to finish within five minutes (`runs/murphi`). Synthesis, the full-size place and route and the gate-level smoke test have not been rerun with the two extra flops and the new ODDRX1F models.
7. The ECP5 I/O figures of every budget are assumed, because the data sheet's table could not be retrieved; they must be checked before release.
8. ecppll does not reproduce the PLL_A plan (it fixes its VCO for CLKOP alone and gives 112 MHz on CLKOS); the plan is legal by the data-sheet ranges, and the comparison is kept as an expected failure in `tests/test_pincheck.py`.
9. nextpnr applies no DRIVE setting on 2.5 V banks, so every output keeps its default drive.
12. Hold is checked from nextpnr's detailed timing report (`tools/hold_check.py`, called by `flow/pnr.sh`), because nextpnr prints no hold analysis for this device. The report leaves the clock network out, so the check assumes 0.30 ns of clock skew between two loads of a primary network, a figure not taken from a data sheet. On the routed seeds of run 6 every clock meets hold with 0.107 ns beyond that skew (`runs/pnr`). The report does not name the launching clock of an endpoint, so every arrival is checked as if launched by the capturing clock. The delay-line controls of the ADC input delays (36 endpoints) have no hold figure in the timing data and are not checked, and pad inputs and outputs are left to the I/O budgets.
13. The global networks no longer depend on nextpnr's buffer order: the flow inserts one DCCA per clock and puts the four block RAM clocks on buffers that come among the first eight both in a fresh run's walk and in the walk of a design read back from its file, which runs in reverse order of cell names (`flow/clock_networks.py`, `flow/clock_order.py`, `doc/clock_reset_plan.rst`). `tests/test_clock_order.py` shows it on a ten-clock design. The rule rests on nextpnr 0.11's allocation and on these two walk orders; a tool version that walks the buffers in another order can still leave a clock off, which the report then fails. The full-size reload with the final script is recorded in run 7 of `runs/pnr`.
14. The model forms a calibration pair as soon as both record stores hold its second, while the RTL keeps a pair only if both records stay through its 512-cycle copy. The top-level timing-dependence check does not flag a pair whose records are held together for fewer cycles. This needs the record that replaces one of the two to arrive within 6.4 us after the later of them.
17. The CI case list has not been timed in a CI run. `bash .ci/run` with the new runner was started on a clean clone (CI=true, empty HOME, no standard input) and stopped by hand while the unit testbenches ran, because the shared machine stood at a load average of 50 to 90 and the run could not have finished in time. The tables, pin and unit stages that had ended had passed. The list was chosen from CPU times instead (`runs/top`).
18. The apt-get branch of `.ci/run` has not run in its final form, because python3 and python3-venv are installed on the machine that ran it. The Python search was run on a clean clone with an empty HOME and no standard input, with the path finding the 3.11 interpreter first, with it left off the path (3.13 found), and with every candidate broken (the script stops with its message).
19. The top-level PHY models read the RXC offset schedule in one initial block and size the measurement in another, so they rely on Verilator running initial blocks in source order. Under the other order the offset check fails with too few edges, and does not pass.
20. The run of all 23 top-level cases with the receive clock offsets was started at commit 5054038 and had not finished when this was written, because each simulation got about a fifth of a core on the shared machine. Nine cases have run to the end with the offsets and passed (`runs/top`). The other 14, among them the CI cases dup_reorder, reset_eth0_rx, reset_sram and short_runt, have not yet been shown bit-exact with them.
21. The two-unit top-level testbench is not run at full length. At full size it simulates 1,637 to 2,381 proc cycles a second on one thread, and three threads were slower still (`runs/rates`), so one station second with its start-up second would take 19 to 27 hours. The stated rates are shown by the rate bench instead, which leaves out the ADC capture and front end, the phase-calibration extractors, the correlators, the fit, the control unit, port 1 and the second unit, returns the unit's own frames as the remote stream and keeps the delay model at zero.
22. The droop compensator taps fitted for a sixth-order CIC (model only, `--cic-order 6`) leave a ripple of 0.964 to 1.027 over 0 to 0.375 of the channel rate, against 0.972 to 1.017 for the fifth order, because seven taps cannot follow the deeper droop. The test that asks for the fifth-order ripple is kept as an expected failure, and the ripple's effect on the 2-bit loss has not been measured alone (`runs/delay_stats/cic6_model.md`).
