# milkweed-ddor

Production image of a Delta-DOR correlating receiver on an LFE5U-85F-8BG554. Each station unit digitizes two IF bands at 80 MS/s, cuts eight 8 MS/s complex channels from each, extracts the 1 MHz phase-calibration comb, quantizes to 2 bits and sends VDIF over UDP to the other station on Ethernet port 0. It keeps its own stream and the remote stream in a 72-bit ZBT SRAM, applies the host's delay and fringe model, channelizes both streams with polyphase filter banks, cross-multiplies and integrates, and fits the group delay after removing each channel's calibration phase. Port 1 carries the registers, the delay model and the dumps.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the image, top module `ddor_top` |
| `constraints/` | frozen pin table and the LPF |
| `model/ddor_model/` | bit-exact Python model of both units and the network |
| `tb/` | self-checking unit testbenches and the two-unit top-level testbench |
| `tests/` | pytest suites (model, pin check, crossing check), planted-fault table, test cases |
| `formal/` | Murphi models of the remote ring and the SRAM controller pipeline |
| `flow/` | synthesis, place and route and out-of-context flows |
| `tools/` | checks and generators |
| `doc/` | specification, interface, pin and bank plan, clock and reset plan, I/O timing, floorplan, design review |
| `runs/` | records of the runs that decided something |

The documents in `doc/` are the hand-off: `specification.rst` (formats and bit-exact arithmetic), `interface.rst` (ports, control protocol, register map, dump), `pin_bank_plan.rst`, `clock_reset_plan.rst`, `io_timing.rst`, `floorplan.rst` and `design_review.rst`.

## Build and test

The test command is `bash .ci/run`. It checks that the tools are installed (Yosys with read_slang, nextpnr-ecp5, ecppack, ecppll, Verilator, Icarus Verilog), makes a Python virtual environment under `build/` with numpy and pytest, and runs `make -j8 ci`:

| Target | What it runs |
|---|---|
| `make tables` | the generated table and register-map packages against their generators |
| `make pincheck` | the pin check against the Trellis package data and the frozen table, and the flow settings check |
| `make lint` | Verilator lint of the whole RTL with `-Wall` |
| `make pytest` | model unit tests, pin-check and crossing-check tests |
| `make unit` | every unit testbench against vectors from the model, side by side |
| `make top` | the two-unit top-level testbench, first CI scenario (bad_fcs) and more while a 480 s budget lasts |
| `make proof` | the frame FIFO free-count proof and its failing overstating run (`formal/frame_fifo`) |
| `make synth`, `make pack` | Yosys synthesis of the whole design and a nextpnr pack on the frozen pins |
| `make cdc` | the clock-crossing check of the synthesized netlist |
| `make faults` | the planted-fault check (`tests/faults/table.csv`) |

A CI run takes about 20 minutes, most of it the 15-minute synthesis, which runs beside the tests. Full-size runs stay outside CI: `make pnr` places and routes on four seeds side by side (router1, about 1.5 hours a seed), `make ooc` times each unit alone, `make model` runs the Murphi models (installs rumur), `make stats` the delay-error statistics, and `make release` all of them from a clean checkout through `flow/release.sh`. `tb/top/run.sh --all` runs all 22 top-level scenarios.

## Status

Figures are from the run records named in each row.

