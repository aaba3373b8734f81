# Gate-level smoke test and four-state run

## Smoke test on the netlist

`tb/gate/run.sh` writes the netlist of `make synth` (`build/synth/ddor_top.json`) as Verilog with one wire a bit, and runs `tb/gate/tb_gate.sv` on it with the production parameters. The testbench runs first on the RTL in Icarus, so a failure on the netlist cannot be a fault of the testbench. It passes when, in this order, nothing is unknown on the pins it reads and every check holds:

| Step | Check |
|---|---|
| power-on, PLL lock, reset release | a command frame on port 1 at 40 us is answered |
| command on port 1 | the response has a good FCS, the addresses of `ctrl_mac`, `ctrl_ip` and `ctrl_port`, a valid IPv4 header checksum, status `ok` for the six operations, and reads of `scratch` and `own_mac` return the written values |
| start | the command writes `start_second` (12345) and `start`, and the PPS follows 2 us after the response, 3 ns after a reference edge |
| VDIF on port 0 | four frames of each thread, each of 1,102 bytes with a good FCS, `peer_mac` and `own_mac`, `own_ip` and `peer_ip`, UDP `vdif_port` with length 1,064 and checksum 0, an identification that advances by one per datagram, seconds 12345, frame numbers from 0 in order, epoch, length 132, 8 channels, complex 2-bit, thread and `station_id`, and a payload that is not constant |

The ADCs send 12-bit noise from a linear congruential generator with the DCO centred in each bit. The PHYs send the in-band status of a 1000 Mb/s full-duplex link between frames. No SRAM is connected: pull-downs return 0 on every read, so no ring word passes its tag and the correlator path is not exercised. The ADC lane alignment is not run, and the lanes keep tap 0, which the centred data allows.

The yosys library models LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and TRELLIS_IO (read from `$(yosys-config --datdir)/ecp5` at run time). `tb/gate/ecp5_models.v` models what it leaves without behaviour, each only in the configuration that the netlist uses, and stops the run on any other:

* EHXPLLL, from its dividers and phases, locked to the measured reference with CLKOP in phase with CLKI,
* DELAYF as no delay, IDDRX1F and ODDRX1F as the RTL wrappers model them,
* MULT18X18D without registers,
* DP16KD without output registers, whose model in the installed `cells_sim.v` has ports and parameters only.

### Simulator

| Attempt | Outcome |
|---|---|
| Icarus, netlist with vector wires | elaboration unfinished after 24 CPU minutes |
| Icarus, one wire a bit (`splitnets`) | elaboration unfinished after 6 CPU minutes, in `PGenerate::elaborate_sig` of the cell models, and stopped |
| Verilator 5.046, C++ at `-O1` | about 185 source files in six units, two units in 10 minutes, stopped |
| Verilator 5.046, C++ at `-O0` | verilated in about 10 minutes and compiled in 5 on 3 jobs, 600 us simulated in 4 minutes |

The netlist therefore runs in Verilator, which is two-state, so the smoke test cannot see an unknown value on the netlist. The four-state check is the Icarus run of the RTL below. The library TRELLIS_IO tests its T input against z, which Verilator cannot compile on a port, so `tb/gate/verilator_io.v` replaces it in that build.

### Runs

The netlist was written by a `make synth` that finished while 6ccffac was HEAD. The flow does not record the commit of a netlist. `rtl/eth/eth_mac_rx.sv`, `rtl/fit/fit_tap.sv` and `rtl/fit/fit_unit.sv` changed after it, so a release must synthesize again, as `make ci` in `flow/release.sh` does.

| Run | Result | Time |
|---|---|---|
| RTL in Icarus | pass, 8 frames, 196 us simulated | 78 to 123 s |
| netlist, library DP16KD | fail, no response on port 1 before the 600 us limit | 242 s |
| netlist, DP16KD of `ecp5_models.v` | pass, 8 frames, 196 us simulated at 2.5 us/s | build 994 s, run 77 s |

The first netlist run failed because the block RAMs of the installed library have no behaviour. Every DP16KD output stayed 0, so the port 1 receive FIFO delivered nothing. The model in `ecp5_models.v` was added for it. The netlist then gave the same frames, identifications and timing as the RTL, 149.8 us from the PPS to frame 3 of both threads:

