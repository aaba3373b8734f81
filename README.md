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
| `make pincheck` | the pin check against the Trellis package data and the frozen table, and the flow check (`tools/flowcheck.py`) of the device, package and speed grade of every nextpnr-ecp5 command and the IDCODE of every ecppack command in the Makefile, `flow/pnr.sh` and each `flow/ooc/*/run.sh`, the forbidden options in the Makefile and the files at the top of `flow/`, and the clock frequencies of the LPF |
| `make lint` | Verilator lint of the whole RTL with `-Wall` |
| `make pytest` | model unit tests, pin-check and crossing-check tests |
| `make unit` | every unit testbench against vectors from the model, side by side |
| `make top` | the two-unit top-level testbench on every case of `tests/cases/top/ci_cases.txt`, twelve side by side |
| `make proof` | the frame FIFO free-count proof and its failing overstating run (`formal/frame_fifo`) |
| `make synth`, `make pack` | Yosys synthesis of the whole design and a nextpnr pack on the frozen pins |
| `make cdc` | the clock-crossing check of the synthesized netlist |
| `make faults` | the planted-fault check (`tests/faults/table.csv`) |

The CI stage of the release run took 501 s at commit 2a7d340 on an otherwise idle machine, synthesis included (`runs/release`). Full-size runs stay outside CI: `make pnr` places and routes on four seeds side by side (router1), `make ooc` times each unit alone, `make model` runs the Murphi models (installs rumur from Debian's packages when it is missing), `make stats` the delay-error statistics (`tools/delay_stats.py --cic-order 6` runs them with a sixth-order CIC in the model alone and writes `runs/delay_stats/cic6.md`, and `--recovery` with the power bin weights and a 64-step fringe table in the model alone and writes `runs/delay_stats/recovery_stats.md`), `make rates` the rate bench over one station second, and `make release` all of them from a clean checkout into an empty build folder through `flow/release.sh`, with the gate-level smoke test, the four-state run, every top-level case and line coverage. `tb/top/run.sh --all` runs all 35 top-level cases, the 32 of CI and three more of the dump flags (segment_late_start, segment_late_armed and adc_clock_lost, 250 to 400 s of CPU each).

Every top-level case runs each PHY receive clock at an offset from 125 MHz, in ppm: +100 on port 0 and -100 on port 1 of unit 0, the opposite on unit 1, unless the case sets its own with `rx_clocks`. rxc_step changes the offsets in mid-run. The ADC clocks keep their phase wander and no frequency offset, because they are locked to the station reference like proc_clk (`runs/top`).

The top-level runner builds each parameter set once, then runs the cases `TOP_JOBS` at a time (6 by default, 12 from `make top`), each in its own folder under `build/top/run`. A selected case fails the run when its case file or vectors are missing, its build fails, it crashes, it uses more than 400 s of CPU time per simulated second plus 120 s (`TOP_SECOND_LIMIT`) or four times that in wall time, or it ends with a mismatch or without its closing count. A case in `tests/cases/top/known_misses.txt` must fail, and fails the run if it passes. CI runs every one of the 32 cases, listed in `tests/cases/top/ci_cases.txt`, twelve side by side (`TOP_JOBS`, 12 in the Makefile): with the 24 cases of release 1.0 the top-level step took 896 s on a clean clone of an idle machine and the whole CI run 945 s (`runs/top`); with all 32 at commit 9496647, beside four nextpnr runs, 1,337 s and 1,417 s.

## Status

Release 1.0 is the RTL of commit 2a6e85b, run through `make release` on commit 2a7d340 (`runs/release`). The release 1.1 RTL is that of commit 9cd1048. It holds the interference mask and the closure measures of a39ac7a (the host-loaded mask, the power bin weights and the 64-step fringe table, the registered SRAM queue ready, the dump cut-off, the PHY setup status bits and the full-size path fixes of runs 11, 13 and 14, `runs/pnr`) and four repairs: a UDP datagram without payload no longer makes port 0 take the next datagram's payload, a domain reset waits 64 cycles from the end of its response's frame at port 1 instead of from the last payload word, `segment_late` is set in every period under a late segment, and the new flags `adc_lost_0` and `adc_lost_1` mark every period whose local samples a lost ADC clock or domain reset left invalid. `make release` ran on commit c7c940e (the RTL of 9cd1048) from an empty build folder: its CI stage, the Murphi models, the gate-level and four-state runs, the unit timing, all 35 top-level cases, the rate bench and place and route on four seeds passed, line coverage passed (99.5% of 5,157 line points, no file below 90%), and the delay statistics had computed every case but the zero-rate quasar case and 110,750 of that case's 150,250 trials by 11:03 UTC when the run was stopped unfinished, so release 1.1 is not declared (known issue 21, `runs/release`). Each figure below names the commit and run that made it. The commits after c7c940e change the documents and the run records only.

| Item | Result | Run |
|---|---|---|
| Pin and bank plan | 173 pins on 159 ports, every bank within its capacity, pin check passes and fails on each of 26 bad inputs; the pin table and the LPF are those of release 1.0 (`git diff 2a6e85b -- constraints/` is empty) | `make pincheck`, `tests/test_pincheck.py`, `runs/pnr` (runs 11, 13 and 14) |
| Model and check tests | 512 pytest tests pass and 2 are expected failures (the ecppll comparison and the sixth-order droop ripple) at 9cd1048, with the flow check's 24 tests and the statistics trial's 29 | `make pytest` (clean-clone CI at 9cd1048 and the release run of c7c940e) |
| Interference mask in the model | four-slot store, correlator gate, fit exclusion, dump version 2 (68,276 bytes); 45 tests written from the specification apart from the model code pass, and thirteen faults planted in the model are each caught | `tests/model/test_mask.py`, `tests/model/test_mask_slots.py` |
| Unit testbenches | every unit testbench bit-exact against the model in Verilator and Icarus at 9cd1048 (`make unit`); the feeder checks its late-frame and ADC-loss pulses against the model to the cycle, the control testbench the frame-tied flags and every domain bit's wait for its response, the VDIF and port 1 testbenches empty datagrams back to back with others | `make unit` |
| Interface tests | ten benches in `tb/interface` (2,998 checks): nine concurrent-request outcomes, an empty UDP datagram ahead of a data frame on port 0 and ahead of a command on port 1, and a domain reset written over port 1 with the real UDP sender, frame FIFO and MAC, whose response must leave whole before the reset; the two new benches fail on the RTL of 1d88d3e (6 of 50 and 8 of 95 checks) | `runs/interface` |
| Top-level testbench | 35 cases: the 32 of CI and three of the dump flags; every case's flag items are checked on the RTL's own dump headers as well as on the model's. All 35 bit-exact at c7c940e (2,361 s on six jobs, release run of c7c940e); the 32 of CI in the clean-clone CI run at 9cd1048 (1,169 s on twelve jobs). The five flag cases fail on the RTL of 1d88d3e | `runs/top` |
| Planted faults | F01, F03 to F10 caught at 9cd1048 in the clean-clone CI run and at c7c940e in the release run of c7c940e; F02 does not build and left the run. F10 sets grade 6 on the device line of `flow/pnr.sh`, which the earlier flow check passed | `tests/faults/table.csv`, `make faults`, `runs/flow_check` |
| Stated rates | one full station second at c7c940e: 40 of 40 checks, 2,732 s | `make rates` (release run of c7c940e) |
| Delay statistics | design chain (power weights, 64-step fringe table) at the counts that the specification fixes: quasar at zero rate 1.092 of the bound (95% 1.088 to 1.096, 150,250 trials) and at 18 kHz 1.095 (1.082 to 1.107, 14,000), masked interference case 1.099 (1.084 to 1.114, 10,000), DOR tones 0.991 and 0.955 (1,000 each), all met; the unmasked interference case reads 4.200 (1,000) and has no target. The model chain has not changed since the trials ran | `runs/delay_stats` (record at c94bb4b) |
| Synthesis | 58,648 LUTs (LUT4 and carry), 157 DP16KD, 132 MULT18X18D (all with input and output registers), 830 LUT RAMs and 53,046 flip-flops at 9cd1048 (70%, 75% and 85% of the device), against 58,664 LUTs and 52,993 flip-flops at a39ac7a | `make synth` (clean-clone CI at 9cd1048, release run of c7c940e) |
| Units out of context | four seeds each at c7c940e, every unit meeting its target on every seed: control 117.9 to 121.6 MHz and correlator 114.4 to 116.9 against 107; fit 111.4 to 114.3; one front-end band 112.6 to 124.8; local engine 158.6 to 164.4 and remote engine 152.4 to 167.0; feeder 127.7 to 132.8; port 0 117.4 to 121.8 on proc_clk; parser 128.9 to 149.8; port 1's receive and transmit units 167 MHz or more; SRAM controller 170.8 to 178.7 (proc_clk) and 149.8 to 169.1 (sram_clock) against 133 | `make ooc` (release run of c7c940e), `runs/ooc_*` |
| Full-size place and route | run 16 (c7c940e, in the release run, router1, frozen pins, no allow option): all four seeds meet every clock, setup and hold, proc_clk 93.90 (committed seed 1), 92.49, 88.43 and 87.88 MHz, every other clock with margin (sram_clock 136.37 or more, eth_tx_clk 154.27 or more); the bitstream of seed 1 packs (not committed). Run 15 (a39ac7a) met on all four seeds too, run 13 (4f69ef7) on two, run 14 (cba224d) on one, run 11 (2a3de61) on none | `runs/pnr` (run 16) |
| Hold | shown on all four seeds of run 16 with the routed clock delays and the grade read from each routed netlist: no endpoint has a negative slack (worst 0.397 ns) and none keeps less slack than its uncertainty (smallest margin 0.007 ns on every seed), after `flow/hold_place.py` moved 153 to 228 flip-flops a seed off short hops across a quadrant boundary | `runs/pnr` (run 16), `doc/clock_reset_plan.rst` |
| Clock crossings | 663 crossing endpoints in 91 listed groups at 9cd1048 (`make cdc`); on the four seeds of run 16 every routed cross-domain endpoint lies in a listed group (45 groups, 25 gray pointers), largest arrival 3.09 ns of 12.50 and largest gray-pointer bit skew 1.04 ns of 8.00 | `runs/pnr` (run 16) |
| SRAM request queues | ready registered with one entry kept for the push it cannot see, and on the two read queues a write-side register with a second entry kept; the SymbiYosys proof on the RTL passes in both forms and fails in each with the ready left up one entry too long; the Murphi queue model passes (57,121 states) and stops on overflow without the kept entry, but does not model the write-side register | `formal/request_queue.m`, `formal/sram_queue`, `runs/ooc_feeder`, `runs/murphi` |
| Murphi models | 15 of 15 runs of `formal/run.sh` at c7c940e (331 s, release run of c7c940e), the model files unchanged since d7955d1 | `runs/murphi` |
| Four-state run | no unknown control output after reset at c7c940e (400 samples, 72 s, release run of c7c940e) | `tb/top/xcheck.sh` |
| Gate-level smoke test | the netlist of c7c940e in the release run of c7c940e (870 s): the mask of 17 bins loaded over port 1, committed and applied to every bin of the opening spectra in both correlators, 8 VDIF frames and 3 responses, 13 trace lines alike between RTL and netlist; no period ends in the run, so the dump's mask fields and flags are not exercised at gate level | `runs/gate` |
| Line coverage, bitstream | 99.5% of 5,157 line points over every unit testbench, the rate bench and all 35 top-level cases at c7c940e in the release run (6,327 s), no file below 90% (lowest `quantizer.sv` 91.1%); the committed seed of run 16 packs into a bitstream with `ecppack` (not committed) | `runs/coverage`, `runs/release`, `runs/pnr` (run 16) |

A CI run of a clean clone with an empty HOME and no standard input (`bash .ci/run`, CI=true) passed every stage at commit 9cd1048, with 512 pytest tests passing and 2 expected failures, every unit testbench including the ten benches of `tb/interface`, both proofs, all 32 top-level cases bit-exact (1,169 s on twelve jobs), synthesis with every multiplier registered, the pack, the crossing check (663 endpoints in 91 groups) and the planted faults F01 and F03 to F10 caught. The CI stage of the release run passed the same stages at c7c940e in 1,989 s, with the top-level cases on six jobs (1,903 s). The commits after c7c940e change the documents and the run records only.

## Known issues

Each missed target, failing test and open item, with its reason.

1. Full-size timing meets the criterion in run 16 (c7c940e, the release run): all four seeds meet every clock, setup and hold, proc_clk 93.90 (committed seed 1), 92.49, 88.43 and 87.88 MHz (`runs/pnr`). Run 15 (a39ac7a) met on all four seeds, run 13 (4f69ef7) on seeds 1 and 4, run 14 (cba224d) on seed 3, run 11 (2a3de61) on none. The margin is 9.9% on the slowest seed, and the worst paths left are single long routes into a compare or between two multiplier blocks (port 0's receiver into its present table at 11.38 ns, the correlator's rotator at 11.27 ns and size path at 10.65 ns), so a change that moves the placement can take the margin back. router1 took 74 to 98 minutes a seed in the release run, beside its other lanes, and on seed 1 of runs 12 and 14 it did not finish.
2. Hold is checked from nextpnr's detailed timing report and the routed clock delays (`tools/hold_check.py`, with `flow/clock_delays.py` as a post-route script of `flow/pnr.sh`), because nextpnr prints no hold analysis for this device. nextpnr gives every pip of the global networks a placeholder delay of 50 ps, so the check counts the placeholder delay of the clock pips that launch and capture do not share as the uncertainty of the skew. That is a rule of the check, not a data-sheet figure, because the data sheet's switching characteristics could not be retrieved. Under that rule hold is shown on every seed of run 15, after `flow/hold_place.py` moved the flops of short direct hops across a quadrant boundary, but the smallest margins are 0.007 ns on three seeds, on hops through one LUT that the script does not move (0.507 ns against 0.500 ns). A real skew between two quadrant networks larger than the rule allows would fail those hops first. The script moves flops by distance, not by timing, and left 11 to 32 hops a seed that it could not clear, none of them below its uncertainty after routing. Crossings from another clock source are compared as if both sources switched together and fail only on a negative slack. The delay-line controls of the input delays (36 endpoints) and the pad inputs and outputs are not checked.
3. The quasar delay statistic at zero rate meets 1.10 at 1.092 of the bound (95% 1.088 to 1.096) over the 150,250 trials that the specification fixes (`runs/delay_stats`, record of commit c94bb4b). The count follows the rule that puts 1.10 two standard errors above the expected 1.096. The trials ran as saved chunks over several sessions, and an empty build folder computes them again from the first, about 22.5 process-hours, 2.8 hours on eight processes of this machine (`runs/delay_stats/trial_speed.md`). The loss audit on the design chain (`runs/delay_stats/loss_audit.md`, `attempts.md`) finds three measures for the two remaining losses, none in the model chain or the RTL: a comb replica taken off each channel ahead of the quantizer from the phase-calibration fold bins (RMS ratio 0.9951, about 4 DP16KD and 300 to 500 LUTs), the calibration taken from all eight comb tones (0.9975, about 200 LUTs and 3,600 fit cycles) and host-set channel weights in the fit (0.9980, about 40 LUTs and a register). With all three the expected figures become 1.086 at zero rate, 1.077 at 18 kHz and 1.092 masked, which need 12,250, 10,000 and 37,500 trials by the rule.
4. The masked interference case meets 1.10 at 1.099 (1.084 to 1.114, 10,000 trials), but its expected figure is 1.102, so no trial count meets the two-standard-error rule, and its count stays at 10,000 (specification, Delay error). The eight bins it leaves out carry the full alias share while the bound counts them as average bins, a loss of 0.55%. The noise-only check of the 2-bit efficiency of the bins left in passed at 1.95 standard errors (0.7900 against 0.7857), and a finer single-station measurement puts the model's efficiency 0.6% above the formula, so the bound is about 0.6% generous and a longer check would likely fail it. The 18 kHz quasar case meets 1.10 at 1.095 (1.082 to 1.107) over its 14,000 trials, with less margin than the rule intends, because its last 4,000 trials read 1.113 alone. The expected figures that set the counts come from the first trials of each case, so those cases are not independent of their counts.
5. Estimates: the whole design is 58,664 LUTs at commit a39ac7a (58,662 at 4f69ef7, 58,875 at 2a3de61, 58,359 in release 1.0) against an estimate of 57,500 (the requirements' 53,500 with the architecture's two rows of additions), 157 DP16KD against about 177 (the plan adds 2 to 4 for the mask) and 132 multipliers against 148 (`runs/synth`). The four 8-tap engines take about 14,600 LUTs, 76 DP16KD and 80 MULT18X18D against the requirements' filter-bank estimate of 14,400 LUTs, 56 RAMs and 64 multipliers, because the quasar delay target needs eight taps (`runs/delay_stats/attempts.md`): the seven-frame histories, the two-port copies of the local partial-sum table and the remote coefficient ROM take the added block RAMs, and the remote engines' eight more taps the multipliers. Inside the design the group-delay fit uses about 7,500 LUTs against 3,000 (its multiplier, divider and CORDIC datapath and sequencer, with the mask in block RAM and the settings in LUT RAM), the control unit 4,480 against 1,500 and the Ethernet ports 6,200 against 4,400. No unit was cut or padded to meet an estimate.
6. The RGMII receive budget closes (0.4/0.4 ns) only through the PHYs' RX_CLK pad skew, which each port writes over MDIO 1 ms after every proc reset and every host PHY reset, reads back, and writes again until the read-back matches, at most eight times (`doc/io_timing.rst`, `runs/io`). The pad skew step of 0.06 ns, the PHY strap address 1 and the 1 ms wait are assumed and must be checked against the PHY data sheet and the board. A PHY that resets itself, for example on a supply dip, keeps its default until the next proc or host PHY reset, and its port receives corrupt frames meanwhile. After eight sequences without a match the port gives up and sets its status bit, which the next dump carries as a flag; on port 1 the host may still not reach the unit to read it. The top-level testbench runs with a wait of 8,000 cycles (100 us) and a PHY that ignores MDIO for 50 us after power-up and after its reset, not with the production 1 ms. The repeat after a wrong read-back and the rewrite after a host PHY reset are covered by the port 1 testbench only. A host procedure alone cannot set the skew, because port 1 carries the commands that would set it.
7. The SRAM interface rests on a two-cycle latency of the ECP5 ODDRX1F, to which the DQ output enable (two more sram_clk flops) and `READ_LATENCY` 6 are matched. The data sheet does not give this latency. It is taken from public reports of the vendor's simulation model and from an open-source project that matched it on hardware (`doc/io_timing.rst`), and the one-cycle latency of the IDDRX1F rests on the project's own model. Both must be confirmed on the board. Write-to-read turns clear by tLZC - s = 1.0 ns, because DQ is released on the rising edge at which the SRAM samples the write data and the data change in the second half of an ODDRX1F (`runs/io`). The hold of the last write of a run then rests on the undriven DQ net keeping its level for up to 1.0 ns, so the board must not put parallel termination on DQ. tLZC is taken equal to tOH, and the clock-to-output time of an ODDRX1F equal to that of an SDR output register. The read-to-write turn needs the controller's idle cycle (6.5 ns with it, -3.5 ns without). The Murphi reset run keeps the read-latency-4 return path to finish within five minutes (`runs/murphi`).
8. The ECP5 I/O figures of every budget are assumed, because the data sheet's table could not be retrieved; they must be checked before the board is built.
9. ecppll does not reproduce the PLL_A plan (it fixes its VCO for CLKOP alone and gives 112 MHz on CLKOS); the plan is legal by the data-sheet ranges, and the comparison is kept as an expected failure in `tests/test_pincheck.py`.
10. nextpnr applies no DRIVE setting on 2.5 V banks, so every output keeps its default drive.
11. The global networks no longer depend on nextpnr's buffer order: the flow inserts one DCCA per clock and puts the four block RAM clocks on buffers that come among the first eight both in a fresh run's walk and in the walk of a design read back from its file, which runs in reverse order of cell names (`flow/clock_networks.py`, `flow/clock_order.py`, `doc/clock_reset_plan.rst`). `tests/test_clock_order.py` shows it on a ten-clock design. The rule rests on nextpnr 0.11's allocation and on these two walk orders; a tool version that walks the buffers in another order can still leave a clock off, which the report then fails.
12. CI's time with the 32 top-level cases is given by the clean-clone run in the CI paragraph; under load the top-level step grows fastest, because its twelve jobs share the cores with synthesis and the unit testbenches. The eight mask cases add about 2,400 s of CPU to the 7,100 s of the other 24.
13. The apt-get branch of `.ci/run` has not run in its final form, because python3 and python3-venv are installed on the machines that ran it. The Python search was run on a clean clone with an empty HOME and no standard input, with the path finding the 3.11 interpreter first, with it left off the path (3.13 found), and with every candidate broken (the script stops with its message). The apt-get branch of `formal/run.sh` ran once, on the replacement machine, and installed rumur.
14. The outcome figures of the top-level cases that restart a band or start over stale rings were written for the 4-tap window. They were set from the 8-tap window's rule (191 of 200 valid spectra after a restart, 151 in stale_start) after those cases had run bit-exact against the model and failed only the old figures. They have passed with the new figures at commit 419fbf4 and in the release run.
15. The two-unit top-level testbench is not run at full length. At full size it simulates 1,637 to 2,381 proc cycles a second on one thread (`runs/rates`), so one station second with its start-up second would take 19 to 27 hours. The stated rates are shown by the rate bench instead, over one full station second at the release commit. The bench leaves out the ADC capture and front end, the phase-calibration extractors, the correlators, the fit, the control unit, port 1 and the second unit, returns the unit's own frames as the remote stream and keeps the delay model at zero.
16. The droop compensator taps fitted for a sixth-order CIC (model only, `--cic-order 6`) leave a ripple of 0.964 to 1.027 over 0 to 0.375 of the channel rate, against 0.972 to 1.017 for the fifth order, because seven taps cannot follow the deeper droop. The test that asks for the fifth-order ripple is kept as an expected failure, and the ripple's effect on the 2-bit loss has not been measured alone (`runs/delay_stats/cic6_model.md`).
17. Unit regions (`flow/floorplan.py`, `FLOORPLAN=1`) stall nextpnr's static placer in its strict legalisation: seeds 1 and 2 of run 7 and of run 8 were stopped there after 25 to 46 minutes. Partial sets place and route: the two band back ends alone and the fit alone on seed 1 of run 9 reach 71.5 and 71.3 MHz on proc_clk against 83.47 MHz without regions, both limited by an SRAM request queue's full flag running combinationally into port 0 across the die, a path that the registered ready of release 1.1 removes. Regions were not tried on the release 1.1 RTL. The committed flow places without regions (`doc/floorplan.rst`, `runs/pnr`).
18. A dump is cut off only while the port 1 transmitter stops taking bytes, because a port without link discards its queue, so a lost link never holds a dump. The top-level dump_cutoff case holds the transmitter and sees one whole segment leave before the cut; a cut in the middle of a segment, which discards the datagram through `tx_abort`, is covered by the control and port 1 testbenches only. The exact-cycle mask cases release a held command a fixed 540 cycles before its commit must execute, and that constant must be measured again when the command path changes; the testbench fails when it is off.
19. The interface tests (`runs/interface`) leave these open: a two-word status register (`adc_align_tap`) read while it changes can mix an old low word with a new high word, as the interface allows; the control and Ethernet counter banks merge a second event of one counter that arrives while the first is still queued, which loses a count but was not reached at the real event rates (read from the RTL, not tested); the host-requests bench uses a stand-in correlator and fit and has no receive path, so a command sent to a new `ctrl_ip` is not tested; the MDIO cases rest on the project's PHY model, not checked against a PHY data sheet.
20. The calibration pair copy is kept only if both records stay held for its 514 cycles, and a discarded copy keeps the stored pair in a third buffer. The one-bit break check is not exercised by the fit testbench, which writes a record at the rate the copy reads it, so a torn copy cannot happen there; it passes with and without the flag. The model's timing-dependence margins for pairs (1,000 cycles of a boundary, 9,000 cycles between the swap and `fit_start`) are estimates.
21. `make release` ran on commit c7c940e from an empty build folder, beginning at 08:16 UTC (`runs/release`). Its CI stage, the Murphi models, the gate-level and four-state runs, the unit timing, all 35 top-level cases, the rate bench and place and route on four seeds passed. Line coverage passed (99.5% of 5,157 line points). The delay statistics were still running when the run was stopped unfinished at the end of its time, so release 1.1 is not declared. The statistics had every case but the zero-rate quasar case complete, and that case had 112,250 of its 150,250 trials; with the faster trial (`runs/delay_stats/trial_speed.md`) the whole statistics lane needs about 3.3 hours beside the other lanes on this machine, so the whole release takes about 3.5 hours and fits when it starts early in a session. The release 1.0 run on commit 2a7d340 passed every lane except place and route and the statistics.
22. The simulation model of PLL_A in `rtl/io/pll_a.sv` puts the edges of proc_clk half a period (6.25 ns) off the reference, while the netlist's PLL model aligns them, so an RTL testbench whose result depends on the phase of proc_clk against the reference sees a phase that the device does not have. The gate-level smoke test moves the band 0 ADC clock edge so that both runs fill the crossing FIFO alike (`runs/gate`); the model was not changed. In that test an unchecked progress count of frames begun reads 24 and 10 in the RTL against 8 and 3 in the netlist, which was not examined.
23. `tools/sta_paths.py` lists every setup endpoint from the SDF that nextpnr writes, with the second half of every carry slice taken as nextpnr's analysis takes it (the SDF gives it the whole slice's carry delays). With that rule its worst path equals nextpnr's Fmax on all seven clocks of the four seeds of run 11 and on seeds 1 and 2 of run 15, but it reads higher on seed 4 of run 13 (88.68 against 88.41 MHz) and on seeds 3 and 4 of run 15 (89.81 against 89.25 and 86.37 against 85.59 MHz). The difference was not traced; the flow's verdict takes nextpnr's figure and the listing's, and either failing fails the committed seed.
24. Port 1's receive clock missed 125 MHz at full size on seed 3 of run 13 (121.43 MHz) and out of context on seeds 2 and 3 (117.9 and 111.6 MHz). With the length flag and the last word loaded whatever the FCS decision it reaches 170.0 to 174.2 MHz out of context (`runs/ooc_eth`) and 170.30 to 193.05 MHz on the four seeds of run 15. The receive MAC now loads its FIFO word and offset for a bad frame too, which the FIFO ignores without its write enable; no check covers that change.
25. The registered flags of the path fixes carry simulation checks against the decodes they replace. The handshake checks run in Verilator only, because yosys-slang rejects `$fatal` in the Ethernet unit runs out of context. The unit testbenches now catch four one-cycle faults that only those checks or a cycle trace caught before, each seen failing in a scratch copy with the check removed while the earlier bench passed it. `tb/eth` offers three 1,472-byte datagrams back to back and aborts one whose last byte is not taken in the cycle that the transmit FIFO's registered free count gives, so a free count one cycle stale in port 1's sender loses a frame and its count. `tb/control` cuts a dump in the last word of its last segment and starts the next dump at once, and a last-segment flag left set by the cut sends one segment of that dump instead of 48. `tb/timebase` starts with the PPS edge in the cycle of the start input, one cycle after it and one cycle before it, and a start taken a cycle late fails it. `tb/frontend`'s band case checks the cycle of every channel word (31 cycles after its last ADC cycle), threshold change and `pcal_ready`. No document states the front end's latency, so these figures are those of the RTL at d7955d1, and the feeder testbench still feeds its words 25 cycles after the last ADC cycle. `tb/feeder` gains a stall case in which the read queues refuse requests for a while and the requests they hold are still served. It checks the lost samples against the model, no read miss and every remote read by n_(F+1) - 10. A read queue that stays full because its requests are not served is outside the specification's bound and is not tested. The top-level dump_cutoff case still does not catch a stale free count. The period marker now takes a new second from the lowest bit of the tag's second, so it rests on consecutive spectra stepping by at most one second, as the feeder's frames do. The droop history needs its 50-cycle clear between runs, which the start's host command and PPS always give.
26. The feeder's registered read issue grew the feeder by 98 LUT4 against 25 flip-flops, more logic than registers, because each distance flag is computed for every outcome of the issue. Its check that no remote read is issued for a closed slot has fired only in a planted run with the testbench's ready held low at the end of each frame, because no committed case makes reads lag to the end of a slot. `tb/sram` would not catch an overfill of the staged read queues; only the proof in `formal/sram_queue` does, and the Murphi queue model has no write-side register. The read margins left by the extra cycle (16 cycles local and 21 remote at the longest round trip of the saturated SRAM testbench) are given in the specification.
27. The registered multipliers start their registers at zero through GSR, as the fabric flip-flops start, which was not confirmed in the vendor documentation. In the mixers and twiddles a block RAM read now goes straight into the multiplier's B register, so the RAM's clock-to-output and the route share one cycle (up to 6.15 ns out of context), and the rotator's phase path starts at a block output. The crossing check treats a block with only some registers as fully clocked; no such block exists in the design. The hold figures of the block inputs were checked only on the one-multiplier test case.
28. Port 0's skid register in front of its parser and the status samples of the control unit have no checks of their own beyond the unit and top-level testbenches and the status select's simulation check. The period marker's length check fires only while a tag is read. The Ethernet checks run in Verilator only.
29. The clock monitors clear their synchronizer history to 0 at a proc reset. A clock that has stopped with its heartbeat level high therefore shows a false edge after a proc reset, so `clock_lost` clears for about 255 cycles and `clock_restart_count` counts a restart that did not happen (read from the RTL of `rtl/top/clock_monitor.sv`, not tested). Loading the history from the synchronized level, as the PPS edge detector does, would remove it; it is not made.
30. Port 0 counts several one-cycle drop pulses in the one `frames_other` input, and the counter bank merges events of one counter in one cycle, so a drop from the MAC side (oversize, overflow, link down) in the same proc cycle as a parser or receiver drop counts once (read from the RTL, not reached in a test). The new `udp_empty` pulse cannot meet the parser's or receiver's own pulses. Port 1's unit testbench checks its counters only after its proc reset, so the counts of the first part of its stream are not checked.
31. The response watch of a domain reset is tested at the pins for the eth_tx and proc bits, on an idle port and behind a dump segment (`tb_reset_response`), and in `tb/control` with a stand-in for port 1's busy flag for every bit, a later write and a response that never leaves. The `eth1_rx` bit, a later write and the 32,768-cycle bound are not tested with the real sender, FIFO and MAC. A hold of an earlier write still pauses only during its 64-cycle count, so it can end while a later write waits for its response, and the domain leaves reset briefly before the new hold (stated in the interface).
32. The dump takes an `adc_lost` report that arrives in the first frame of a period into the period before, which rests on the feeder's report at n_(F+1) + 89 and on the dump taking its flags about 1,330 cycles after the swap; a simulation check stops if a report comes after the flags were taken. No case reads a band-invalid word during an SRAM read miss, so the read-in-time term of `adc_lost` is not exercised. The model does not apply the rule that local samples are lost without a read when the local read index leaves the ring's range (a delay at or above the latency, outside the specification's range), and `adc_lost` follows it there. The cases segment_late_start, segment_late_armed and adc_clock_lost (250 to 400 s of CPU each) run outside CI; CI checks flags 13 and 14 through adc_clock_stop and reset_adc. The flag items on the dump of second 2 of the three ADC cases name a dump that the vectors mark optional, and unit 1's item there rests on two samples. In pps_glitch the last dump did not arrive whole before the run ended, although the model's delivery estimate puts it at cycle 716,331 of 768,000; no item names that dump, and the estimate was not examined.
33. The faster statistics trial gives the outcomes of the earlier code bit for bit on 14 sampled chunks of every case (3,450 outcomes, `runs/delay_stats/trial_speed.md`), with numpy 2.4.6 as `.ci/run` installs it; another numpy version can change the normal draws and the outcomes. `tools/loss_audit.py` keeps its own copy of the trial's signal generation, which matches the trial today.
