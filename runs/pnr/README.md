# Full-size place and route

Every run places the whole design on the frozen pins of `constraints/ddor.lpf` with every clock constrained (five pad clocks in the LPF, five PLL outputs derived by nextpnr from the EHXPLLL parameters) and without an allow-fail or allow-unconstrained option, through `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`, one thread per seed, seeds side by side).

## Run 1: router1 does not converge

Netlist of `make synth` at commit 1aa3c61, seeds 1 to 4, router1. Placement took 40 minutes (22 of them simulated-annealing refinement). The design packs into 66,576 of 83,640 TRELLIS_COMB (79%), 55,960 TRELLIS_FF, 122 DP16KD, 116 MULT18X18D, 98 IOLOGIC, 36 SIOLOGIC and 10 global clock buffers.

The placer's estimate after placement:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 80 | 31.3 | 34.9 | 33.9 | 31.2 |
| sram_clock | 100 | 94.4 | 85.8 | 80.3 | 108.3 |
| eth_tx_clk | 125 | 96.5 | 100.8 | 99.9 | 91.7 |
| adc0_dco | 80 | 119.2 | 126.7 | 141.1 | 128.7 |
| adc1_dco | 80 | 131.9 | 117.5 | 101.3 | 141.3 |
| eth0_rxc | 125 | 142.1 | 144.6 | 141.0 | 130.6 |
| eth1_rxc | 125 | 138.5 | 138.0 | 167.3 | 148.8 |

router1 then ran for 50 minutes without converging. The last lines of the two seeds that were still making progress:

```
seed 1: 146000 | 23370 122566 | 553 447 | 217973 | 500.12 2798.63
seed 3: 310000 | 54833 253109 | 360 640 | 127101 |  41.88 2774.08
```

with 127,101 and 217,973 arcs still overused. Seeds 2 and 4 had stalled near 279,000 and 240,000 and were stopped first. The run was stopped; it gave no routed result. The next runs use router2, which negotiates congestion over the whole net set instead of ripping up arcs one at a time.

The proc_clk estimate of 31 to 35 MHz is far below every unit timed alone (107 MHz and above, except the control unit at 60 MHz in this netlist), so its cause lies between units. A placement-only run with a timing report was made to find it (run 1b).

## Run 1b: placement only

The same netlist and seed 1 with `--no-route` and a report, to read the critical path after placement. nextpnr 0.11.1 writes neither critical paths nor clock figures into the report of an unrouted design, so the run gave only the log's estimates, identical to run 1 seed 1. The cause was found in the netlist instead: counting the loads of every net gave a front-end clear (`!tb_running`) on 14,810 LSR inputs of both bands, the proc reset on 10,016 LSR inputs across the fit, feeder, ports and control, and a strobe-delay enable on 4,960 CE inputs of both bands. Flattening had let synthesis merge the two bands' copies into one net each.

## Run 2: router2

Seeds 1 and 2 of the run-1 netlist (commit 1aa3c61) and seeds 1 and 3 of a netlist of commit 52e6aad, which adds the pipelined control unit (107 MHz alone), all with router2. Placement again took about 40 minutes on a loaded machine. The placer's estimates for the 52e6aad netlist:

| Clock | Target (MHz) | Seed 1 | Seed 3 |
|---|---|---|---|
| proc_clk | 80 | 48.9 | 50.5 |
| sram_clock | 100 | 94.4 | 99.6 |
| eth_tx_clk | 125 | 99.0 | 96.4 |
| eth0_rxc | 125 | 129.1 | 121.4 |
| eth1_rxc | 125 | 143.4 | 148.6 |
| adc0_dco | 80 | 112.2 | 139.9 |
| adc1_dco | 80 | 170.9 | 161.2 |

The control unit's pipeline raised the proc_clk estimate from 31 to 35 MHz to 49 to 50 MHz. router2 brought the overused wires from about 100,000 to a few thousand within ten iterations and then oscillated:

