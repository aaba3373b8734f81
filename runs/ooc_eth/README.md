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

## Size against the estimate

The requirements give 4,400 LUTs and 8 RAMs for both MACs with VDIF framing. The whole ports, synthesized with `synth_ecp5 -nowidelut`, come to:

| Port | LUT4 | CCU2C | DPR16X4 | DP16KD | FF |
|---|---|---|---|---|---|
| eth_port0 | 2,671 | 389 | 48 | 5 | 2,410 |
| eth_port1 | 1,933 | 267 | 16 | 2 | 1,518 |

Counting a CCU2C and a DPR16X4 as two LUTs each, that is about 3,550 and 2,500 LUTs, 6,050 in all, 38% above the estimate. The 7 block RAMs are within the 8 of the estimate. The estimate is missed. Most of the excess is header generation: in the framer the Ethernet, IPv4 and UDP header words cost about 455 LUT4 and the VDIF header about 250, measured by synthesizing the framer with each part removed. The ports also carry ARP replies, MDIO masters, 32-bit counter banks, the duplicate-frame table copy and the generic UDP path of port 1, which the estimate may not have included. Three attempts to cut the header cost fell short. Sharing one header function between ARP replies and UDP datagrams saved about 10 LUT4 in the framer, and one multiplexer instead of two in the UDP transmitter saved 16 LUT4 there, because synthesis had already shared most of the logic. Reading the header words from a 32-word LUT RAM and overlaying the per-frame fields brought the framer from 1,146 to 838 LUT4 plus 16 DPR16X4 before the logic that fills the RAM from the configuration, which leaves a net gain of about 150 LUT4, so it was not adopted.

## Not checked

The units were timed alone, so routing across the die is not in these figures, and the crossing paths between clock domains are not constrained here. The I/O cells of `rgmii_io` and the pin timing of RGMII are outside this run. The full-device run must still report every clock of both ports.
