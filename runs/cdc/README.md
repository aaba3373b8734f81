# Clock-crossing check of the full design

`tools/cdc_check.py` was run on a netlist of the whole of `ddor_top` against `tools/cdc_crossings.csv`. `make synth` could not be used, because `rtl/io/sram_io.sv` instantiates `BB`, which the ECP5 cell library of yosys does not define, so elaboration stops. The netlist was therefore made from the working tree with a one-line black box for `BB` and the flow of `flow/synth.tcl` cut short before LUT mapping:

```
read_slang -D SYNTHESIS -v cells_bb.v --top ddor_top <rtl> bb_stub.sv
synth_ecp5 -nowidelut -top ddor_top -run begin:map_luts
write_json -selected dev.json
```

Flip-flops, I/O registers, block RAM and LUT RAM are mapped at that point, and the logic is left as generic gates, which the check treats like LUTs. The run took 22 minutes of synthesis and 10 s of checking. The same tree was then synthesized with the complete `synth_ecp5 -nowidelut` of `flow/synth.tcl` (21 minutes), and the check was run on that netlist too. `crossings.csv` holds every crossing endpoint found in the complete netlist, with its source flops and the list row that matched it.

## Result

Both netlists give 607 crossing endpoints on ten clocks in 88 list rows. Four fail, and all four are design faults in `rtl/eth/eth_mac_rx.sv`. From the development netlist:

```
cdc_check: logic: port0.mac.link_to_proc.meta[0] (eth0_rxc to proc_clk) from port0.mac.receive.link_bit, port0.mac.receive.status_seen: logic before the first synchronizer flop
cdc_check: logic: port0.mac.port_up_to_tx.meta (eth0_rxc to eth_tx_clk) from port0.mac.link_to_proc.in[1], port0.mac.link_to_proc.in[2], port0.mac.link_to_proc.in[3], port0.mac.receive.link_bit, port0.mac.receive.status_seen: logic before the first synchronizer flop
cdc_check: logic: port1.mac.link_to_proc.meta[0] (eth1_rxc to proc_clk) from port1.mac.receive.link_bit, port1.mac.receive.status_seen: logic before the first synchronizer flop
cdc_check: logic: port1.mac.port_up_to_tx.meta (eth1_rxc to eth_tx_clk) from port1.mac.link_to_proc.in[1], port1.mac.link_to_proc.in[2], port1.mac.link_to_proc.in[3], port1.mac.receive.link_bit, port1.mac.receive.status_seen: logic before the first synchronizer flop
cdc_check: failed, 607 crossings, 4 faults
```

`link_up` and `port_up` are combinational functions of the in-band status registers and are synchronized as they are. A glitch on `port_up` at a status change can make the transmitter discard the frame it is about to start. The fix, registering both on the receive clock, belongs to the Ethernet MAC and is not made here, so the check fails until it lands.

## Runs that failed

The first run reported 1,131 faults, nearly all of them crossings into the Ethernet parsers and transmitters from the frame FIFOs. The check gave each data pin of a DP16KD to the port of its own letter, but a 36-bit block RAM in pseudo dual port mode takes all 36 write bits on DIA and DIB for port A and returns all 36 read bits on DOA and DOB for port B. Read data on DOA was taken as clocked by the write clock. The check now gives every DI pin to the writing port and every DO pin to the reading port when both widths are 36.

The second run left 301 unlisted endpoints and two stale rows. The unlisted ones were real crossings missing from the first list: the alignment taps read through the register read port, and the SRAM FIFO words, which now go straight from LUT RAM into the command registers and the feeder. They were added as `static` and `memory` rows. The stale rows were the reset joins of the port 1 transmit FIFO, which synthesis merges with those of port 0 because they are identical.

| Run | Endpoints | Unlisted | Stale | Logic | Cause |
|---|---|---|---|---|---|
| 1 | 1,431 | 1,125 | 2 | 4 | 36-bit block RAM pins given to the wrong port |
| 2 | 607 | 301 | 2 | 4 | rows missing for the register read port and the SRAM FIFO words |
| 3 | 607 | 0 | 0 | 4 | design faults in `eth_mac_rx` |
| 4, complete netlist | 607 | 64 | 2 | 4 | the read-port register of `control.command` has lost its name after LUT mapping |
| 5, complete netlist | 607 | 0 | 0 | 4 | design faults in `eth_mac_rx` |

In the complete netlist the flip-flops of the register read port in `control.command` carry only generated names, so the two `static` rows now name the instance (`control.command.*`) rather than the register. Both netlists then agree.

## Not checked

- The netlist of `make synth` itself, which does not build while `BB` is undefined. The complete netlist above differs from it only by that black box.
- Routed delays of each crossing group. The clock and reset plan gives only the largest delay between each pair of clocks from run 4 of `runs/pnr`, an upper bound per group.
- Primary inputs. Paths from pads (PPS, MDIO, PHY interrupt, ADC SDIO) to their first flop are not crossings between clocks and are not traced.
- The conditions of `static` and `memory` rows, which the check records but cannot prove.
