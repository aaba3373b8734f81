# Out-of-context timing of the Ethernet units

Each unit of the two gigabit ports was synthesized alone with `yosys synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` on seeds 1 to 4, run side by side. The MAC units were constrained at 167 MHz, a third above the 125 MHz of `eth_tx_clk` and the receive clocks, and the proc-side units at 107 MHz, a third above `proc_clk`. The run is `flow/ooc/eth/run.sh`, which fails when a unit has no report or misses its target on every seed. Tools were Yosys 0.69 and nextpnr-ecp5 0.11.1.

## Result

Achieved clock in MHz per seed and the logic cells (TRELLIS_COMB, LUT4 and carry halves) of seed 1:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | COMB | DP16KD |
|---|---|---|---|---|---|---|---|---|
| eth_mac_rx | rx | 167 | 175.4 | 168.5 | 186.4 | 190.2 | 369 | 0 |
| eth_mac_tx | eth_tx | 167 | 209.8 | 207.6 | 216.8 | 220.5 | 269 | 0 |
| eth_frame_fifo | write | 167 | 230.3 | 228.3 | 248.3 | 261.1 | 153 | 1 |
| eth_frame_fifo | read | 167 | 221.0 | 183.5 | 194.4 | 198.3 | 153 | 1 |
| eth_rx_parse | proc | 107 | 151.4 | 144.1 | 148.7 | 147.2 | 363 | 0 |
| eth_udp_tx | proc | 107 | 177.8 | 179.3 | 181.1 | 177.4 | 1,017 | 0 |
| vdif_receive | proc | 107 | 113.1 | 115.0 | 118.3 | 113.5 | 920 | 1 |
| vdif_framer | proc | 107 | 131.0 | 140.3 | 133.8 | 138.0 | 1,427 | 2 |

Every unit meets its target on all four seeds. The receive path has the least margin, 113.1 MHz on seed 1.

## Runs that failed

The first complete run missed on the UDP transmitter on every seed and on the framer on two seeds. The second, after the drop classification of the receive MAC had changed, missed on all three:

```
eth_mac_rx       clk        167.0     149.1     155.2     148.3     155.2
eth_udp_tx       clk        107.0      98.2      92.1      99.1      94.9
vdif_framer      clk        107.0     114.0     114.3     115.2     113.6
```

The receive MAC compared the byte count, formed as the position minus two, against 64 and 1,522 in the cycle that ends a frame, so a 12-bit subtract and a compare sat in front of the drop classification. The position is now compared with the limits plus two, and the FIFO decodes the gray read pointer a cycle before the free count uses it, which only understates the free space.

The UDP transmitter summed nine 16-bit terms of the IPv4 checksum and folded them in one cycle. The address part is now summed once per datagram while the payload streams in, the length and identification are added at the end of the payload, and the fold follows in the first header cycle, six cycles before word 6 needs it. The framer had the same sum in its header path and now sums the address part once and adds the identification a cycle later.

| Unit | Before, worst seed | After, worst seed |
|---|---|---|
| eth_mac_rx | 148.3 | 168.5 |
| eth_udp_tx | 88.1 | 177.4 |
| vdif_framer | 106.1 | 131.0 |

## Registered free count

The frame FIFO's free count is now a register, loaded from the write pointer of the next cycle and the read pointer as it comes out of the synchronizer, so it carries the value that the combinational decode of the registered pointers gave before and the framer's room compare starts at a flip-flop. The read pointer it uses is never ahead of the read side, so the count can understate the space but never overstate it. The change is cycle-identical: the Ethernet and VDIF unit testbenches (`bash tb/eth/run.sh`, `bash tb/vdif/run.sh`) pass bit-exact in Verilator and Icarus on it.

`formal/frame_fifo/run.sh` (`make proof`, in CI) proves with SymbiYosys (`abc pdr`, both clocks free, either reset at any time, a writer that commits no more than the count) that the count never exceeds the space the read side has left, at four words (ADDR_WIDTH 2). The logic is the same at 512 words, which the proof does not cover. The proof passes in 75 s. The same run on a count registered from the current write pointer, which overstates the space for one cycle after each commit, fails as it must:

```
frame_fifo: registered: PASS (expected PASS)
frame_fifo: overstating: FAIL (expected FAIL)
failed assertion frame_fifo_harness._witness_.check_106 at eth_frame_fifo.sv:157.7-157.66 step 12
```

