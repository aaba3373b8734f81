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
| `make top` | the two-unit top-level testbench on every case of `tests/cases/top/ci_cases.txt`, twelve side by side |
| `make proof` | the frame FIFO free-count proof and its failing overstating run (`formal/frame_fifo`) |
| `make synth`, `make pack` | Yosys synthesis of the whole design and a nextpnr pack on the frozen pins |
| `make cdc` | the clock-crossing check of the synthesized netlist |
| `make faults` | the planted-fault check (`tests/faults/table.csv`) |

The CI stage of the release run took 501 s at commit 2a7d340 on an otherwise idle machine, synthesis included (`runs/release`). Full-size runs stay outside CI: `make pnr` places and routes on four seeds side by side (router1), `make ooc` times each unit alone, `make model` runs the Murphi models (installs rumur from Debian's packages when it is missing), `make stats` the delay-error statistics (`tools/delay_stats.py --cic-order 6` runs them with a sixth-order CIC in the model alone and writes `runs/delay_stats/cic6.md`, and `--recovery` with the power bin weights and a 64-step fringe table in the model alone and writes `runs/delay_stats/recovery_stats.md`), `make rates` the rate bench over one station second, and `make release` all of them from a clean checkout into an empty build folder through `flow/release.sh`, with the gate-level smoke test, the four-state run, every top-level case and line coverage. `tb/top/run.sh --all` runs all 24 top-level cases.

Every top-level case runs each PHY receive clock at an offset from 125 MHz, in ppm: +100 on port 0 and -100 on port 1 of unit 0, the opposite on unit 1, unless the case sets its own with `rx_clocks`. rxc_step changes the offsets in mid-run. The ADC clocks keep their phase wander and no frequency offset, because they are locked to the station reference like proc_clk (`runs/top`).

The top-level runner builds each parameter set once, then runs the cases `TOP_JOBS` at a time (6 by default, 12 from `make top`), each in its own folder under `build/top/run`. A selected case fails the run when its case file or vectors are missing, its build fails, it crashes, it uses more than 400 s of CPU time per simulated second plus 120 s (`TOP_SECOND_LIMIT`) or four times that in wall time, or it ends with a mismatch or without its closing count. A case in `tests/cases/top/known_misses.txt` must fail, and fails the run if it passes. CI runs every one of the 24 cases, listed in `tests/cases/top/ci_cases.txt`, twelve side by side (`TOP_JOBS`, 12 in the Makefile): on a clean clone the top-level step took 896 s after 241 s of vectors and builds, and the whole CI run 945 s, the longest case ring_wrap with 426 s of CPU (`runs/top`).

## Status

Release 1.0 is the RTL of commit 2a6e85b, run through `make release` on commit 2a7d340, with the misses listed in the known issues. The commits after it change the committed seed of `flow/pnr.sh`, the start-up of the top-level PHY models, documents and run records. Figures are from the run records named in each row. The RTL of the image is that of commit 2a6e85b, and the release run (`make release`, `runs/release`) ran on commit 2a7d340, which adds only the rumur install of `formal/run.sh` and records to it. Rows that name an earlier commit were not repeated on the release RTL.

| Item | Result | Run |
|---|---|---|
| Pin and bank plan | 173 pins on 159 ports, every bank within its capacity, pin check passes and fails on each of 26 bad inputs | `make pincheck`, `tests/test_pincheck.py` |
| Model and check tests | 324 pytest tests pass and 2 are expected failures (the ecppll comparison and the sixth-order droop ripple) at 2a7d340 | `make pytest`, `runs/release` |
| Filter-bank prototype | 8-tap Kaiser-windowed sinc: efficiency 0.981, 53.6 dB at one bin, 54.8 dB beyond 1.5 bins, checked by the table generator against 0.980 and 50 dB and seen failing on five short prototypes | `make tables`, `runs/pfb_tests.md` |
| Unit testbenches | front end, filter bank (8 taps, with lost samples, a start and an integer delay step), correlator, feeder, SRAM controller (ODDRX1F outputs, read latency 6, no two-driver event), Ethernet ports, control, fit and time base all bit-exact against the model in Verilator and Icarus at 2a7d340 | `make unit`, `runs/release` |
| Top-level testbench | all 24 cases bit-exact with their stated outcomes in the release run (2,095 s on four jobs), with the receive clocks at +100 and -100 ppm and rxc_step changing them in mid-run; no known miss. bad_fcs also passes on the later PHY model start-up | `runs/top`, `runs/release` |
| Planted faults | F01, F03 to F07 caught (F07, a chosen mask bit-order fault in the fit tap, in 31 of 37 fits), F02 does not build and left the run | `tests/faults/table.csv`, `make faults`, `runs/fit_checks` |
| Stated rates | one full station second at the release commit (80,000,000 proc cycles, 2,260 s): 31,250 frames/s of each thread sent and received on port 0, 8,000,000 words/s on each of the four ring streams, 38,348 words in the busiest 1 ms of a line-rate burst against 40,000, 64,000,000 samples/s into each engine, no loss, drop or read miss, 40 of 40 checks | `runs/rates`, `runs/release` |
| Delay statistics | recomputed in the release run (3,914 s, five processes): quasar at zero rate 1.103 of the bound (95% 1.088 to 1.120, 10,000 trials), **missed** by 0.003; quasar at 18 kHz 1.097 (1.082 to 1.112, 10,000), met; DOR tones 0.999 and 0.956 (1,000 each), met. The same figures as the earlier 8-tap run. In the model alone, with power bin weights and a 64-step fringe table (`--recovery`), 1.096 and 1.087 on the same seeds | `runs/delay_stats`, `runs/release` |
| Synthesis | 58,359 LUTs, 153 DP16KD, 132 MULT18X18D, 58,813 flip-flops at the release RTL (70%, 74% and 85% of the device), 501 s for the whole CI stage with synthesis; the four engines 14,603 LUTs, 76 DP16KD and 80 multipliers at commit 9507af9 | `runs/synth`, `runs/release` |
| Units out of context | in the release run (1,884 s) every unit meets 107 MHz on four seeds: 8-tap engines 155.4 to 163.8 MHz, correlator 112.7 to 116.2, fit 109.2 to 113.5, control 107.3 to 119.5, front-end band 108.1 to 113.7, feeder 117.0 to 124.6; the SRAM controller's own 133 MHz target is met on three seeds and missed on seed 2 (proc_clk 123.2 MHz) | `runs/release`, `runs/ooc_*` |
| Full-size place and route | run 9, the release netlist, router1, all four seeds routed: seeds 1 and 3 meet every clock (proc_clk 83.47 and 82.20 MHz, sram_clock 127.2 and 132.9, eth_tx_clk 183.6 and 184.0, receive clocks 163.4 or more, ADC clocks 161.5 or more); seeds 2 and 4 miss proc_clk at 73.61 and 79.70 MHz. Seed 1 is the committed seed. 80% of the logic cells, 73% of the block RAMs, 84% of the multipliers | `runs/pnr`, `runs/release` |
| Hold | every seed of run 9 meets hold on every clock, worst slack 0.107 ns beyond 0.30 ns of assumed clock skew over 135,450 endpoints a seed | `runs/pnr` |
| Clock crossings | 631 crossing endpoints in 91 listed groups at 2a7d340, every one synchronized or listed with its condition (`make cdc`); on the four seeds of run 9 every routed cross-domain endpoint lies in a listed group, the largest arrival 10.73 ns of 12.50 and the largest gray-pointer bit skew 0.89 ns of 8.00 | `runs/cdc`, `runs/pnr`, `doc/clock_reset_plan.rst` |
| Frame FIFO free count | registered, proved never to overstate the space at four words with both clocks free (SymbiYosys), and the proof fails on a count registered from the current write pointer | `make proof`, `runs/ooc_eth` |
| Murphi models | in the release run: remote ring 9,738,704 states with the ring writer's `F > F_feed` check and the controller pipeline at read latency 6, no error; each safeguard's run stops on its assertion (12 of 12 as expected) | `runs/murphi`, `runs/release` |
| I/O budgets | SRAM 1.0 ns or more at every turn (ODDRX1F outputs with the two-cycle latency matched by the output enable, 0 degree forwarded clock, read latency 6), RGMII receive 0.4/0.4 ns with the RX_CLK pad skew that each port writes to its PHY and reads back, RGMII transmit at 81 degrees 0.2/0.2 ns, PPS on the falling edge 4.35/4.25 ns, all with assumed figures | `doc/io_timing.rst`, `runs/io` |
| Line coverage | 99.5% of the RTL's 4,744 line points in the release run over every unit testbench, the rate bench and all 24 top-level cases, no file below 90% (lowest `quantizer.sv` 90.2%) | `runs/coverage`, `runs/release` |
| Gate-level smoke test | the release netlist answers a port 1 command and sends eight VDIF frames like the RTL, 0 errors, after the block RAM model passes its check against a small synthesized x9 and x18 netlist (721 s in the release run) | `runs/gate`, `runs/release` |
| Four-state run | no unknown control output after reset at 2a7d340 (400 samples, 57 s in the release run); fails on a planted one | `runs/gate`, `runs/release` |
| Bitstream | `ecppack` packs seeds 1 and 3 of run 9 (not committed) | `runs/release` |

A CI run of a clean clone with an empty HOME and no standard input (`bash .ci/run`, CI=true) passed every stage at commit 7c388f2 in 1,029 s on an otherwise idle machine, with 343 pytest tests passing and 2 expected failures and all 24 top-level cases bit-exact in 975 s on twelve jobs; the commit after it changes only this paragraph. A run at commit a166428 took 945 s. An earlier run with the six cases of the former list took 749 s at commit f2ab9a6 beside other work.

## Known issues

Each missed target, failing test and open item, with its reason.

1. Full-size timing meets every clock on seeds 1 and 3 of the four seeds of the release netlist (run 9 of `runs/pnr`), and misses proc_clk on seed 4 (79.70 MHz, the committed seed when the release run began) and seed 2 (73.61 MHz). Each seed's worst path is routing across the die between or inside units that the placer spread: on seed 2 the SRAM local-read queue's full flag runs combinationally through `lr_ready` and the feeder's issue decision into its enables, 84 columns apart (13.59 ns), and on seed 4 the port 0 counter select into its clear and increment (12.55 ns). The same kind of path, an SRAM request queue's full flag into port 0, limits both routed runs with unit regions (71.5 and 71.3 MHz). A registered ready with one queue entry of slack on each SRAM request queue would cut these paths; it was not made, and the margin of the meeting seeds is 2.2 to 3.5 MHz. router1 takes 32 to 77 minutes of routing a seed, and router2 does not converge at 80% fill. Because the committed seed missed, the release run's place-and-route lane failed before copying a bitstream; the flow now commits seed 1 (`runs/release`).
2. Quasar delay statistics, zero rate, miss the 1.10 target at 1.103 of the bound (95% interval 1.088 to 1.120, 10,000 trials, release run), while the 18 kHz case meets it at 1.097 (1.082 to 1.112) and both DOR-tone cases meet theirs (`runs/delay_stats`, `runs/release`). The loss audit (`runs/delay_stats/loss_audit.md`) accounts for the excess over the budget of 1.086 within 0.3%: the droop compensator's response under alias-share weights (0.95% of the SNR), the comb tones at the quantizer (0.47%), the dithered 32-step fringe table (0.31%) and the fit (0.47%). Three measures were made (`runs/delay_stats/attempts.md`). The 8-tap filter bank took the cases from 1.122 and 1.123 to the figures above. A sixth CIC stage, in the model alone (`--cic-order 6`), gives 1.102 (1.087 to 1.118) and 1.094 over 10,000 trials per case, paired ratios 0.9990 and 0.9974 against the fifth order, so its larger droop ripple takes back most of the expected 0.5% (`runs/delay_stats/cic6.md`). Fit bin weights of alias share over the expected bin power with a 64-step fringe table, in the model alone (`--recovery`), bring the quasar cases to 1.096 (1.080 to 1.111) and 1.087 (1.073 to 1.102) on the release seeds, paired ratios 0.9929 and 0.9915 against the release run as the audit predicts (`runs/delay_stats/recovery.md`). The RTL does not have that change: it needs a 65-entry weight table in the fit tap and a 64-entry table pair in each feeder band, new top-level vectors and a new place and route, and the zero-rate interval still reaches 1.111.
3. Estimates: the whole design is 58,359 LUTs at the release commit against an estimate of 57,500 (the requirements' 53,500 with the architecture's two rows of additions), 153 DP16KD against about 174 and 132 multipliers against 148 (`runs/synth`). The four 8-tap engines take about 14,600 LUTs, 76 DP16KD and 80 MULT18X18D against the requirements' filter-bank estimate of 14,400 LUTs, 56 RAMs and 64 multipliers, because the quasar delay target needs eight taps (`runs/delay_stats/attempts.md`): the seven-frame histories, the two-port copies of the local partial-sum table and the remote coefficient ROM take the added block RAMs, and the remote engines' eight more taps the multipliers. Inside the design the group-delay fit uses about 7,400 LUTs against 3,000 (its multiplier, divider and CORDIC datapath and sequencer, with the mask in block RAM and the settings in LUT RAM), the control unit 4,127 against 1,500 and the Ethernet ports 6,150 against 4,400. No unit was cut or padded to meet an estimate.
4. The RGMII receive budget closes (0.4/0.4 ns) only through the PHYs' RX_CLK pad skew, which each port writes over MDIO 1 ms after every proc reset and every host PHY reset, reads back, and writes again until the read-back matches, at most eight times (`doc/io_timing.rst`, `runs/io`). The pad skew step of 0.06 ns, the PHY strap address 1 and the 1 ms wait are assumed and must be checked against the PHY data sheet and the board. A PHY that resets itself, for example on a supply dip, keeps its default until the next proc or host PHY reset, and its port receives corrupt frames meanwhile. After eight sequences without a match the port gives up with no status bit of its own, so the host learns of it only by reading the setting back, which on port 1 needs commands that may not get through. The top-level testbench runs with a wait of 8,000 cycles (100 us) and a PHY that ignores MDIO for 50 us after power-up and after its reset, not with the production 1 ms. The repeat after a wrong read-back and the rewrite after a host PHY reset are covered by the port 1 testbench only. A host procedure alone cannot set the skew, because port 1 carries the commands that would set it.
5. The SRAM interface rests on a two-cycle latency of the ECP5 ODDRX1F, to which the DQ output enable (two more sram_clk flops) and `READ_LATENCY` 6 are matched. The data sheet does not give this latency. It is taken from public reports of the vendor's simulation model and from an open-source project that matched it on hardware (`doc/io_timing.rst`), and the one-cycle latency of the IDDRX1F rests on the project's own model. Both must be confirmed on the board. Write-to-read turns clear by tLZC - s = 1.0 ns, because DQ is released on the rising edge at which the SRAM samples the write data and the data change in the second half of an ODDRX1F (`runs/io`). The hold of the last write of a run then rests on the undriven DQ net keeping its level for up to 1.0 ns, so the board must not put parallel termination on DQ. tLZC is taken equal to tOH, and the clock-to-output time of an ODDRX1F equal to that of an SDR output register. The read-to-write turn needs the controller's idle cycle (6.5 ns with it, -3.5 ns without). The Murphi reset run keeps the read-latency-4 return path to finish within five minutes (`runs/murphi`).
6. The ECP5 I/O figures of every budget are assumed, because the data sheet's table could not be retrieved; they must be checked before the board is built.
7. ecppll does not reproduce the PLL_A plan (it fixes its VCO for CLKOP alone and gives 112 MHz on CLKOS); the plan is legal by the data-sheet ranges, and the comparison is kept as an expected failure in `tests/test_pincheck.py`.
8. nextpnr applies no DRIVE setting on 2.5 V banks, so every output keeps its default drive.
9. Hold is checked from nextpnr's detailed timing report (`tools/hold_check.py`, called by `flow/pnr.sh`), because nextpnr prints no hold analysis for this device. The report leaves the clock network out, so the check assumes 0.30 ns of clock skew between two loads of a primary network, a figure not taken from a data sheet. Every seed of run 9 meets hold on every clock with 0.107 ns beyond that skew, so a real skew above 0.41 ns would fail it. The report does not name the launching clock of an endpoint, so every arrival is checked as if launched by the capturing clock. The delay-line controls of the ADC input delays (36 endpoints) have no hold figure in the timing data and are not checked, and pad inputs and outputs are left to the I/O budgets.
10. The global networks no longer depend on nextpnr's buffer order: the flow inserts one DCCA per clock and puts the four block RAM clocks on buffers that come among the first eight both in a fresh run's walk and in the walk of a design read back from its file, which runs in reverse order of cell names (`flow/clock_networks.py`, `flow/clock_order.py`, `doc/clock_reset_plan.rst`). `tests/test_clock_order.py` shows it on a ten-clock design. The rule rests on nextpnr 0.11's allocation and on these two walk orders; a tool version that walks the buffers in another order can still leave a clock off, which the report then fails.
11. The model forms a calibration pair as soon as both record stores hold its second, while the RTL keeps a pair only if both records stay through its 512-cycle copy. The top-level timing-dependence check does not flag a pair whose records are held together for fewer cycles. This needs the record that replaces one of the two to arrive within 6.4 us after the later of them.
12. CI's time is known from this machine only: 945 s for a clean-clone run with all 24 top-level cases on an idle machine, 749 s with six cases beside other work, and 501 s for the release run's CI stage with six cases (`runs/release`). Under load the top-level step grows fastest, because its twelve jobs share the cores with synthesis and the unit testbenches.
13. The apt-get branch of `.ci/run` has not run in its final form, because python3 and python3-venv are installed on the machines that ran it. The Python search was run on a clean clone with an empty HOME and no standard input, with the path finding the 3.11 interpreter first, with it left off the path (3.13 found), and with every candidate broken (the script stops with its message). The apt-get branch of `formal/run.sh` ran once, on the replacement machine, and installed rumur.
14. The outcome figures of the top-level cases that restart a band or start over stale rings were written for the 4-tap window. They were set from the 8-tap window's rule (191 of 200 valid spectra after a restart, 151 in stale_start) after those cases had run bit-exact against the model and failed only the old figures. They have passed with the new figures at commit 419fbf4 and in the release run.
15. The two-unit top-level testbench is not run at full length. At full size it simulates 1,637 to 2,381 proc cycles a second on one thread (`runs/rates`), so one station second with its start-up second would take 19 to 27 hours. The stated rates are shown by the rate bench instead, over one full station second at the release commit. The bench leaves out the ADC capture and front end, the phase-calibration extractors, the correlators, the fit, the control unit, port 1 and the second unit, returns the unit's own frames as the remote stream and keeps the delay model at zero.
16. The droop compensator taps fitted for a sixth-order CIC (model only, `--cic-order 6`) leave a ripple of 0.964 to 1.027 over 0 to 0.375 of the channel rate, against 0.972 to 1.017 for the fifth order, because seven taps cannot follow the deeper droop. The test that asks for the fifth-order ripple is kept as an expected failure, and the ripple's effect on the 2-bit loss has not been measured alone (`runs/delay_stats/cic6_model.md`).
17. Unit regions (`flow/floorplan.py`, `FLOORPLAN=1`) stall nextpnr's static placer in its strict legalisation: seeds 1 and 2 of run 7 and of run 8 were stopped there after 25 to 46 minutes. Partial sets place and route: the two band back ends alone and the fit alone on seed 1 of run 9 reach 71.5 and 71.3 MHz on proc_clk against 83.47 MHz without regions, both limited by an SRAM request queue's full flag running combinationally into port 0 across the die. The committed flow places without regions (`doc/floorplan.rst`, `runs/pnr`).
18. Two outcomes of the interface's concurrent-requests table are not given by the RTL and are kept as known misses of `tb/interface`: a `ctrl_port` write reaches the port 1 datagram being built, and a proc reset that cuts a host MDIO frame to device 2 in its data can leave the pad skew in the host's MMD register, because the PHY takes the setup's preamble as the rest of the cut frame and loses the setup's first write, which the read-back through the same pointer does not see. The other rows that rested on reading the RTL alone are tested there, except the older dump after an overrun, which the dump cut-off replaced (`runs/interface`).
19. When a period ends while its dump is still being sent (an overrun), the older dump completes, but the accumulator words that it sends after the swap are read from the newer period's bank, because each correlator reads its finished bank through the current bank select. Its header and fit results stay those of its own period, and only `dump_overrun` and the skipped sequence number of the newer dump show the mix, so the host must discard the older dump's accumulator words after an overrun (`doc/interface.rst`).
20. The SRAM controller's out-of-context script asks for 133 MHz on both of its clocks, and seed 2 reaches 123.2 MHz on proc_clk (`runs/release`); the other three seeds meet it. At full size the controller's request queue full flags start the worst path of seed 2 and of both region runs (item 1).
21. `make release` does not pass in one piece while the quasar target is missed, because the statistics step fails on it. The release run on commit 2a7d340 passed every other lane except place and route, which failed on the committed seed of that time (`runs/release`).
