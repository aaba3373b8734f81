# Release runs

`make release` (`flow/release.sh`) runs `bash .ci/run` on a clean clone with an empty build folder, and then the full-size steps in six lanes side by side: place and route of four seeds, the delay statistics, the rate bench, the unit timing, the Murphi models with the gate-level and four-state runs, and the top-level cases with line coverage. Each step writes its log and its time to `build/release`.

## First attempt, commit 872036f

The run began at 01:09 UTC. Its CI stage passed in 1,616 s and `make model` in 569 s. It was stopped 11 minutes into the lanes, because a check of the interface's concurrent requests against the RTL found three outcomes that the control unit did not give (`runs/interface`). The fixes and the port 1 source-address register went into commit 2a6e85b, and the run was started again on it.

## Second attempt, commit 2a6e85b

Clone of commit 2a6e85b, begun at 01:49 UTC on the shared machine (load average 10 to 24 on 15 cores), with the sixth-order statistics run and two other model runs beside it at lower priority.

| Step | Result | Time (s) |
|---|---|---|
| `bash .ci/run` (make ci: tables, pin check, lint, 313 pytest tests passing and 2 expected failures, unit testbenches, six top-level cases, frame FIFO proof, synthesis, pack, crossing check, planted faults) | pass | 1,376 |
| `make model` (Murphi: ring 9,738,704 states, four pipeline runs, each safeguard's failing run) | pass, 12 runs | 453 |
| gate smoke test | fail, the DP16KD model had no x9 mode (`runs/gate`) | 1,462 |
| four-state run | not run by the lane, which stops at its first failure | |
| `make stats` | stopped after 1,750 of 10,000 zero-rate trials, see below | 2,637 |
| `make ooc` | pass, every unit at its target on every seed but one SRAM seed, see below | 4,581 |
| top-level cases (`tb/top/run.sh --all`, four jobs) | pass, 24 of 24 bit-exact (`runs/top`) | 4,993 |
| `make rates` | pass, 40 of 40 checks over one full station second (`runs/rates`) | 5,975 |
| `make pnr` | no result: still routing when the machine that ran it was replaced, about 4,500 s into routing, with 13,800, 36,000, 57,000 and 79,000 arcs overused on seeds 1 to 4 | |
| coverage | no result: its unit parts had passed and its top-level part was running when the machine was replaced | |
| bitstream of the committed seed | not reached | |

The run did not end: the machine that ran it was replaced, and its build folder with it, while place and route and coverage were running. The figures below come from its step logs, read before then. The synthesized netlist has 58,359 LUTs, 58,813 flip-flops, 153 DP16KD and 132 MULT18X18D (`runs/synth`).

### Gate-level step

The local engines' partial-sum tables map to DP16KD in the x9 mode, which the testbench's block RAM model did not have, and the model also read the high byte of every initialized 18-bit word from the wrong bits. Commit 01d2934 fixes the model and checks it first against a small synthesized netlist. The smoke test then passed on the release netlist with the testbench of 01d2934 and the unchanged RTL of 2a6e85b, and the four-state run passed on the same RTL (`runs/gate`). Both were run by hand beside the release run, not by its lane.

### Delay statistics

The statistics lane had two processes, and at that rate the 10,000-trial run would have taken about nine hours. It was stopped after 7 chunks of 250 zero-rate trials. Those 1,750 trials are bit for bit the trials of the recorded run at commit 028061e (`runs/delay_stats`), compared chunk by chunk on every saved outcome, so the model of 2a6e85b gives the recorded trials, but the remaining 8,250 zero-rate trials, the 18 kHz case and the DOR-tone cases were not recomputed at the release commit. The release script now gives the lane five processes.

### Unit timing

| Unit | Target (MHz) | Seeds 1 to 4 (MHz) |
|---|---|---|
| control_unit | 107 | 107.33, 116.71, 119.45, 118.68 |
| correlator | 107 | 113.64, 112.70, 116.05, 116.21 |
| fit_unit | 107 | 109.49, 109.36, 113.47, 109.22 |
| frontend band (proc_clk) | 107 | 108.8, 108.1, 112.0, 113.7 |
| pfb_engine, local | 107 | 163.75, 156.25, 160.26, 159.82 |
| pfb_engine, remote | 107 | 157.75, 159.03, 157.43, 155.38 |
| feeder | 107 | 118.8, 124.6, 117.0, 124.0 |
| local_writer | 107 | 215.3, 212.4, 227.0, 207.7 |
| eth_mac_rx, eth_mac_tx | 167 | 173.7 to 193.4, 207.6 to 220.5 |
| eth_frame_fifo, write and read clocks | 167 | 187.7 to 194.0, 174.4 to 195.2 |
| eth_rx_parse, eth_udp_tx | 107 | 144.1 to 151.4, 180.7 to 192.3 |
| vdif_receive, vdif_framer | 107 | 115.8 to 123.9, 131.0 to 140.3 |
| sram_controller, proc_clk | 133 | 143.4, 123.2 (missed), 139.5, 141.5 |
| sram_controller, sram_clock | 133 | 148.4, 140.3, 162.4, 149.4 |

The SRAM controller's script asks for 133 MHz on three of four seeds, and seed 2 misses it on proc_clk.

## Third attempt, commit 94edd2d

Clone of commit 94edd2d (the RTL of 2a6e85b with later testbench, tool and record changes) on the replacement machine, begun at 12:55 UTC on 22 December. Its CI stage passed in 484 s on the idle machine, with synthesis inside it. `make model` then failed at once because rumur was not installed on the new machine, and `formal/run.sh` only named the package. The run was stopped, and commit 2a7d340 makes the script install rumur from Debian's packages when it is missing and fail when it cannot. The install path ran once by hand (`bash formal/run.sh ring_no`, which installed rumur 2025.02.02 and passed both runs).

## Release run, commit 2a7d340

`make release` on a clone of commit 2a7d340 (the RTL of 2a6e85b) into an empty build folder, begun at 13:04:49 UTC on 22 December on the replacement machine, with other work beside it from about 14:00 (two place-and-route runs of unit regions and a statistics run at lower priority, load average 10 to 17 on 15 cores).

| Step | Result | Time (s) |
|---|---|---|
| `bash .ci/run` (tables, pin check, lint, 324 pytest tests passing and 2 expected failures, unit testbenches, six top-level cases, frame FIFO proof, synthesis, pack, crossing check with 631 endpoints in 91 groups, planted faults) | pass | 501 |
| `make model` (ring 9,738,704 states, pipeline runs, each safeguard's failing run) | pass, 12 of 12 | 299 |
| gate smoke test (block RAM model check, RTL and release netlist in Icarus) | pass, 8 VDIF frames, 1 response, 0 errors | 721 |
| four-state run | pass, 400 samples, 0 unknown control outputs | 57 |
| `make ooc` | pass, every unit at 107 MHz on four seeds; the SRAM controller's 133 MHz on three of four | 1,884 |
| top-level cases (`tb/top/run.sh --all`, four jobs) | pass, 24 of 24 bit-exact, no known miss | 2,095 |
| `make rates` | pass, 40 of 40 over one full station second | 2,260 |
| `make stats` (five processes) | fail: quasar at zero rate 1.103 of the bound against 1.10 (`delay statistics: 1 of 4 cases above 1.1`) | 3,914 |
| `make pnr` | fail: seeds 1 and 3 meet every clock, the committed seed 4 misses proc_clk at 79.70 MHz (`pnr_report: the committed seed 4 does not meet every clock`) | 5,864 |
| bitstream of the committed seed | not reached; `ecppack` packed seeds 1 and 3 inside `make pnr` | |
| coverage (`tb/coverage/run.sh`, every unit testbench, the rate bench and all 24 top-level cases) | pass, 99.5% of 4,744 line points, no file below 90% (`runs/coverage`) | 4,948 |

The run ended after 7,549 s with two of six lanes failed (`release: 2 of 6 lanes failed after 7549 s`). The statistics lane fails on the quasar target, which stays missed (README, known issues). The place-and-route lane failed only on the choice of the committed seed: seeds 1 and 3 meet every clock, setup and hold, and `tools/pnr_report.py build/pnr 1 2 3 4` on the same results exits 0 with seed 1 committed, as `flow/pnr.sh` now has it (run 9 of `runs/pnr`). The figures of every step were the same as those of the second attempt where both ran (unit timing to the hundredth of a MHz, the top-level and rate checks), and the statistics reproduce the recorded 8-tap run: 1.103 (95% 1.088 to 1.120) and 1.097 (1.082 to 1.112) in the quasar cases, 0.999 and 0.956 in the DOR-tone cases. The CI stage, the top-level cases and the rate bench took a third to a half of their time on the earlier, loaded machine.

## Release run, commit c7c940e

`make release` on a clone of commit c7c940e (the RTL of 9cd1048: release 1.1 with the four repairs) into an empty build folder, begun at 08:16:34 UTC on 24 December, with `STATS_PROCESSES=12` (at lower priority, as the script now runs the statistics) and `TOP_JOBS=6`. Nothing else ran on the machine after 08:50.

| Step | Result | Time (s) |
|---|---|---|
| `bash .ci/run` (tables, pin and flow check, lint, 512 pytest tests passing and 2 expected failures, unit testbenches, 32 top-level cases on six jobs, both proofs, synthesis, pack, crossing check with 663 endpoints in 91 groups, planted faults F01 and F03 to F10) | pass | 1,989 |
| `make model` (Murphi) | pass, 15 of 15 | 331 |
| gate smoke test (netlist of c7c940e) | pass, 8 VDIF frames, 3 responses, 0 errors, 13 trace lines alike | 870 |
| four-state run | pass, 400 samples, 0 unknown control outputs | 72 |
| `make ooc` | pass, every unit at its target on every seed (`runs/ooc_*`) | 1,771 |
| top-level cases (`tb/top/run.sh --all`, six jobs) | pass, 35 of 35 bit-exact, no known miss | 2,361 |
| `make rates` | pass, 40 of 40 over one full station second | 2,732 |
| `make pnr` | pass, all four seeds meet every clock, setup and hold (run 16, `runs/pnr`) | 6,047 |
| bitstream of the committed seed 1 | copied from `make pnr`, which packed it with `ecppack` | 0 |
| coverage (every unit testbench, the rate bench, all 35 top-level cases) | pass, 99.5% of 5,157 line points, no file below 90% (lowest `quantizer.sv` 91.1%) | 6,327 |
| `make stats` (twelve processes) | not finished: the noise-only check (0.7900 ± 0.0022 against 0.7857, as recorded), the masked and unmasked interference cases, 18 kHz, both DOR-tone cases and the comb-kept case complete, the zero-rate case at 113,750 of 150,250 trials at 11:06 UTC | |

The run was stopped unfinished at 11:06 UTC with the statistics lane running. The statistics lane took chunks of 250 trials at 0.2 to 1.9 minutes each on twelve processes, slowest while place and route, the top-level cases and the unit timing shared the cores, and about 4 to 6 chunks a minute after them; the 601 chunks of the zero-rate case need about 3.3 hours from the start of the lanes on this machine. A release that begins early enough fits it. Every other lane passed on the repaired RTL, and their figures are those of the README.