The Ethernet units were timed again with `flow/ooc/eth/run.sh` on the RTL of commit 289c018, seeds one at a time on a loaded machine:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | COMB |
|---|---|---|---|---|---|---|---|
| eth_frame_fifo, before | write | 167 | 230.3 | 228.3 | 248.3 | 261.1 | 153 |
| eth_frame_fifo, after | write | 167 | 187.7 | 194.0 | 189.3 | 189.5 | 174 |
| eth_frame_fifo, before | read | 167 | 221.0 | 183.5 | 194.4 | 198.3 | 153 |
| eth_frame_fifo, after | read | 167 | 195.2 | 189.6 | 174.4 | 194.9 | 174 |
| vdif_framer, after | proc | 107 | 131.0 | 140.3 | 133.8 | 138.0 | 1,427 |
| vdif_receive, after | proc | 107 | 120.2 | 123.8 | 125.3 | 120.4 | 912 |

The write side lost about 50 MHz to the pointer sum and subtract in front of the new register and still clears 167 MHz on every seed. The other units are within a few MHz of the table above, and every unit meets its target on all four seeds.

## Paths named by release 1.0

Two of the worst `proc_clk` paths of place-and-route run 9 were in the ports. On seed 1 the port 1 receive FIFO's output register fed the parser's UDP length check (a 17-bit sum and compare against the frame length), whose result enabled the start, source and length registers of the datagram, 11.98 ns with 9.83 ns of routing. On seed 4 the priority select of port 0's counter bank ran into the clear of its pending bit and through the counter read and increment into the counter memory, 12.55 ns with 10.13 ns of routing. Three changes take the logic out of those cycles:

* The parser registers word 10 and takes the header decision in the cycle after it, from registers only, while the FIFO waits one cycle. Every frame therefore takes one cycle more in the parser, with the same decisions and payload. Word 10 is the earliest word that holds every field the decision needs.
* The UDP receiver of port 1 keeps the test for the last byte of a datagram as a register, set a cycle ahead, so its ready to the FIFO starts at a flip-flop.
* The counter bank takes the lowest pending event and clears its bit in one cycle (a decrement and two ANDs in place of the priority encoder and decoder) and increments the counter of that event in the next, so the select is a register by the time it addresses the counter memory. An event is counted one cycle later than before, and `counter_value` still follows `counter_index` by one cycle.

The whole ports were added to `flow/ooc/eth/run.sh`, because the paths run between units, and `eth_udp_rx` and `eth_counters` were added as units. The ports take the simulation branch of `rgmii_io`, whose falling-edge register stands in for the IDDRX1F cells and halves the receive clock's period for one path, so their MAC clocks are constrained at 125 MHz and judged by the MAC units' own runs at 167 MHz. The summary now fails unless every seed meets. Both runs below were made with that script, the first on the RTL of commit ebc43e8 and the second on commit 58b464e, four seeds side by side on a machine at a load average of 15 to 64:

| Unit, clock | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | COMB |
|---|---|---|---|---|---|---|
| `eth_port0`, `proc_clk` | before | 119.6 | 111.0 | 117.9 | 116.2 | 4,082 |
| `eth_port0`, `proc_clk` | after | 124.3 | 127.6 | 119.0 | 122.4 | 4,106 |
| `eth_port1`, `proc_clk` | before | 131.1 | 130.4 | 130.3 | 133.0 | 2,797 |
| `eth_port1`, `proc_clk` | after | 141.6 | 148.5 | 140.4 | 135.1 | 2,892 |
| `eth_counters` | before | 116.3 | 117.9 | 123.2 | 119.1 | 227 |
| `eth_counters` | after | 178.3 | 184.2 | 181.8 | 171.9 | 241 |
| `eth_rx_parse` | before | 151.4 | 144.1 | 148.7 | 147.2 | 363 |
| `eth_rx_parse` | after | 145.3 | 154.3 | 147.2 | 135.8 | 355 |
| `eth_udp_rx` | before | 293.3 | 300.7 | 317.3 | 311.9 | 105 |
| `eth_udp_rx` | after | 336.6 | 321.9 | 342.1 | 321.2 | 106 |

Frequencies are in MHz and the cells (TRELLIS_COMB) are those of seed 1. The units that did not change gave the same figures in both runs. Every unit meets its target on all four seeds in both runs. Before the change the worst `proc_clk` path of both ports was the counter bank:

