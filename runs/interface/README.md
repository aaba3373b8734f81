# Concurrent requests against the RTL

The table "Concurrent requests" in `doc/interface.rst` was read against the RTL of commit 872036f. Every register, memory, bus master and queue that two requesters can reach in one cycle or window was listed from `rtl/`, and its outcome was read from the RTL. The table now has two parts, host requests and shared resources inside the unit, with 32 rows against 13 before. Two old rows were corrected:

* "Segment armed during a switch" allowed a write to the slot that the switch puts in force to be accepted. A slot is locked from its arm until the next switch (`control_unit.sv` lines 631 and 632), so the row now says such a write is refused.
* "Period ends during a dump" said that the older dump completes. It does, but each correlator reads its finished bank through `!active_bank` (`correlator.sv` line 237), so the accumulator words that the older dump sends after the newer period's swap come from the newer period. The row says so.

## Outcomes that the RTL does not give

Three stated outcomes fail in the control testbench. They are kept as known misses: each is reported as `MISS (known)` on every run and fails the run once it passes, so it leaves the list with its fix.

1. A domain bit written together with the proc bit is not held for `reset_hold`. `host_reset[5:0]` and `host_reset[6]` rise in the same cycle, and `host_reset[6]` resets the control unit asynchronously through `proc_async_rst` (`ddor_top.sv` line 129), which clears `hold_bits`, `holding` and `host_reset[5:0]` (`control_unit.sv` lines 555 to 557 and 644 to 646). The other domains see a pulse of a few nanoseconds on their asynchronous reset (zero width in simulation), which may or may not reset them. Case: `domain_reset` 0x44 with `reset_hold` 50.
2. The first switch after a proc reset leaves the slot unlocked for one cycle. `in_force` is set one cycle after `slot_armed` falls (`control_unit.sv` line 576), so in the cycle in which the feeder takes the slot, `slot_locked` is clear for it. A write checked in that cycle is accepted, and a `segment_phase` write to channel 2 or above then reaches the segment being loaded, because the feeder reads channel `c` in cycle `g_f + 2 + c`. Later switches are not affected, because `current_slot` and `in_force` then lock the new slot in the same cycle. Locking `armed_before & ~slot_armed` as well makes the check pass (run below).
3. A `domain_reset` write that executes in the last cycle of an earlier write's 64-cycle wait is lost with status `ok`. The wait clears `reset_pending` after the write has set it (`control_unit.sv` lines 599 and 608). It needs a second command within 64 cycles of the first response, which a host that waits for responses never sends.

## Testbench changes

`tb/control/tb_control.sv` adds two domain bits held together and released together, `adc_align` and `eth_mdio` refused while their units are busy and then taken with their fields, a dump that completes after `dump_enable` is cleared under it while the next period sends nothing and still takes a sequence number, and the three known misses. The switch case drives `slot_armed` and `current_slot` as the feeder does, in the cycle after the write is on the register bus (`dut.bus_write`). The wait case first measures the cycles from a datagram to its write and asserts that the second write lands in the last cycle of the wait. The feeder's tracking case adds two slots armed with the same start, where slot 1 must be taken. `tb/eth/tb_port1.sv` adds a host start while the pad skew setup holds the MDIO master, and a host read under way at a PHY reset, which must end before the setup and whose data the setup's read-back then replaces. Its transmit driver now inverts the destination MAC, IP address and port after the first byte of every datagram, and every frame must still match the model. A first version inverted them in the same time step as the edge that takes the first byte, raced the RTL's sampling and failed every frame. They now change at the next falling edge.

Each new check was seen to fail on a bad input, built from copies under `build/plant` with Verilator:

| Check | Bad input | Result |
|---|---|---|
| two domain bits held together | sram bit masked in `host_reset[5:0]` | `FAIL adc0 and sram held together` |
| `adc_align` and `eth_mdio` refused while busy | `action_busy` leaves out the alignment and MDIO bits | 4 failed, from `FAIL alignment refused while a sweep runs: write status` |
| dump completes after `dump_enable` is cleared | the dump engine leaves SEND when `dump_enable` falls | 7 failed, among them `FAIL dump completed after dump_enable was cleared, 3 segments` |
| proc with sram, known miss | sram bit written without the proc bit | `FAIL known miss now passes ... held 50 cycles` |
| first switch, known miss | `slot_locked` also covers `armed_before & ~slot_armed` | `FAIL known miss now passes ... returns status 5` |
| wait end, known miss | `reset_pending` keeps a write made in the last cycle | `FAIL known miss now passes ... held 50 cycles` |
| wait end alignment | second write started one cycle early | `FAIL eth1_rx reset write executed in the last cycle of the wait`, and the bit then joins the first and is held 50 cycles |
| same start in both slots (feeder, tracking case) | `slot0_later` true on a tie | 13,527 of 63,051 samples differ from the model from cycle 70,302 |
| host start during the setup, host read at a PHY reset | setup not restarted by a PHY reset | all four new checks fail with two older ones (6 failed) |
| status data after the setup | setup read-back made a write | `FAIL status data beef after the setup, its read-back expected` |
| destination taken with the first byte | header built from the live destination | 11 failed, `FAIL transmit frames 1 matched, 6 lost to resets, 12 expected` |

