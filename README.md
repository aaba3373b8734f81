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

The CI stage of the release run took 501 s at commit 2a7d340 on an otherwise idle machine, synthesis included (`runs/release`). Full-size runs stay outside CI: `make pnr` places and routes on four seeds side by side (router1), `make ooc` times each unit alone, `make model` runs the Murphi models (installs rumur from Debian's packages when it is missing), `make stats` the delay-error statistics (`tools/delay_stats.py --cic-order 6` runs them with a sixth-order CIC in the model alone and writes `runs/delay_stats/cic6.md`, and `--recovery` with the power bin weights and a 64-step fringe table in the model alone and writes `runs/delay_stats/recovery_stats.md`), `make rates` the rate bench over one station second, and `make release` all of them from a clean checkout into an empty build folder through `flow/release.sh`, with the gate-level smoke test, the four-state run, every top-level case and line coverage. `tb/top/run.sh --all` runs all 24 top-level cases.

Every top-level case runs each PHY receive clock at an offset from 125 MHz, in ppm: +100 on port 0 and -100 on port 1 of unit 0, the opposite on unit 1, unless the case sets its own with `rx_clocks`. rxc_step changes the offsets in mid-run. The ADC clocks keep their phase wander and no frequency offset, because they are locked to the station reference like proc_clk (`runs/top`).

The top-level runner builds each parameter set once, then runs the cases `TOP_JOBS` at a time (6 by default), each in its own folder under `build/top/run`. A selected case fails the run when its case file or vectors are missing, its build fails, it crashes, it uses more than 400 s of CPU time per simulated second plus 120 s (`TOP_SECOND_LIMIT`) or four times that in wall time, or it ends with a mismatch or without its closing count. A case in `tests/cases/top/known_misses.txt` must fail, and fails the run if it passes. CI runs six cases, one on each of its six jobs: bad_fcs, dup_reorder, reset_eth0_rx, reset_sram, rxc_step and short_runt. A second round of six would take the top-level step to about 23 minutes (`runs/top`). The release run adds the other eighteen: adc_clock_stop, dead_link, hold_release, late_early, lost_frames, max_fringe, pcal_drop, phy_skew, pps_glitch, pps_high_at_reset, pps_missing, reset_adc, reset_eth1_rx, reset_eth_tx, reset_proc, ring_wrap, rxc_stop and stale_start.

## Status

Figures are from the run records named in each row. The RTL of the image is that of commit 35d7818. Rows that name an earlier commit were not repeated on it.

| Item | Result | Run |
|---|---|---|
| Pin and bank plan | 173 pins on 159 ports, every bank within its capacity, pin check passes and fails on each of 26 bad inputs | `make pincheck`, `tests/test_pincheck.py` |
| Model and check tests | 296 pytest tests pass and 2 are expected failures (the ecppll comparison and the sixth-order droop ripple) | `make pytest` |
| Filter-bank prototype | 8-tap Kaiser-windowed sinc: efficiency 0.981, 53.6 dB at one bin, 54.8 dB beyond 1.5 bins, checked by the table generator against 0.980 and 50 dB and seen failing on five short prototypes | `make tables`, `runs/pfb_tests.md` |
| Unit testbenches | front end, filter bank (8 taps, with lost samples, a start and an integer delay step), correlator, feeder, SRAM controller (ODDRX1F outputs, read latency 6, no two-driver event), Ethernet ports, control, fit and time base all bit-exact against the model in Verilator and Icarus | `make unit`, `runs/ooc_pfb`, `runs/io` |
| Top-level testbench | every one of the 24 cases bit-exact with its stated outcome on the RTL of commit be4edef, which is the RTL of the last commit (8-tap engines, ODDRX1F SRAM outputs at read latency 6, PHY pad-skew setup with read-back), with the receive clocks at +100 and -100 ppm: the CI list (bad_fcs, dup_reorder, reset_eth0_rx, reset_sram, rxc_step, short_runt) in a clean-clone CI run, 14 more at be4edef, and adc_clock_stop, pps_high_at_reset, reset_adc and stale_start at 419fbf4 after their outcome figures followed the 8-frame window; stale_start is no longer a miss | `runs/top` |
| Planted faults | F01, F03 to F07 caught (F07, a chosen mask bit-order fault in the fit tap, in 31 of 37 fits), F02 does not build and left the run | `tests/faults/table.csv`, `make faults`, `runs/fit_checks` |
| Stated rates | one station second at full size in the rate bench at commit 603ecb0 (4-tap engines, earlier SRAM outputs): 31,250 frames/s of each thread sent and received on port 0, 8,000,000 words/s on each of the four ring streams, 38,348 words in the busiest 1 ms of a line-rate burst against 40,000, 64,000,000 samples/s into each engine, no loss, drop or read miss; the 2,560,000-cycle second of `tb/rates/run.sh --quick` passes its 40 checks at 35d7818 | `runs/rates`, `make rates` |
| Delay statistics | 8-tap filter bank, 10,000 trials per quasar case: zero rate 1.103 of the bound (missed by 0.003), 18 kHz 1.097 (met); DOR tones 0.999 and 0.956 (1,000 trials, met) | `runs/delay_stats` |
| Synthesis | 58,386 LUTs, 153 DP16KD, 132 MULT18X18D, 59,313 flip-flops at commit 9507af9 (70%, 74% and 85% of the device); the four engines 14,603 LUTs, 76 DP16KD and 80 multipliers | `runs/synth` |
| Units out of context | every unit at 107 MHz or above on four seeds: 8-tap engines 155.6 to 163.8 MHz, fit 109.2 to 113.5 MHz with the tap's multiplier registers, receive path 114.8 to 118.4 MHz with the ring writer's guard, frame FIFO 174 MHz or more with its registered free count | `runs/ooc_*`, `runs/feeder` |
| Clock crossings | 631 crossing endpoints in 91 listed groups, every one synchronized or listed with its condition (`make cdc`); on seed 4 of run 8 every routed cross-domain endpoint lies in a listed group, the largest arrival 9.94 ns of 12.50 and the largest gray-pointer bit skew 1.08 ns of 8.00 (`tools/crossing_delays.py`) | `runs/cdc`, `runs/pnr`, `doc/clock_reset_plan.rst` |
| Frame FIFO free count | registered, proved never to overstate the space at four words with both clocks free (SymbiYosys), and the proof fails on a count registered from the current write pointer | `make proof`, `runs/ooc_eth` |
| Murphi models | remote ring 9.7 M states with the ring writer's `F > F_feed` check (`ring_no_guard` fails without it) and controller pipeline at read latency 6, no error; each safeguard shown necessary | `runs/murphi` |
| I/O budgets | SRAM 1.0 ns or more at every turn (ODDRX1F outputs with the two-cycle latency matched by the output enable, 0 degree forwarded clock, read latency 6), RGMII receive 0.4/0.4 ns with the RX_CLK pad skew that each port writes to its PHY and reads back, RGMII transmit at 81 degrees 0.2/0.2 ns, PPS on the falling edge 4.35/4.25 ns, all with assumed figures | `doc/io_timing.rst`, `runs/io` |
| Full-size place and route | run 8, netlist of commit 9507af9 with the 8-tap bank (router1): seed 4 meets every clock, proc_clk 83.96 MHz, sram_clock 127.0, eth_tx_clk 177.8, receive clocks 152.5 and 175.0, ADC clocks 169.3 and 155.0, hold met on every clock (0.027 ns beyond 0.30 ns assumed skew); 80% of the logic cells; seeds 1 to 3 still routing when recorded. Run 7 (4-tap netlist 289c018): seed 3 meets every clock (81.76 MHz), seed 4 misses at 76.18 MHz | `runs/pnr` |
| Line coverage | 99.3% of the RTL's lines at commit 6ccffac, no file below 90%; not repeated since | `runs/coverage` |
| Gate-level smoke test | the synthesized netlist of commit 4861714 answers a port 1 command and sends eight VDIF frames like the RTL; not repeated since | `runs/gate` |
| Four-state run | no unknown control output after reset at commit d786317; fails on a planted one | `runs/gate`, `runs/io` |

A CI run of a clean clone with an empty HOME and no standard input (`bash .ci/run`, CI=true) passed every stage at commit 08342ec in 29 minutes on the shared machine while place and route and other simulations ran beside it, the six top-level cases in 1,351 s with six jobs (516 to 540 s of CPU each). The commits after it change documents, run records, outcome figures of cases outside the CI list, the committed seed of `flow/pnr.sh` and the runner's CPU limit.

## Known issues

Each missed target, failing test and open item, with its reason.

1. Full-size timing is met on one seed only for each netlist, while the release rule asks for the committed seed and one of three others. Run 8 (netlist of commit 9507af9, the 8-tap bank) meets every clock, hold too, on seed 4 (proc_clk 83.96 MHz, 3.96 MHz to spare), and seeds 1 to 3 had not finished routing when recorded (`runs/pnr`). Run 7 (4-tap netlist) met on seed 3 and missed on seed 4 at 76.18 MHz. The worst proc_clk paths of both runs are three quarters routing across the die: on run 8 seed 4 a remote engine's history register placed 87 columns from the multiplier it feeds (11.91 ns), on run 7 seed 4 a filter-bank engine's tag enable (13.13 ns). A register beside each engine multiplier's input is the next change and has not been made. The SRAM I/O and PHY setup changes made after commit 9507af9 have not been synthesized or placed. router2 does not converge at 80% fill, and router1 takes one to two hours a seed on a loaded machine.
2. Quasar delay statistics, zero rate, miss the 1.10 target at 1.103 of the bound (95% interval 1.088 to 1.120, 10,000 trials) with the 8-tap filter bank, while the 18 kHz case meets it at 1.097 (1.082 to 1.112) and both DOR-tone cases meet theirs (`runs/delay_stats`). The loss budget expects 1.086 (filter bank 0.981, alias weights 0.970, comb bins 0.968), and both quasar cases sit about 1.3% above it, so a loss of that size is not in the budget. It was not found: the 32-step fringe rotation table, the droop ripple, the threshold held fixed within a trial and the 9-bit requantization have not been measured alone. The measures so far are the 4-tap prototypes of earlier runs (1.122 and 1.123, with a dithered rotation, a 40 dB Kaiser prototype and a plain transform tried, `runs/delay_stats/quasar_losses.md`) and the 8-tap bank. The plan's next measure, a sixth CIC stage, exists in the model as a statistics option (`--cic-order 6`); its run was stopped at 2,500 of 10,000 trials per quasar case, and a trial-by-trial comparison with the fifth-order run cannot yet resolve the expected gain of 0.5% (ratio 1.006 and 0.997, 95% intervals about 0.98 to 1.02, `runs/delay_stats/attempts.md`). The RTL of the down-converters has not been changed for it. The loss audit's two recoverable losses, fit bin weights of alias share over the expected bin power and a 64-step fringe table, exist in the model as the statistics option `--recovery`. On the release seeds it brings the quasar cases to 1.096 (1.080 to 1.111) and 1.087 (1.073 to 1.102), paired ratios 0.9929 and 0.9915 against the release run (`runs/delay_stats/recovery.md`), but the RTL does not have either change.
3. Estimates: the whole design is 58,386 LUTs at commit 9507af9 against the plan's 57,500 (the customer's 53,500 with the plan's two rows of additions), 153 DP16KD against about 174 and 132 multipliers against 148 (`runs/synth`). The four 8-tap engines take 14,603 LUTs, 76 DP16KD and 80 MULT18X18D against the customer's filter-bank estimate of 14,400 LUTs, 56 RAMs and 64 multipliers, because the quasar delay target needs eight taps (architecture, Filter bank and correlator): the seven-frame histories, the two-port copies of the local partial-sum table and the remote coefficient ROM take the added block RAMs, and the remote engines' eight more taps the multipliers. Inside the design the group-delay fit uses 7,447 LUTs against 3,000 (its multiplier, divider and CORDIC datapath and sequencer, with the mask in block RAM and the settings in LUT RAM) and one more DP16KD than its estimate of 4, the control unit 4,145 against 1,500 and the Ethernet ports 6,118 against 4,400. No unit was cut or padded to meet an estimate.
4. The RGMII receive budget closes (0.4/0.4 ns) only through the PHYs' RX_CLK pad skew, which each port writes over MDIO 1 ms after every proc reset and every host PHY reset, reads back, and writes again until the read-back matches, at most eight times (`doc/io_timing.rst`, `runs/io`). The pad skew step of 0.06 ns, the PHY strap address 1 and the 1 ms wait are assumed and must be checked against the PHY data sheet and the board. A PHY that resets itself, for example on a supply dip, keeps its default until the next proc or host PHY reset, and its port receives corrupt frames meanwhile. After eight sequences without a match the port gives up with no status bit of its own, so the host learns of it only by reading the setting back, which on port 1 needs commands that may not get through. The top-level testbench runs with a wait of 8,000 cycles (100 us) and a PHY that ignores MDIO for 50 us after power-up and after its reset, not with the production 1 ms. The repeat after a wrong read-back and the rewrite after a host PHY reset are covered by the port 1 testbench only. A host procedure alone cannot set the skew, because port 1 carries the commands that would set it.
5. The SRAM interface rests on a two-cycle latency of the ECP5 ODDRX1F, to which the DQ output enable (two more sram_clk flops) and `READ_LATENCY` 6 are matched. The data sheet does not give this latency. It is taken from public reports of the vendor's simulation model and from an open-source project that matched it on hardware (`doc/io_timing.rst`), and the one-cycle latency of the IDDRX1F rests on the project's own model. Both must be confirmed on the board. Write-to-read turns clear by tLZC - s = 1.0 ns, because DQ is released on the rising edge at which the SRAM samples the write data and the data change in the second half of an ODDRX1F (`runs/io`). The hold of the last write of a run then rests on the undriven DQ net keeping its level for up to 1.0 ns, so the board must not put parallel termination on DQ. tLZC is taken equal to tOH, and the clock-to-output time of an ODDRX1F equal to that of an SDR output register. The read-to-write turn needs the controller's idle cycle (6.5 ns with it, -3.5 ns without). The Murphi reset run keeps the read-latency-4 return path to finish within five minutes (`runs/murphi`). Synthesis, the full-size place and route and the gate-level smoke test have not been rerun with the two extra flops and the new ODDRX1F models.
6. The ECP5 I/O figures of every budget are assumed, because the data sheet's table could not be retrieved; they must be checked before release.
7. ecppll does not reproduce the PLL_A plan (it fixes its VCO for CLKOP alone and gives 112 MHz on CLKOS); the plan is legal by the data-sheet ranges, and the comparison is kept as an expected failure in `tests/test_pincheck.py`.
8. nextpnr applies no DRIVE setting on 2.5 V banks, so every output keeps its default drive.
9. Hold is checked from nextpnr's detailed timing report (`tools/hold_check.py`, called by `flow/pnr.sh`), because nextpnr prints no hold analysis for this device. The report leaves the clock network out, so the check assumes 0.30 ns of clock skew between two loads of a primary network, a figure not taken from a data sheet. Every routed seed of runs 6 to 8 meets hold on every clock, the smallest margin 0.027 ns beyond that skew on proc_clk (run 7 seed 3 and run 8 seed 4, `runs/pnr`), so a real skew above 0.33 ns would fail it. The report does not name the launching clock of an endpoint, so every arrival is checked as if launched by the capturing clock. The delay-line controls of the ADC input delays (36 endpoints) have no hold figure in the timing data and are not checked, and pad inputs and outputs are left to the I/O budgets.
10. The global networks no longer depend on nextpnr's buffer order: the flow inserts one DCCA per clock and puts the four block RAM clocks on buffers that come among the first eight both in a fresh run's walk and in the walk of a design read back from its file, which runs in reverse order of cell names (`flow/clock_networks.py`, `flow/clock_order.py`, `doc/clock_reset_plan.rst`). `tests/test_clock_order.py` shows it on a ten-clock design. The rule rests on nextpnr 0.11's allocation and on these two walk orders; a tool version that walks the buffers in another order can still leave a clock off, which the report then fails. The full-size reload with the final script is recorded in run 7 of `runs/pnr`.
11. The model forms a calibration pair as soon as both record stores hold its second, while the RTL keeps a pair only if both records stay through its 512-cycle copy. The top-level timing-dependence check does not flag a pair whose records are held together for fewer cycles. This needs the record that replaces one of the two to arrive within 6.4 us after the later of them.
12. CI's time is not known for a machine of its own. The clean-clone run at commit 08342ec took 29 minutes while place and route and simulations ran beside it at a load average of 30 to 90. The earlier, unloaded run took 19 minutes at commit 6f7087f with the smaller design.
13. The apt-get branch of `.ci/run` has not run in its final form, because python3 and python3-venv are installed on the machine that ran it. The Python search was run on a clean clone with an empty HOME and no standard input, with the path finding the 3.11 interpreter first, with it left off the path (3.13 found), and with every candidate broken (the script stops with its message).
14. The top-level PHY models read the RXC offset schedule in one initial block and size the measurement in another, so they rely on Verilator running initial blocks in source order. Under the other order the offset check fails with too few edges, and does not pass.
15. The outcome figures of the top-level cases that restart a band or start over stale rings were written for the 4-tap window. They were set from the 8-tap window's rule (191 of 200 valid spectra after a restart, 151 in stale_start) after those cases had run bit-exact against the model and failed only the old figures, so the new figures were checked against one run each (`runs/top`).
16. The two-unit top-level testbench is not run at full length. At full size it simulates 1,637 to 2,381 proc cycles a second on one thread, and three threads were slower still (`runs/rates`), so one station second with its start-up second would take 19 to 27 hours. The stated rates are shown by the rate bench instead, whose full-length run is at commit 603ecb0 with the 4-tap engines and the earlier SRAM outputs; at the current RTL only its short second (`--quick`) has run. The bench leaves out the ADC capture and front end, the phase-calibration extractors, the correlators, the fit, the control unit, port 1 and the second unit, returns the unit's own frames as the remote stream and keeps the delay model at zero.
17. The droop compensator taps fitted for a sixth-order CIC (model only, `--cic-order 6`) leave a ripple of 0.964 to 1.027 over 0 to 0.375 of the channel rate, against 0.972 to 1.017 for the fifth order, because seven taps cannot follow the deeper droop. The test that asks for the fifth-order ripple is kept as an expected failure, and the ripple's effect on the 2-bit loss has not been measured alone (`runs/delay_stats/cic6_model.md`).
18. Line coverage (99.3% at commit 6ccffac) and the gate-level smoke test (netlist of commit 4861714) have not been repeated on the 8-tap design, its new receive path and its new SRAM and RGMII I/O.
19. Unit regions (`flow/floorplan.py`, `FLOORPLAN=1`) stall nextpnr's static placer in its strict legalisation: seeds 1 and 2 of run 7 and of run 8 were stopped there after 25 to 46 minutes. The committed flow places without regions.