```
run-1 netlist, seed 1:   iter=25 wires=1340896 overused=6631
run-1 netlist, seed 2:   iter=23 wires=1339324 overused=5902
52e6aad netlist, seed 1: iter=27 wires=1337141 overused=4390
52e6aad netlist, seed 3: iter=7  wires=1307179 overused=15038
```

The runs were stopped after about 50 minutes of routing, before the end of the working session, without a routed result, so no placement picture and no routed crossing delays exist yet. The congestion and the remaining proc_clk gap point at the same nets as run 1b. The next run uses the hierarchical netlist of `runs/synth` (commit 22bb423), in which no net is merged across units and the proc reset has one register per unit; the clear inside each band still drives 7,405 flip-flops and needs a register per channel.

## Run 3: proc_clk was never on a global network

The logs of runs 1 and 2 list ten clocks promoted to global networks but only nine routed on one: proc_clk, with 54,000 flip-flop clock pins, was missing, so the router had to build it from general interconnect. That explains the non-converging routes as much as the merged nets did. nextpnr 0.11.1 lets only networks 0 to 7 reach block RAM and multiplier clock pins, hands each clock the lowest free network whether it needs that access or not, routes the buffers it inserts in the reverse order of their promotion (so the clock with the most loads comes last), and skips a clock without a warning when no such network is left. A ten-clock test design with four block-RAM clocks reproduced it: the largest block-RAM clock was left out.