The host start is blocked twice in `eth_mac` (the host start is gated by `setup_running`, and the setup's own request replaces it). Weakening only the second guard (the setup yields to a host start) left the check passing, as it should.

| Run | Before | After |
|---|---|---|
| `bash tb/control/run.sh` (Verilator, Icarus) | 6,394 passed, 0 failed | 6,457 passed, 0 failed, 3 known misses, in both |
| `bash tb/eth/run.sh` (Verilator, Icarus) | 7,992 and 8,079 passed | 7,996 and 8,083 passed |
| `bash tb/feeder/run.sh` (three cases, Verilator, Icarus) | 6 passed, tracking 63,051 samples and 42 events, 0 errors | 6 passed, the same counts with the tie inside them, 0 errors |

## Not covered by any test

When this check was made, ten rows rested on reading the RTL alone. Nine of them now have directed tests in `tb/interface` (below). The tenth, the content of the older dump after an overrun, gave way to the dump cut-off of release 1.1, which the top-level case that holds port 1 off across a swap and `tb/control` test, so `tb/interface` leaves it out. The SPI refusal, the slot and fit refusals, the overrun count, the response between dump segments, the swap-cycle event, the arm at a switch, the later start of two due slots, the entry at `n_F` and the frame table queue after a reset are covered by the existing control and feeder testbenches, the ring writer guard by `runs/murphi` and the port 0 testbench, and the SRAM arbitration and one-address order by the Murphi pipeline runs and `tb/sram`.

The specification says that a write which the round robin selects in the cycle after a read "goes in the next cycle". In `sram_core.sv` (lines 97 to 110) the round robin starts again from the read queue in that next cycle, so a remote read that has become ready there is granted first and the write follows two cycles later. The waiting bounds of the Murphi runs include this, and the interface row is written to match the RTL.

## Fixes

Commit ba729d8 fixes the three outcomes above in `control_unit.sv`. The holds of bits 0 to 5 (`hold_bits`, `hold_count`, `holding` and `host_reset[5:0]`) are now registers outside the proc reset, like the proc bit's own counter, and take their request in the last cycle of the wait. `slot_locked` also covers `armed_before & ~slot_armed`. A `domain_reset` write that executes in the last cycle of a wait stays in `reset_pending` and waits for its own response. The three known misses of `tb/control` became plain checks, and `bash tb/control/run.sh` passes 6,460 checks in Verilator and in Icarus with none failing. Each was seen failing before the fix, as the known misses above.

The next commit takes the source MAC and IP address of a port 1 datagram into registers in the cycle in which the IP header checksum's address part is summed (`eth_udp_tx.sv`), so a `ctrl_ip` write during a datagram reaches the next one with a matching checksum. `bash tb/eth/run.sh` passes (7,996 and 8,083 checks). No test changes `ctrl_ip` during a datagram, because the receive filter of the port testbench compares against the same address, so this fix rests on reading the RTL.

## Directed tests of the rows read from the RTL

`tb/interface/run.sh` builds seven testbenches, each around the smallest unit that owns its outcome, and runs them in Verilator and Icarus, three at a time. `make unit` runs it with the other unit testbenches. Each testbench drives the two requests into one cycle and into the cycles around it and checks the outcome that the interface states. A run fails on a failed check, on a testbench without its result line and on a simulator that exits badly. The resets of the monitored domains are tested on the lines of `ddor_top.sv` themselves, which `tb/interface/domain_resets.py` cuts out into a wrapper on every run and fails on when one is missing.

| Row | Testbench | Unit | Requests | Outcome seen |
|---|---|---|---|---|
| Counter or status read in the cycle of its event | `tb_host_requests` | `control_unit`, with `eth_counters` behind port 1's counter index | `pps_accepted`, port 1 datagrams delivered and `second`, each read with its event in every cycle from 8 before to 8 after the command's last byte. `adc_align_tap` of ADC 1 read as two words in one command, the taps changing in each of 21 cycles. | Every read returns the value from before or after the event and the next read the value after. The first event read as before lies 0, 1 and 3 cycles after the last byte. The two words mix for 4 of the 21 cycles, always as the older low word with the newer high word. |
| `host_mac`, `host_ip` or `host_port` written during a dump | `tb_host_requests` | `control_unit` with `eth_udp_tx` | `host_ip` and `host_port` in one command during segment 3, the low word of `host_mac` during a later segment and its high word during another | Every segment goes to the destination in force at its first byte. The segments between the two `host_mac` writes carry the new low word with the old high word. Each response goes between two segments to the command's own source. |
| `ctrl_mac`, `ctrl_ip` or `ctrl_port` written | `tb_host_requests`, `tb_source_address` | `control_unit` with `eth_udp_tx`, and `eth_udp_tx` alone | All three written in one command during segment 5. In `eth_udp_tx` alone, `own_mac`, `own_ip` and the destination IP changed in each cycle from 4 before a datagram's first byte to 40 after it. | Segment 5 keeps its source MAC and IP address with a matching header checksum, and the response and every later segment leave from the new ones. A change that the registers show in the cycle in which the transmitter takes the first byte reaches the datagram, one a cycle later does not, and source and destination switch in the same cycle. The source port is a known miss (below). |
| Several `domain_reset` bits | `tb_host_requests` | `control_unit` | `reset_hold` 300, adc0 written, sram written within adc0's wait, eth0_rx written 100 cycles into their hold | adc0 and sram are asserted in the same cycle, and all three are released together 300 cycles after eth0_rx is asserted. |
| Host reset and loss of clock in one domain | `tb_domain_reset` | the heartbeats, clock monitors and `reset_sync` lines of `ddor_top` | For adc0, adc1, eth0_rx and eth1_rx: a host reset that ends during a loss, a loss that ends during a host reset, and a host reset that ends 2 cycles before to 2 cycles after the loss ends | The domain reset is asserted in every cycle in which either source is, and falls once, within three periods of its own clock after the later source ends (11.8 to 16.7 ns where the two end within two cycles of each other). |
| Start and a PPS edge together | `tb_start_pps`, `tb_host_requests` | `timebase`, `control_unit` | A PPS edge seen 3 cycles before to 3 cycles after the start input, the next edge one second later | An edge in the cycle of the start input or before it starts nothing and the edge a second later starts the run. An edge one cycle later starts it. The start input comes 32 cycles after the start write takes effect. |
| `eth_mdio_status` data and `eth_mdio` during the setup | `tb_mdio_setup` | `eth_mac`, with a clause 22 PHY model that holds registers 13 and 14 and the MMD registers and needs 32 preamble bits | The setup after a proc reset. An MMD write to device 7 cut between its frames by a PHY reset, its fourth frame offered for 50 cycles during the setup. A host frame under way at a PHY reset. An MMD write cut inside a frame by a proc reset. | The setup leaves register 13 at 0x4002 and device 2 at register 8 with the pad skew, the host start during it sends nothing, and the access started again from its first write reaches its register with the pad skew unchanged. The frame under a PHY reset is sent whole and lost on the PHY, and the frame under a proc reset is cut. One case is a known miss (below). |
| ARP requests on either port | `tb_arp` | `eth_udp_tx` (port 1), `vdif_framer` (port 0) | Two requests while a 600-byte datagram or a band 0 frame is built, with a datagram or a band 1 frame waiting. A second request in each cycle from 14 before to 3 after the commit of a reply held back by a frame. | The reply goes between the two frames and the second request gets none, then or later. A request is answered from the cycle after the port has handed over the reply's last word, which is the commit cycle on port 1 and two cycles before the commit on port 0. |
| `fit_start` during a pair copy | `tb_pair_copy` | `fit_records` | A copy that replaces a stored pair not yet taken, with `fit_start` at 21 offsets from 20 cycles before the copy starts to 600 after. A second `fit_start` during a copy after the stored pair was taken. | `fit_start` up to the cycle in which the copy starts takes the stored pair, from 1 to 513 cycles after it finds none (`cal_none`), and from 514 the new pair. A pair taken before or during the copy reads back whole, word by word, while the copy goes on. |

The interface says that the source MAC and IP address are taken "in the cycle before its first byte". `eth_udp_tx` takes them, with the checksum's address part and the destination, in its last idle cycle, which is the cycle in which the first byte is handed over. A register write that takes effect at the clock edge that begins that cycle therefore reaches the datagram. Nothing else depends on the wording.

### Known misses

Two outcomes of the interface are not given by the RTL. Each is reported as `MISS (known)` on every run and fails the run once it passes.

1. A `ctrl_port` write reaches the port 1 datagram being built. `eth_udp_tx` writes the UDP source port into the header from the live `ctrl_port` after the payload, so segment 5 left from port 50077, written during it, with the source MAC and IP address of its first byte. The row says that a datagram being built keeps its source MAC and IP address and that the change reaches the next datagram. Either the port is taken with the address, or the row states that the source port of a datagram being built may change.
2. A proc reset that cuts a host MDIO frame can leave the pad skew in another MMD register. MDC only pauses at the cut, so the PHY takes the first bits of the setup's preamble as the rest of the cut frame, and the setup's first frame is left with fewer than 32 preamble bits and lost. When the cut falls in the turnaround or data of a register 13 write, the PHY takes a register 13 write with ones in its low bits, a data access to another device, and the setup's read-back goes through the pointer that the lost frame should have set and matches. After a host access to device 2, register 4, cut in its third frame, the setup ends with register 4 holding 0x01F9 and device 2 pointing at it, against "The setup leaves registers 13 and 14 pointing at device 2, register 8". In the PHY model a cut at bits 46 to 62 of the frame does this, and cuts at bits 30 to 44 and after the last bit do not. A PHY with preamble suppression takes the setup's first frame and is not affected. A copy of `eth_mac` that sends the first write of the sequence twice passes the case.

### Planted faults

Every new check was seen failing on a fault planted in a scratch copy of the RTL (`RTL_DIR` and `BUILD` point `run.sh` at the copy, `INTERFACE_BENCHES` selects the testbench). The figures are per simulator, the same in Verilator and Icarus.

| Check | Fault | Result |
|---|---|---|
| start and PPS edge | `timebase` starts on `(armed \|\| start) && pps_edge` | 3 failed, `edge 0 cycles after the start input: running 1 after the edge` |
| pair in use during a copy | `fit_records` copies into the buffer in use | 19 failed, `pair in use read during the copy, 512 words differ` |
| `fit_start` during a copy | `fit_records` keeps the stored pair valid when a copy starts | 16 failed, `no pair (cal_none) expected, outcome 0` |
| host reset and loss of clock | eth0_rx reset without `host_reset[3]` in `ddor_top` | 5 failed, `reset low in 488 cycles in which a source was asserted` |
| host reset and loss of clock | adc1 reset from `clock_lost[1] ^ host_reset[1]` | 12 failed, `reset fell 2 times` |
| host start during the setup | both guards of `eth_mac` against a host start weakened | 1 failed, `write during the setup: 1 host frames sent, 5 setup frames` |
| setup pointer | the setup writes register 14 with 0x0009 | 15 failed, `setup leaves register 13 at 4002 and device 2 at address 0009` |
| MMD known miss | the setup sends its first write twice | `FAIL known miss now passes`, with 3 more on the frame count |
| ARP reply target | `eth_udp_tx` takes a request while a reply is pending | 8 failed, `1 replies to a request that came while a reply was pending` |
| ARP reply first, port 0 | `vdif_framer` chooses a reply after data frames | 2 failed, `data frame, reply, data frame expected, dda sent` |
| ARP reply first, port 1 | `eth_udp_tx` takes a datagram while a reply is pending | 2 failed, `datagram, reply, datagram expected, dda sent` |
| counter read at its event | `control_counters` reads 0 from a counter in its increment cycle | 2 failed, `pps_accepted read with its event 0 cycles after the command: 0, before 8, after 9` |
| port counter read at its event | `eth_counters` reads 0 from a counter being incremented | 2 failed, `port 1 datagrams delivered read with its event 1 cycles after the command: 0, before 9, after 10` |
| dump destination | `control_unit` takes the dump destination only while no dump runs | 1 failed, `44 segments not to the destination of the writes before them` |
| source during a dump | `eth_udp_tx` sums the checksum from the live `own_ip` | 1 failed, `1 datagrams not from the source in force at their first byte` (bad checksum) |
| `domain_reset` within a wait | a later write replaces the pending bits | 3 failed, `adc0 and sram held from one cycle, -1 and 9858` |
| `domain_reset` while held | a later write does not restart the hold | 1 failed, `held 160 cycles after the third write took effect, reset_hold 300` |
| source against the first byte | `eth_udp_tx` builds the header from the live `own_mac` and `own_ip` | 119 failed, `header checksum matches the source c0a8f17e` |
| source against the first byte | the checksum's address part taken in the cycle before the first byte | 1 failed, `change 0 cycles from the first byte: header checksum matches the source c0a8f17e` |
| `ctrl_port` known miss | `eth_udp_tx` takes the source port with the source address | `FAIL known miss now passes: ctrl_port written while a segment is built reaches that segment: source port 50000, 50000 before` |

### Run

| Testbench | Checks per simulator | Known misses |
|---|---|---|
| `tb_host_requests` | 492 | 1 |
| `tb_source_address` | 314 | 0 |
| `tb_start_pps` | 31 | 0 |
| `tb_pair_copy` | 100 | 0 |
| `tb_domain_reset` | 188 | 0 |
| `tb_mdio_setup` | 29 | 1 |
| `tb_arp` | 184 | 0 |

`bash tb/interface/run.sh` passes 2,676 checks in Verilator and Icarus together, none failing, with the two known misses reported in both. It took 59 s of wall time and 110 s of CPU with three jobs, on a machine at a load of 24 from other work.

### Not checked

The bench of host requests drives the dump with a stand-in correlator and fit and checks only the segments' addresses, and it has no receive path, so the rule that later commands go to the new `ctrl_ip` is not tested. The domain reset bench runs the cut-out lines of the top level, not the whole top level. The MMD outcomes rest on the PHY model, whose MMD access and 32-bit preamble follow clause 22 of IEEE 802.3 and were not compared with a PHY data sheet.

## Empty datagrams and the response of a domain reset

Two benches at the ports. `tb_empty_datagram` runs port 0 with the VDIF receiver and sends an empty UDP datagram to `vdif_port` (UDP length 8, padded to 60 bytes) 12 bytes ahead of a data frame, then 60 frames alternating 64 and 76 bytes at the least gap and one more data frame. It checks that `frames_other` rises once for each dropped datagram, that each data frame writes its 128 ring words and its table entry within 700 cycles and that `frames_bad_fcs` stays 0. On port 1 an empty datagram goes back to back with a command, which must get its own response byte for byte, with no counter moved by the empty one. `tb_reset_response` runs `eth_port1` and `control_unit` with the real UDP sender, frame FIFO and MAC, and the reset synchronizers and fan-out wired as in `ddor_top` (the nets between port 1 and the control unit are read from `ddor_top` by `port1_links.py`). A command writes `scratch` = 5 and `domain_reset` = 0x20, then 0x40, on an idle port and with the response queued behind a dump segment. The response must leave whole (every byte, the FCS, no TX_ER), the reset must rise after its last byte and within 100 proc cycles, once and in its own domain, and a repeat must get the stored response without a second reset.

| RTL | `tb_empty_datagram` | `tb_reset_response` |
|---|---|---|
| 1d88d3e | 44 passed, 6 failed | 87 passed, 8 failed |
| with the parser fix (59fea09, fb271e5) | 54 passed, 0 failed | 87 passed, 8 failed |
| with the reset wait (d50cffb, 4490e4b) | 44 passed, 6 failed | 105 passed, 0 failed |
| both | 54 passed, 0 failed | 105 passed, 0 failed |

On 1d88d3e the data frame behind the empty datagram wrote 0 of 128 ring words and no table entry, the 60 short frames raised `frames_other` by 30, and the last data frame was lost too. The eth_tx response was cut at 69 bytes with TX_ER, the proc reset came 3.1 cycles before the response's last byte, and behind a dump segment both responses were lost and the segment ahead of them cut. With both fixes the reset rises 57.7 to 58.6 proc cycles after the response's last byte. The whole `bash tb/interface/run.sh` then passed 2,998 checks (1 min 42 s, three jobs).

The port 1 part of `tb_empty_datagram` passes on 1d88d3e too, because port 1's datagram receiver already ignored a datagram of length 8. The 0x40 case on an idle port left whole on 1d88d3e in this bench and failed only on the reset's timing. Not tested at the pins: the `eth1_rx` bit (0x10), a later command that writes `domain_reset` while earlier bits wait, and the 32,768-cycle bound. `tb/control` covers each domain bit, the later write and a response that never leaves with a stand-in for port 1's busy flag. The dump in `tb_reset_response` is started by the bench pulsing the correlators' ready and the fit's done, and the reset wiring leaves out the PLL lock and clock loss sources.