```
eth_port0 seed 2, 9.01 ns (2.86 ns logic, 6.15 ns routing)
  frame_other pulse -> pending -> select -> counter memory read -> increment -> counters.value.0.5$DPRAM_COMB3.WD
eth_port1 seed 3, 7.67 ns (2.62 ns logic, 5.06 ns routing)
  rx_end pulse -> pending -> select -> counter memory read -> increment -> counters.value.1.7$DPRAM_COMB3.WD
```

After it, the counter bank's worst path starts at the registered select (5.82 ns on seed 4 of the unit), port 0's worst path lies in the VDIF receiver's present-bit table and port 1's in the parser's ARP decision, both inside one unit:

```
eth_port0 seed 3, 8.40 ns (2.82 ns logic, 5.59 ns routing)
  receive.frame_TRELLIS_FF_Q_8 -> receive.present.0.13$DPRAM_COMB3.WRE
eth_port1 seed 4, 7.40 ns (1.65 ns logic, 5.75 ns routing)
  parser registers -> ARP request compare -> parse.arp_mac_TRELLIS_FF_Q_37.CE
```

The parser alone lost 8 MHz on its worst seed (135.8 against 144.1), with its worst path from the new word 10 register through the payload length into `udp_last`, still 29 MHz above its target. Out of context the FIFO output register is placed next to the parser, so these runs cannot show the cross-die route of run 9. What they show is that no path from the FIFO output or from the counter select reaches those enables in one cycle any more. The port 1 and port 0 testbenches (`bash tb/eth/run.sh`, `bash tb/vdif/run.sh`) pass in Verilator and Icarus on the new RTL, including the 700-cycle bound on the table entry of every stored frame.

## Length flag and port 0 receive register

Port 1's receive clock missed 125 MHz out of context on seeds 2 and 3, and at full size on seed 3 of run 13 (121.43 MHz), on paths from the receive MAC's frame decision into the FIFO:

```
eth_port1        rx_clk       125.0     126.7     117.9     111.6     145.7  2/4   2873      2
eth_port1 rx_clk seed 3: mac.receive.state_TRELLIS_FF_Q_1_DI_LUT4_Z_1_D_CCU2C_COUT_A1_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_Q -> mac.receive_fifo.wr_published_LUT4_B_D_CCU2C_S1_S0_CCU2C_A0_S0_CCU2C_S1_3_B1_TRELLIS_FF_Q (logic 2.38 ns, routing 6.58 ns)
```

The MAC takes the minimum length from the flag of commit cba224d again, set as the position passes 65, with its Verilator check against `position >= 66`. It also loads the last word and its offset at the end of every frame, good or not, because the FIFO ignores them without the write enable. The FCS decision then drives only the write enable, the state and the drop toggles, and no clock enable of the 44 data and offset flip-flops. The check stopped `tb/eth` at 3,150 ns with the flag planted one byte early.

Port 0 puts a skid register between the receive FIFO and the parser. At full size the FIFO sits near the port's pins and the parser near the ring writer, and the FIFO's `rd_valid` ran through the parser's `udp_valid` into the VDIF receiver's enables in one cycle (11.13 to 11.32 ns on run 13 seed 1 and run 14 seed 4). Valid, data and ready now each start at a flip-flop beside the unit that uses them. The parser sees every word one cycle later. `tb/vdif` passes bit-exact on it.

Both runs used `flow/ooc/eth/run.sh` with `OOC_UNITS` set to the three units below, on d7955d1 and on the commit of the skid register:

| Unit | Clock | Target | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | COMB |
|---|---|---|---|---|---|---|---|---|
| eth_mac_rx | rx | 167 | d7955d1 | 182.2 | 193.4 | 173.7 | 190.6 | 370 |
| eth_mac_rx | rx | 167 | after | 235.9 | 256.8 | 217.7 | 234.6 | 357 |
| eth_port1 | rx_clk | 125 | d7955d1 | 126.7 | 117.9 | 111.6 | 145.7 | 2,873 |
| eth_port1 | rx_clk | 125 | after | 172.1 | 170.2 | 174.2 | 170.0 | 2,882 |
| eth_port1 | proc_clk | 107 | d7955d1 | 126.8 | 132.4 | 128.3 | 133.5 | |
| eth_port1 | proc_clk | 107 | after | 133.7 | 130.4 | 133.6 | 135.9 | |
| eth_port0 | proc_clk | 107 | d7955d1 | 121.9 | 116.0 | 118.8 | 124.1 | 4,109 |
| eth_port0 | proc_clk | 107 | after | 112.5 | 117.6 | 111.5 | 121.8 | 4,136 |
| eth_port0 | rx_clk | 125 | d7955d1 | 157.1 | 155.5 | 153.9 | 156.2 | |
| eth_port0 | rx_clk | 125 | after | 186.7 | 168.8 | 169.9 | 180.6 | |
| eth_port1 | eth_tx_clk | 125 | d7955d1 | 164.4 | 169.0 | 171.0 | 155.1 | |
| eth_port1 | eth_tx_clk | 125 | after | 149.9 | 155.4 | 154.7 | 148.5 | |