Fix (commit 25661e7): the six clocks that drive only flip-flops, LUT RAM and I/O registers (sram_clk, sram_fwd_clk, eth_txc_clk, adc0_clk, adc1_clk and the power-on counter's copy of the reference) pass through a DCCA in the RTL (`rtl/io/clock_buffer.sv`), so nextpnr promotes only the four block-RAM clocks itself and gives them networks 0 to 3. `tools/pnr_report.py` now fails a clock that was promoted but not routed on a network. On the run-2 log it reports `clock proc_clk was promoted but not routed on a global network` and fails, as does the hand-written case `tests/cases/pnr/no_global` in `tests/test_pnr_report.py`.

Netlist of commit 25661e7 (hierarchical synthesis, 38,621 LUT4, 10,417 CCU2C, 58,034 FF), seeds 1 to 4, router2. All ten clocks got a network (eth1_rxc 0, eth0_rxc 1, eth_tx_clk 2, proc_clk 3, the six buffered clocks 4 to 9). The placer's estimates:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 80 | 57.9 | 49.5 | 50.2 | 65.1 |
| sram_clock | 100 | 86.8 | 88.7 | 89.2 | 84.9 |
| eth_tx_clk | 125 | 101.2 | 114.2 | 114.9 | 78.5 |
| eth0_rxc | 125 | 161.9 | 182.0 | 132.4 | 131.5 |
| eth1_rxc | 125 | 166.9 | 170.5 | 191.2 | 169.5 |
| adc0_clk | 80 | 145.0 | 165.8 | 150.4 | 159.5 |
| adc1_clk | 80 | 125.4 | 129.1 | 174.6 | 106.3 |

The design now fills 67,927 of 83,640 TRELLIS_COMB (81%) and 57,864 TRELLIS_FF (69%). router2 again fell to a minimum and then climbed: seed 1 from 92,412 overused wires to 3,473 at iteration 20 and back to 15,556 at iteration 36, the other seeds likewise (13,500 to 24,300 at iterations 26 to 36). The runs were stopped after about 60 minutes of routing.

## Run 4: one placement, two routers

Seed 1 of the run-3 netlist was placed again with `--no-route --write` (40 minutes) and the saved placement was routed twice with `--no-pack --no-place`. On reload nextpnr keeps the DCCAs it had inserted as ordinary cells and walks them in another order, so in these two routes eth0_rxc and eth1_rxc (237 flip-flops each) were left off the global networks, and the PLL-derived clock constraints were not rebuilt (the report compares every clock with the 12 MHz default). The figures below are therefore achieved frequencies, not a verdict.

router2 with `--router2-heatmap` reached 1,987 overused wires at iteration 19 and climbed to 6,118 at iteration 38, when it was stopped. The heat maps put the overuse on the length-2 and length-6 wires (V02, H02, H06, V06) along one row of block RAM and multipliers across the die and over the filter-bank engines on the left half. The nets with the most overuse at iteration 3 were the fit unit's bin and channel selects (`fit.tap.in_bin[0]` 666, `[1]` 633, `[2]` 340, `[3]` 224, `fit.read_channel[3]` 150), a proc reset copy (142), the control unit's register write data (`control.value[5]` 121, `[8]` 116) and a band clear (110). The fit select nets belong to the 2,048-bit mask select, which the next netlist moves into block RAM.

router1 routed the same placement completely in 3,007 s (50 minutes), from 207,600 arcs left after 400 s to 0. The routed result, with the placement in `placement_run4.png`:

| Clock | Target (MHz) | Routed Fmax (MHz) |
|---|---|---|
| proc_clk | 80 | 77.60 |
| sram_clock | 100 | 127.80 |
| eth_tx_clk | 125 | 106.12 |
| eth0_rxc | 125 | 163.32 |
| eth1_rxc | 125 | 172.06 |
| adc0_clk | 80 | 177.71 |
| adc1_clk | 80 | 148.24 |
| ref_por_clk | 10 | 216.68 |

The routed proc_clk is 34% above the placer's estimate of 57.9 MHz for this seed, and only the two Ethernet paths below miss. Both start at a block RAM output without its output register (4.1 ns clock to output) and end at the same FIFO's read enable or a parser enable:

```
proc_clk, 12.89 ns (5.86 ns logic, 7.02 ns routing)
  clk-to-q  4.10  4.10 Source port1.mac.receive_fifo.memory.0.0.DOA13
  routing   1.64  5.74 Net port1.fifo_data[13] (84,22) -> (82,13)
  ... udp_last compare carry chain, three LUTs ...
  routing   1.86 12.89 Net port1.parse.udp_last_..._Z (89,11) -> (112,8)
  setup     0.00 12.89 Sink port1.parse.source_port_TRELLIS_FF_Q_13.CE
eth_tx_clk, 9.42 ns (5.42 ns logic, 4.00 ns routing)
  clk-to-q  4.26  4.26 Source port0.mac.transmit_fifo.memory.0.0.DOB16
  ... fifo_valid, tx_fifo_ready, rd_ready, fetch ...
  setup     0.26  9.42 Sink port0.mac.transmit_fifo.memory.0.0.CEB
```

The frame FIFO now loads the block RAM output into a fabric register before its consumer sees it, so the consumer's ready decision starts at a flip-flop (commit following 2796f5c). The routed crossing delays of this run (largest per clock pair) were 1.0 to 6.6 ns, every one below the period of the faster clock; they are listed in `doc/clock_reset_plan.rst`. nextpnr printed no hold analysis.

## Run 5: full flow with router1

Netlist of commit 2796f5c (fit mask and settings in RAM, PPS and receive I/O cells of the I/O budgets; 56,965 LUTs, 55,425 flip-flops), `ROUTER=router1 flow/pnr.sh 1 2` and `ROUTER=router2 flow/pnr.sh 3 4` side by side. The design filled 65,539 TRELLIS_COMB (78%) and 55,396 TRELLIS_FF (66%), and every clock got its global network in the full flow. router2 again climbed after its minimum (seed 3 from 8,006 overused wires at iteration 14, seed 4 from 4,087 at iteration 16 to 6,560 at 27) and both seeds were stopped. Both router1 seeds routed completely, in 1 h 31 min and 1 h 30 min wall time each (placement 16 and 18 minutes of annealing, routing 3,712 s and 3,524 s), with 2.7 GB each. The placement of seed 1 is in `placement_run5_seed1.png`.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| proc_clk | 80 | 67.49 | 69.13 |
| sram_clock | 100 | 132.29 | 138.73 |
| eth_tx_clk | 125 | 102.36 | 112.32 |
| eth0_rxc | 125 | 181.06 | 166.69 |
| eth1_rxc | 125 | 172.56 | 162.81 |
| adc0_clk | 80 | 173.28 | 164.74 |
| adc1_clk | 80 | 161.06 | 152.93 |
| ref_por_clk | 10 | 451.88 | 457.46 |

`tools/pnr_report.py` on these two seeds: routed, no error other than the two failing clocks, every crossing within its limit (largest 5.09 ns, adc1_clk to proc_clk), verdict not met. proc_clk and eth_tx_clk fail on the frame-FIFO paths of run 4, now in port 0:

```
proc_clk, 14.82 ns (6.05 ns logic, 8.77 ns routing)
  clk-to-q  4.10  4.10 Source port0.mac.receive_fifo.memory.0.0.DOA9
  ... udp_last compare carry chain, four LUTs ...
  setup     0.00 14.82 Sink port0.parse.udp_last_..._TRELLIS_FF_Q.CE
```

The FIFO output register of commit 4861714 was written after run 4 and is in run 6.

## Run 6: frame FIFO output registers

Netlist of commit 4861714 (56,989 LUTs, 55,565 flip-flops, the frame FIFOs' output registers added), `make pnr SEED="1 2 3 4"` with router1 on all four seeds, now the default of `flow/pnr.sh`. The same fill as run 5 (65,539 TRELLIS_COMB, 78%). Seeds 3 and 4 routed in 1 h 04 min and 1 h 21 min wall time (annealing 589 s and 860 s, routing 2,470 s and 3,217 s). Seeds 1 and 2 were still routing after 3,600 s, seed 2 at about 28,700 arcs left and slowing to 160 to 180 s per 1,000 iterations, when they were stopped to free the machine for the final CI run; they gave no result. The placement of seed 4 is in `placement_run6_seed4.png`.

| Clock | Target (MHz) | Seed 3 | Seed 4 |
|---|---|---|---|
| proc_clk | 80 | 72.17 | 79.89 |
| sram_clock | 100 | 139.94 | 141.42 |
| eth_tx_clk | 125 | 179.47 | 183.18 |
| eth0_rxc | 125 | 166.86 | 175.13 |
| eth1_rxc | 125 | 163.51 | 175.75 |
| adc0_clk | 80 | 137.21 | 165.54 |
| adc1_clk | 80 | 154.49 | 172.68 |
| ref_por_clk | 10 | 448.03 | 447.43 |

The FIFO registers took eth_tx_clk from 102 to 112 MHz in run 5 to 179 to 183 MHz. Every clock but proc_clk now meets its target on both seeds, and proc_clk misses by 17 ps on seed 4 (worst slack -17 ps in the slack histogram, 12.52 ns against 12.50). `tools/pnr_report.py build/pnr 3 4` reports both seeds routed, no error but the proc_clk line, every crossing within its limit (largest 5.99 ns, ref_por_clk to proc_clk), and fails with `the committed seed 3 does not meet every clock`.

The worst proc_clk paths of the two seeds are routing, not logic:

```
seed 4, 12.52 ns (3.13 ns logic, 9.38 ns routing)
  clk-to-q  0.40  0.40 Source port0.mac.transmit_fifo.wr_commit_TRELLIS_FF_CE_1.Q
  ... wr_free carry chain, port0.tx_free[8] ...
  ... framer arp_request compare, head_ready, five LUTs ...
  setup     0.00 12.52 Sink port0.framer.header_..._TRELLIS_FF_Q.CE
seed 3, 13.86 ns (3.82 ns logic, 10.03 ns routing)
  clk-to-q  0.40  0.40 Source fit.tap.lane_data_TRELLIS_FF_Q_6.Q
  routing   3.94  6.65 Net fit.tap.operand[20] (117,62) -> (36,58)
  logic     3.07  9.72 Source fit.tap.product[0]_..._MULT18X18D_P9.P24
  routing   4.14 13.86 Net fit.tap.product[0]_..._DI[24] (36,58) -> (100,87)
```

On seed 3 the placer put the fit tap's multiplier 81 columns from the fit unit, with 116 of the 156 multiplier sites in use, so both its input and its output cross the die in the same cycle. Which units hold the nearer sites was not checked. What limits closure is therefore the placement of a few cross-die paths in a 78% full device, not the logic depth of any unit: a register on each side of the fit tap multiplier (or a region constraint that keeps it near the fit) and a registered free count in the frame FIFO's write side, whose one-cycle-late value must then be shown never to overstate the space, are the next changes. Neither has been made or placed.

## Hold from the detailed timing report

nextpnr-ecp5 0.11.1 prints no hold summary for this device. Its analyser does carry minimum arrival times: the report that `flow/pnr.sh` writes with `--detailed-timing-report` gives, for every register endpoint, a pair of minimum and maximum arrival times from clock-to-output, cell and routing delays on the two corners of the speed-8 timing data. It names the capturing clock of each endpoint but not the launching one, and it leaves the clock network out. `tools/hold_check.py` reads that report and the routed netlist (for the cell type of each endpoint), looks up the endpoint's hold time in the Trellis timing data (`ECP5/timing/speed_8/cells.json`, the largest of its three corners) and takes the slack as minimum arrival less hold time less 0.30 ns of clock skew. The skew is assumed, not taken from a data sheet. Every arrival is checked as if launched by the same edge of the capturing clock, which is pessimistic for crossings and for paths between opposite edges. Output pads, input registers fed from their own pads (both belong to the I/O budgets) and the delay-line controls of the input delays, which have no hold figure in the timing data, are counted and listed as not checked. A report without the detailed section, an endpoint without a minimum and maximum, an unpropagated minimum, a cell missing from the netlist and an endpoint without a hold figure each fail the check.

The first pass over the two routed seeds of run 6 failed, because the delay-line controls (`MOVE`, `LOADN`, `DIRECTION` of the ADC input delays) had no figure. They are now listed as not checked. The second pass:

| Clock | Endpoints | Worst slack, seed 3 (ns) | Worst slack, seed 4 (ns) |
|---|---|---|---|
| proc_clk | 124,130 | 0.107 | 0.107 |
| sram_clock | 1,842 | 0.107 | 0.107 |
| eth_tx_clk | 791 | 0.108 | 0.107 |
| eth0_rxc, eth1_rxc | 707 each | 0.107 | 0.107 |
| adc0_clk, adc1_clk | 951 each | 0.107 | 0.107 |
| ref_por_clk | 16 | 0.241 | 0.395 |

```
proc_clk  124130 endpoints  worst slack  0.107 ns (arrival 0.639, hold 0.232) at back[0].correlate.address_pipe[0]_TRELLIS_FF_Q_38.M
not checked: 36 endpoints, delay-line controls of the input delays, which have no hold figure in the timing data
not checked: 22 endpoints on output pads, covered by the I/O budgets
not checked: 98 input registers fed from their pads, covered by the I/O budgets
```

Every clock's worst endpoint is a flip-flop fed straight from a neighbour (0.639 ns minimum arrival against 0.232 ns hold on the M input), so hold is met with 0.107 ns to spare beyond the assumed skew. A skew above 0.41 ns would fail it. The check fails on the hand-written cases of `tests/test_hold_check.py`: a path shortened to 0.45 ns, a 0.45 ns skew, a report without minimum arrivals, without its detailed section, with a cell that the netlist lacks and with an endpoint that has no hold figure.

## Checks of the report tool

`tools/pnr_report.py` fails when the committed seed does not meet every clock, when none of the other seeds does, when a log is missing, or when a crossing's routed delay exceeds the faster clock's period. It ran on the unrouted logs of runs 1 to 3, where it reported every seed as not met, and it fails the run-2 log on the missing proc_clk network.