| Item | Result | Run |
|---|---|---|
| Pin and bank plan | 173 pins on 159 ports, every bank within its capacity, pin check passes and fails on each of 26 bad inputs | `make pincheck`, `tests/test_pincheck.py` |
| Model unit tests | 161 tests written from the specification pass | `tests/model` |
| Unit testbenches | front end, filter bank, correlator, feeder, SRAM controller, Ethernet ports, control, fit and time base all bit-exact against the model in Verilator and Icarus | `make unit` |
| Top-level testbench | 21 of 22 scenarios bit-exact in the all-scenario run at commit 2796f5c, stale_start the listed miss; the six CI-set scenarios bit-exact again at 4861714 | `runs/top` |
| Planted faults | F01, F03 to F06 caught, F02 does not build and left the run | `tests/faults/table.csv`, `make faults` |
| Clock crossings | 631 crossing endpoints in 91 listed groups, every one synchronized or listed with its condition; routed delays of run 4 below every limit | `runs/cdc`, `make cdc`, `doc/clock_reset_plan.rst` |
| Frame FIFO free count | registered, proved never to overstate the space at four words with both clocks free (SymbiYosys), and the proof fails on a count registered from the current write pointer | `make proof`, `runs/ooc_eth` |
| Murphi models | remote ring 9.7 M states and controller pipeline (read latency 3) 1.1 to 3.5 M states, no error; each safeguard shown necessary | `runs/murphi` |
| Delay statistics | DOR tones 0.977 and 0.953 of the bound (met); quasar 1.122 and 1.123 (missed) | `runs/delay_stats` |
| Synthesis | 56,989 LUTs (plan 56,000), 123 DP16KD, 116 MULT18X18D, 55,565 flip-flops at commit 4861714 | `runs/synth` |
| Units out of context | every unit at 107 MHz or above on four seeds (fit 108.9 to 111.6 MHz, control 113.6 to 124.0 MHz after the fit settings moved to RAM, SRAM controller 133 MHz, MACs 167 MHz) | `runs/ooc_*` |
| I/O budgets | SRAM (180 degree forwarded clock, falling-edge capture, read latency 3) 0.9 ns or more, RGMII transmit at 81 degrees 0.2/0.2 ns, PPS on the falling edge 4.35/4.25 ns, all with assumed figures; RGMII receive open | `doc/io_timing.rst` |
| Line coverage | 99.3% of the RTL's lines at commit 6ccffac, no file below 90% | `runs/coverage` |
| Gate-level smoke test | the synthesized netlist of commit 4861714 answers a port 1 command and sends eight VDIF frames like the RTL | `runs/gate` |
| Four-state run | no unknown control output after reset; fails on a planted one | `runs/gate` |
| Full-size place and route | committed seed 3 of run 7 (netlist of commit 289c018, router1) meets every clock: proc_clk 81.76 MHz, sram_clock 141.1, eth_tx_clk 190.8, receive clocks 177.9 and 181.3, ADC clocks 161.4 and 164.0; hold met on every clock with 0.027 ns beyond 0.30 ns assumed skew; 78% of the logic cells; seed 4 misses proc_clk at 76.18 MHz and seeds 1 and 2 (with unit regions) gave no result, so no second seed meets | `runs/pnr` |

A CI run of a clean clone with an empty HOME and no standard input (`bash .ci/run`, CI=true) passed every stage in 19 minutes at commit 6f7087f, with the hierarchical synthesis beside the tests.

## Known issues

Each missed target, failing test and open item, with its reason.