Port 1's receive clock now meets 167 MHz, a third above 125, on all four seeds. Its worst path runs from the FIFO's free count into the MAC's overflow compare, inside the MAC clock domain:

```
eth_port1 rx_clk seed 4: mac.receive_fifo.wr_free_next_CCU2C_S1_A1_LUT4_Z_C_TRELLIS_FF_Q -> mac.receive.port_up_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z_D_CCU2C_COUT_B1_TRELLIS_FF_Q (logic 2.29 ns, routing 3.59 ns)
```

Port 1's transmit clock fell by 6.6 to 16.3 MHz with no change to its logic, on paths from the transmit FIFO into the synchronizer of `port_up`, so that loss is placement alone. Port 0's proc_clk figure fell by up to 9.4 MHz on seeds 1 and 3 but stays above 107. Its worst path on every seed, before and after, lies inside the VDIF receiver, from the frame number to the write enable of the present-bit table (`receive.frame -> receive.present`), which the skid register does not touch. Out of context the FIFO and the parser are placed side by side, so these runs cannot show the cross-die route that the register removes, and the full-size gain has not been measured.

## Size against the estimate

The requirements give 4,400 LUTs and 8 RAMs for both MACs with VDIF framing. The whole ports, synthesized with `synth_ecp5 -nowidelut`, come to:

| Port | LUT4 | CCU2C | DPR16X4 | DP16KD | FF |
|---|---|---|---|---|---|
| eth_port0 | 2,671 | 389 | 48 | 5 | 2,410 |
| eth_port1 | 1,933 | 267 | 16 | 2 | 1,518 |

Counting a CCU2C and a DPR16X4 as two LUTs each, that is about 3,550 and 2,500 LUTs, 6,050 in all, 38% above the estimate. The 7 block RAMs are within the 8 of the estimate. The estimate is missed. Most of the excess is header generation: in the framer the Ethernet, IPv4 and UDP header words cost about 455 LUT4 and the VDIF header about 250, measured by synthesizing the framer with each part removed. The ports also carry ARP replies, MDIO masters, 32-bit counter banks, the duplicate-frame table copy and the generic UDP path of port 1, which the estimate may not have included. Three attempts to cut the header cost fell short. Sharing one header function between ARP replies and UDP datagrams saved about 10 LUT4 in the framer, and one multiplexer instead of two in the UDP transmitter saved 16 LUT4 there, because synthesis had already shared most of the logic. Reading the header words from a 32-word LUT RAM and overlaying the per-frame fields brought the framer from 1,146 to 838 LUT4 plus 16 DPR16X4 before the logic that fills the RAM from the configuration, which leaves a net gain of about 150 LUT4, so it was not adopted.

## Not checked

The units were timed alone, so routing across the die is not in these figures, and the crossing paths between clock domains are not constrained here. The I/O cells of `rgmii_io` and the pin timing of RGMII are outside this run. The full-device run must still report every clock of both ports.

## Empty datagram in the parser

The parser gives a datagram without payload as `udp_empty` and no start (commit 59fea09), and port 1's datagram receiver lost its length test (fb271e5). `flow/ooc/eth/run.sh` at 107 MHz, seeds 1 to 3, against 1d88d3e:

| Unit, clock | 1d88d3e (MHz) | fb271e5 (MHz) | Logic cells |
|---|---|---|---|
| `eth_rx_parse` | 145.3, 154.3, 147.2 | 135.9, 140.4, 149.8 | 355 to 416 |
| `eth_udp_rx` | 336.6, 321.9, 342.1 | 323.6, 310.8, 324.4 | 106 to 104 |
| `eth_port0`, proc_clk | 112.5, 117.6, 111.5 | 116.2, 118.2, 118.0 | 4,136 to 4,150 |
| `eth_port1`, proc_clk | 133.7, 130.4, 133.6 | 133.8, 130.2, 128.5 | 2,882 to 2,848 |

The parser's worst path after the change runs from `word10` into `payload_words`, which the change did not touch. Seed 4 was not run.