```
port 1 response of 10 words, sequence 7
start PPS at 46053000
port 0 VDIF thread 1 frame 3, second 12345, identification 7
8 VDIF frames, 1 responses, 0 errors
gate smoke test passed
```

A missing netlist (`NETLIST=/nonexistent`) stops the script with `FAIL no netlist`. The DP16KD model was checked alone on a 36-bit write and read and on its initial contents, and not on the 18-bit byte enables or the read-before-write mode beyond what the smoke test uses.

## Rerun at commit 4861714

`bash tb/gate/run.sh` on the netlist of `make synth` at commit 4861714 (buffered clocks, PPS IDDRX1F, fit settings in RAM, frame FIFO output registers), with a DCCA model added to `ecp5_models.v` (the buffer passes its clock while CE is high):

| Run | Result | Time |
|---|---|---|
| RTL in Icarus | pass | 130 s |
| netlist, DP16KD and DCCA of `ecp5_models.v` | pass, 8 VDIF frames, 1 response, 0 errors, 149.8 us from the PPS to frame 3 of both threads | write 30 s, build 752 s, run 89 s |

## Four-state run

`tb/top/xcheck.sh` runs the top alone in Icarus with the simulation sizes and checks every control output at each proc_clk edge from 30 us to 35 us after power-on, data buses only while their enable is asserted. `tb/gate/xcheck_plant.sh` runs it on an export of HEAD and on a copy whose `adc0_pdwn` comes from a flip-flop with neither reset nor initial value:

| Tree | Result |
|---|---|
| HEAD (d8669cc) | pass, 400 samples, 0 unknown control outputs |
| planted `adc0_pdwn` | fail, `FAIL adc0_pdwn is ...x at 30006000` and on every later sample |

The run has no traffic, no ADC data and no command, and it checks 5 us only, so an output that turns unknown later or under traffic is not seen.

## Release netlist, commit 2a6e85b

The release run (`runs/release`) stopped its gate-level step at a model gap: the local filter-bank engines' partial-sum tables are 2,048 x 18 read on both ports, which yosys maps to two DP16KD in the x9 mode, and `ecp5_models.v` modelled only x18 and x36.

```
netlist build 1121 s
FAIL DP16KD tb_gate.dut.back[0].engine_local.fir.planes.copy[0].table_copy.partial_sums.0.0: configuration without a model
```

Adding the mode showed a fault in the model itself. It read the high byte of each 18-bit word from bits 10 to 18 of the word's 20-bit field in INITVAL, while yosys writes the 18 bits adjacent, from bit 0 (`init_slice` in the installed `lattice/brams_map_16kd.v`, 18 bits placed at 20 i). The earlier passes did not see it, because no table whose high byte mattered to the smoke test's frames was read with that byte wrong. Commit 01d2934 reads the 18 adjacent bits, adds the x9 mode (word w is half w[0] of the 18-bit word w / 2, addressed by ADA[13:3]), and makes `tb/gate/run.sh` check the model first against a small synthesized netlist (`tb/gate/bram`): a 2,048 x 18 table read on two ports, mapped to two x9 blocks, and a 1,024 x 18 table in one x18 block, with pseudo-random contents of both signs, compared at every address.

| Block RAM check | Result |
|---|---|
| model of 01d2934 | `block RAM check passed, 2048 reads on each port` |
| the old layout (high byte from bit 10) | `FAIL block RAM check, 2048 of 2048 reads differ` |
| x9 half selected by ADA[4] instead of ADA[3] | `FAIL block RAM check, 1024 of 2048 reads differ` |

`NETLIST=<release netlist> bash tb/gate/run.sh` at 01d2934 (the RTL of 2a6e85b, unchanged) then passed on the release netlist, with the same frames and timing as the RTL:

| Run | Result | Time |
|---|---|---|
| block RAM model | pass | |
| RTL in Icarus | pass | 314 s |
| release netlist | pass, 8 VDIF frames, 1 response, 0 errors, 149.8 us from the PPS to frame 3 of both threads | write 20 s, build 920 s, run 151 s |

`bash tb/top/xcheck.sh` at the same RTL: 400 samples, 0 unknown control outputs.