1. Full-size timing meets every clock on the committed seed 3 of run 7 (`runs/pnr`, netlist of commit 289c018, proc_clk 81.76 MHz, hold met with 0.027 ns beyond an assumed 0.30 ns skew), but the release rule's second seed is not shown: seeds 1 and 2 of run 7 carried the unit regions and never got through the static placer's legalisation, and seed 4 reaches 76.18 MHz, its worst path a filter-bank engine's enable to a tag register that the placer put 114 columns away (13.13 ns, 12.01 ns of it routing). The margin is small. The worst proc_clk path of seed 3 (12.23 ns, 9.35 ns of it routing) runs from the SRAM remote-write queue's full flag through the port 0 receive ready chain, and in run 6 seed 3 the fit tap's multiplier was placed 81 columns from the fit. Registers on both sides of that multiplier are not in this netlist. The frame FIFO's free count, the worst path of run 6 seed 4, is now registered. router2 does not converge at this fill (78% of the logic cells) and router1 takes about an hour of CPU a seed. Unit regions (`flow/floorplan.py`) are not used by the committed flow, because with all of them the legaliser stalled; the fit's region alone placed but was not routed.
2. Quasar delay statistics miss the 1.10 target at 1.122 (zero rate) and 1.123 (18 kHz), 95% intervals 1.077 to 1.172 and 1.075 to 1.173 (`runs/delay_stats`). Three losses multiply to the expected 1.125: the 4-tap filter bank's correlated consecutive spectra (0.947), the CIC alias share of the edge bins (0.970) and the comb bins left out of quasar sums (0.968). Three attempts were made: a dithered fringe rotation (1.62 to 1.15 in 300 trials), the best Kaiser prototype with 40 dB rejection (1.118) and a plain 128-point transform (1.071, with -13 dB leakage between bins). The plan's 4-tap filter bank and CIC cannot reach 1.10 while the comb bins are left out.
3. stale_start (top level) is a listed miss: a frame arriving right behind another while an sram reset holds the ring writes overflows the 512-word receive FIFO, which the model does not limit (`tests/cases/top/known_misses.txt`).
4. LUT estimates: the whole design is 56,989 LUTs against the plan's 56,000. Inside it the group-delay fit uses 7,487 LUTs against 3,000 (5,601 LUT4 alone, now with its mask in block RAM and its settings in LUT RAM; the rest is its multiplier, divider and CORDIC datapath and sequencer) and one more DP16KD than its estimate of 4, the control unit 4,138 against 1,500, the Ethernet ports 5,900 against 4,400, the feeder 3,550 (the plan added 2,500 for three additions). No unit was cut to meet an estimate.
5. RGMII receive cannot close from FPGA settings alone with the assumed figures (`doc/io_timing.rst`): without an input delay the hold margin is -1.7 ns, and with the DELAYF path the window sits 0.2 ns early, which a delay line cannot correct. Lengthening the PHY's RX_CLK delay by 0.60 ns gives 0.4/0.4 ns, but no host procedure writes that PHY setting yet, `doc/interface.rst` does not describe it, no test covers it, and the step size and register layout used in the document are not confirmed against the PHY data sheet. The receive DELAYFs are built at tap 0.
6. SRAM write-to-read turns: the FPGA keeps driving DQ until its next edge while the SRAM may start the read word, an overlap of up to 4.0 ns at the 180 degree forwarded clock. No data is corrupted (0.9 ns margin on that row), but it is bus contention that no phase removes. Releasing DQ on the falling edge would clear it with 1.0 ns to spare and is not built. The simulation models are zero-delay, so no testbench flags it.
7. The ECP5 I/O figures of every budget are assumed, because the data sheet's table could not be retrieved; they must be checked before release.
8. ecppll does not reproduce the PLL_A plan (it fixes its VCO for CLKOP alone and gives 112 MHz on CLKOS); the plan is legal by the data-sheet ranges, and the comparison is kept as an expected failure in `tests/test_pincheck.py`.
9. nextpnr applies no DRIVE setting on 2.5 V banks, so every output keeps its default drive.
10. The fit takes 24 ms at the largest grid against the specification's 11 ms estimate, because multiplier and CORDIC steps are not overlapped. Its worst out-of-context seed has 1.9 MHz to spare (108.9 MHz).
11. The fit testbench covers the mask thinly: reversing the bit order within a mask byte fails only 1 of 16 fits. The power-up values of the fit settings RAMs are typed into the RTL, and no test compares them with the register map.
12. The model pairs a remote phase-calibration record with any local record it has seen, the RTL only with the four latest; no test covers the difference.
13. The receive path does not check F > F_feed for each ring write, which the Murphi analysis assumed; a frame cut by a long sram reset is abandoned only through its missing table entry. The 700-cycle decision limit is not defined while the SRAM crossing is down, and the RTL and the model decide at different times then.
14. The feeder testbench's vector script keeps its own copy of the local hole rule in its older form.
15. Hold is checked from nextpnr's detailed timing report (`tools/hold_check.py`, called by `flow/pnr.sh`), because nextpnr prints no hold analysis for this device. The report leaves the clock network out, so the check assumes 0.30 ns of clock skew between two loads of a primary network, a figure not taken from a data sheet. On the routed seeds of run 6 every clock meets hold with 0.107 ns beyond that skew (`runs/pnr`). The report does not name the launching clock of an endpoint, so every arrival is checked as if launched by the capturing clock. The delay-line controls of the ADC input delays (36 endpoints) have no hold figure in the timing data and are not checked, and pad inputs and outputs are left to the I/O budgets.
16. The global networks no longer depend on nextpnr's buffer order: the flow inserts one DCCA per clock and puts the four block RAM clocks on buffers that come among the first eight both in a fresh run's walk and in the walk of a design read back from its file, which runs in reverse order of cell names (`flow/clock_networks.py`, `flow/clock_order.py`, `doc/clock_reset_plan.rst`). `tests/test_clock_order.py` shows it on a ten-clock design. The rule rests on nextpnr 0.11's allocation and on these two walk orders; a tool version that walks the buffers in another order can still leave a clock off, which the report then fails. The full-size reload with the final script is recorded in run 7 of `runs/pnr`.
