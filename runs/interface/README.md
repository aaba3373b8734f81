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

The outcomes of these rows rest on reading the RTL alone: a counter read in the cycle of its event, `host_mac` or `host_ip` written during a dump at the control unit (the port 1 testbench covers the transmitter's side), `ctrl_ip` written while a port 1 datagram is built (the header checksum is summed from `own_ip` in the idle state and the header takes it later, `eth_udp_tx.sv` lines 73 and 79 to 81), the content of the older dump after an overrun (the control testbench's correlator model has one bank), a later `domain_reset` joining a held one, a host reset during a loss of clock, a PPS edge in the cycle of the time base start (`timebase.sv` lines 45 to 48 and 80), an MMD access of the host cut by the setup, ARP requests meeting on either port, and the pair copy against `fit_start`. The SPI refusal, the slot and fit refusals, the overrun count, the response between dump segments, the swap-cycle event, the arm at a switch, the later start of two due slots, the entry at `n_F` and the frame table queue after a reset are covered by the existing control and feeder testbenches, the ring writer guard by `runs/murphi` and the port 0 testbench, and the SRAM arbitration and one-address order by the Murphi pipeline runs and `tb/sram`.

The specification says that a write which the round robin selects in the cycle after a read "goes in the next cycle". In `sram_core.sv` (lines 97 to 110) the round robin starts again from the read queue in that next cycle, so a remote read that has become ready there is granted first and the write follows two cycles later. The waiting bounds of the Murphi runs include this, and the interface row is written to match the RTL.

## Fixes

Commit ba729d8 fixes the three outcomes above in `control_unit.sv`. The holds of bits 0 to 5 (`hold_bits`, `hold_count`, `holding` and `host_reset[5:0]`) are now registers outside the proc reset, like the proc bit's own counter, and take their request in the last cycle of the wait. `slot_locked` also covers `armed_before & ~slot_armed`. A `domain_reset` write that executes in the last cycle of a wait stays in `reset_pending` and waits for its own response. The three known misses of `tb/control` became plain checks, and `bash tb/control/run.sh` passes 6,460 checks in Verilator and in Icarus with none failing. Each was seen failing before the fix, as the known misses above.

The next commit takes the source MAC and IP address of a port 1 datagram into registers in the cycle in which the IP header checksum's address part is summed (`eth_udp_tx.sv`), so a `ctrl_ip` write during a datagram reaches the next one with a matching checksum. `bash tb/eth/run.sh` passes (7,996 and 8,083 checks). No test changes `ctrl_ip` during a datagram, because the receive filter of the port testbench compares against the same address, so this fix rests on reading the RTL.
