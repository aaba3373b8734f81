# SRAM bus turn and RGMII receive window

## SRAM write-to-read turn

The SRAM interface launched address, control and write data from SDR registers on the rising edge of sram_clk and ran the forwarded clock at 180 degrees. The DQ tristate register could only release the bus on a rising edge, 5 ns after the SRAM edge that samples the write data, while the SRAM may turn on the next read word tLZC after that edge. Every write followed by a read in the next cycle therefore had both sides driving DQ for up to 4.0 ns. An ECP5 I/O cell has one clock and one polarity for its output and tristate registers, so the release cannot move to the falling edge alone.

The fix moves the data instead. Address, control and write data now leave ODDRX1F cells that repeat the previous value in the first half of the cycle and drive the new one in the second half, the forwarded clock runs at 0 degrees, and the tristate register releases DQ on the rising edge at which the SRAM samples the write data. The read word is captured on the rising edge (IDDRX1F Q0), one cycle later than before, so `READ_LATENCY` is 4 and the Murphi pipeline model keeps a read eight cycles from grant to return queue. The budget in `doc/io_timing.rst` gives every row 1.0 ns or more on its assumed figures.

Both ZBT models now take the FPGA's DQ output enable from the testbench and compare it with the window in which the SRAM drives, from tLZC - s after the edge that starts a read word to tHZC + s after the edge that ends it. Any overlap counts as two drivers and fails the case. The models also take write data from just before the sampling edge, because the FPGA now releases DQ on that edge and the undriven net keeps its level.

| Row | Before (180 degrees, SDR outputs) | After (0 degrees, ODDRX1F outputs) |
|---|---|---|
| write setup, hold | 3.0, 4.0 | 3.0, 4.0 |
| read setup, hold | 1.2, 3.4 (falling edge) | 1.2, 3.4 (rising edge) |
| read after write, setup | 0.9 | 5.9 |
| FPGA off before the SRAM drives | -4.0 (overlap) | 1.0 |
| SRAM off before the FPGA drives | 11.5 | 6.5 (needs the idle cycle) |
| read latency | 3 | 4 |

Runs, all on the tree of this branch unless stated:

| Run | Result |
|---|---|
| `bash tb/sram/run.sh` | 7 of 7 cases in Verilator and in Icarus, 7,202 and 7,165 reads checked, no two-driver event |
| same testbench and new ZBT model, RTL of the previous I/O (sram_io, controller, core and the 180 degree clock of main), Icarus | 5 of 7 cases fail on two drivers alone, 7,046 events in all, every read word still correct |
| same, current RTL with the idle cycle after a read removed, Icarus | 5 of 7 cases fail, 3,820 two-driver events in the first two cases, while the older contention count stayed at 0 |
| `formal/run.sh`, four cores | 11 of 11 runs as listed, see `runs/murphi` |

Two cases pass in the old-RTL run because they never turn from a write to a read in the next cycle ("read after rw_done" waits for every `rw_done`, and the reset case only reads).

## RGMII receive window

With the DELAYF at tap 0 the receive register needs 1.2 ns of setup and no hold on the assumed figures, while the PHY guarantees 1.0 ns on each side, so the window is 0.2 ns early and a DELAYF can only make that worse. The budget closes when the PHY's RX_CLK comes 0.60 ns later (RX_CLK pad skew 25 instead of 15 in MMD 2, register 8), which gives 0.4 ns on each side.

A host procedure cannot make this setting alone, because port 1 carries the commands and its own receive window is the one that is short. Each `eth_mac` therefore writes the register itself through the MMD access registers after every proc reset and 1 ms after every host PHY reset, and shows its MDIO master busy meanwhile. The host reads the value back to check it.

The top-level PHY model now answers MDIO frames on the rising edge of MDC, with the MMD access through registers 13 and 14, and resets its registers with the PHY reset pin. It takes the receive window from the RX_CLK field of the pad skew register, compares it with the FPGA's 1.2 ns setup and 0 ns hold, inverts every RXD nibble while the window is short, and counts each RXC edge of a frame received that way as a failure. The host model starts 16,000 proc cycles after power-up, after the four MDIO writes of both ports. The new case `phy_skew` reads the pad skew back from both PHYs of both units (expected 0x01F9) before the usual start.

| Run | Result |
|---|---|
| `TOP_JOBS=3 bash tb/top/run.sh bad_fcs reset_sram phy_skew` at the RTL of 55d372f, before its last testbench edit (the failure message on the first receive-window miss and the end-of-run line) | all three bit-exact (1,224, 1,224 and 1,244 checks), 0 two-driver events and 0 receive edges outside the window in every unit, read-back 0x01F9 on both ports of both units |
| `bash tb/top/run.sh reset_sram` with the RTL of the previous SRAM I/O and the 180 degree clock | every frame and dump bit-exact (1,224 checks), failed only on two drivers: "FPGA and SRAM drove DQ together 104682 times" (unit 0) and 104,410 (unit 1) |
| `bash tb/top/run.sh phy_skew` with the pad skew write left at the default (`RX_CLOCK_SKEW` 15) | "port 1: frame received outside the FPGA's receive window, RX_CLK pad skew 15" on both units, no command answered, setup failed |
| `bash tb/eth/run.sh` | 7,988 and 8,075 checks pass. The port 1 testbench now checks the pad skew frame (0x01F9 to PHY 1, register 14) before its own MDIO accesses |
| same with `RX_CLOCK_SKEW` 15 | fails on "pad skew write frame ffffffff50ba01ef" |
| `sh tb/top/xcheck.sh` (Icarus, four-state) | 400 samples, 0 unknown control outputs |
| `make synth pack cdc` | 57,189 LUT4 and carry, 123 DP16KD, 116 MULT18X18D, 55,611 flip-flops, 109 ODDRX1F and 95 IDDRX1F. The pack takes every DQ output, tristate and input register into its I/O cell (98 IOLOGIC, 36 SIOLOGIC in all) without a clock or mode conflict or a warning. The crossing check passes with 631 endpoints in 91 groups as before |

The first top-level attempt started the host at proc cycle 12,000 and lost the first command on both units, because the four MDIO writes end about 12,300 cycles after power-up (2,040 cycles of power-on reset and 4 x 2,560 cycles of MDIO frames). The host now starts at 16,000.

## Default-size top-level cases at 55d372f

`TOP_KEEP_BUILD=1 TOP_JOBS=4 bash tb/top/run.sh` ran the 21 cases of `tests/cases/top/` that use the default simulation sizes on the tree of commit 55d372f (the two others, dead_link and hold_release, need builds of their own and were left out). The machine was shared and loaded, and a case took 800 to 1,400 s of wall time for about 330 s of CPU. At the time of this record 11 cases had passed and one had timed out:

| Case | Result | Wall time (s) | Checks |
|---|---|---|---|
| bad_fcs | pass | 1231 | 1224 |
| dup_reorder | pass | 1223 | 1224 |
| late_early | pass | 1247 | 1224 |
| lost_frames | pass | 1383 | 1628 |
| max_fringe | pass | 1322 | 1634 |
| pcal_drop | pass | 1336 | 1628 |
| phy_skew | pass | 1009 | 1244 |
| pps_glitch | pass | 793 | 1224 |
| pps_missing | pass | 990 | 1628 |
| reset_adc | pass | 990 | 1628 |
| pps_high_at_reset | pass | 1223 | 1689 |
| adc_clock_stop | fail, time-out at 1,560 s | 1560 | 1220 passed, 0 failed at second 3 of 4 |

The time-out of adc_clock_stop is the limit of `tb/top/run.sh` for a four-second case run side by side (three times an estimate of 90 s a simulated second, plus 300 s), not a compare failure, but it counts as a failure until the case has run to its end. reset_eth0_rx, reset_eth1_rx, reset_eth_tx, reset_proc, reset_sram, ring_wrap, rxc_stop, short_runt and stale_start had not finished and were stopped, so they are not run on this tree (reset_sram passed at the same RTL in the run above). Whether the new ZBT and PHY models slow the simulation was not measured.

## Not run or not checked

The full-size place and route, the gate-level smoke test and the out-of-context SRAM run were not repeated with the new SRAM outputs, so the routed delay of the new fabric-to-ODDRX1F paths is not known. The ODDRX1F clock-to-output time, tLZC and every ECP5 figure remain assumed. The rewrite of the pad skew after a host PHY reset is not covered by a test. The write hold of the last write of a run rests on the undriven DQ net, which the models take as holding its level and the board must allow by having no parallel termination on DQ. The SRAM I/O change has not been read by a reviewer outside it.

## ODDRX1F latency and the PHY setup after a proc reset

A review of the I/O change by a reader outside it found two faults (design review R21 and R22).

The SRAM outputs assumed that an ODDRX1F drives D0 and D1 in the cycle in which it loads them. The cell has two more register stages on SCLK, according to public reports of the vendor's simulation model and of a hardware test on an ECP5 (amaranth-lang/amaranth issue "ECP5 DDRBuffer has broken OE handling" and pull request "vendor._lattice: delay OE for ECP5 DDR buffer"). Address, control and write data therefore reached the pins two cycles after the SDR output enable, and the read word two cycles after it was captured. The behavioural ODDRX1F had no extra stages, so no testbench could see it. Every behavioural ODDRX1F now has the two stages (`rtl/io/sram_io.sv`, `tb/gate/ecp5_models.v`, and the transmit model of `rtl/io/rgmii_io.sv`), the DQ output enable passes two more sram_clk flops, `READ_LATENCY` is 6 and `RETURN_STAGES` of the pipeline model 6 (commits 7dc9841 and fbaa1e8). The budget margins do not change, because every output and the forwarded clock move together.

Each port wrote its PHY's pad skew at once after a proc reset, and only a host PHY reset got the 1 ms wait. A PHY released from reset at configuration ignores MDIO for a time, so the writes were lost. The port now waits `PHY_WAIT` after a proc reset as well, reads register 14 back and repeats the sequence until it reads 0x01F9, at most eight times (commit 7902e84). The top-level PHY model ignores MDIO for 50 us after power-up and after its reset in every case, and the top-level testbench sets `PHY_WAIT` to 8,000 cycles.

SRAM controller testbench (`bash tb/sram/run.sh`) with the two-stage ODDRX1F model. The bus totals come from the last lines of each log and are summed over both SRAMs. Undriven writes are seen in Icarus only, because Verilator has no X.

| RTL | Verilator | Icarus | Two drivers (Verilator, Icarus) | Undriven writes (Icarus) | Timing errors (Verilator, Icarus) |
|---|---|---|---|---|---|
| output enable through two flops, `READ_LATENCY` 6 (this branch) | 7 of 7 pass, 7,191 reads checked | 7 of 7 pass, 7,150 reads | 0 | 0 | 0 |
| output enable without the flops, `READ_LATENCY` 4 (previous I/O) | 1 of 7 pass | 1 of 7 pass | 7,104, 7,102 | 14,032 | 176, 214 |
| output enable without the flops, `READ_LATENCY` 6 | 1 of 7 pass | 1 of 7 pass | 7,104, 7,102 | 14,032 | 176, 214 |
| output enable through two flops, `READ_LATENCY` 4 | 1 of 7 pass | 1 of 7 pass | 0 | 0 | 0 |

The case that passes in every failing row is "sram reset with reads on the bus", which writes nothing and checks only that no read word returns after the reset. In the last row every other case fails on wrong read words alone (for example "read of pool word 17 accepted at 49 returned 000000000000000000" in the first row), which is the read window of the ZBT model seeing a capture two cycles early.

Port 1 testbench (`bash tb/eth/run.sh`). Its PHY now answers the first read of register 14 with 0, and the testbench checks that the setup waits `PHY_WAIT` (300 cycles there) after each reset, runs again after the wrong read-back, and runs again after a host PHY reset.

| RTL | Result |
|---|---|
| this branch | 7,992 checks in Verilator and 8,079 in Icarus, all pass |
| previous `eth_mac` | Verilator 7,990 pass, 2 fail: "pad skew not written again after a wrong read-back (1 writes, 0 reads)" and "1 pad skew setups started before PHY_WAIT" |

Top-level cases, `TOP_JOBS=3 bash tb/top/run.sh` with the case names, and the previous RTL in separate copies of the tree. bad_fcs, reset_sram and phy_skew ran on commit 7902e84, whose transmit model stages differ from cfb7148 only in a form that Icarus rejects. The CI cases ran on commit 38920a2.

| Run | Result | Wall time (s) |
|---|---|---|
| bad_fcs | pass, 1,224 checks | 646 |
| reset_sram | pass, 1,224 checks | 654 |
| phy_skew | pass, 1,244 checks, read-back 0x01F9 on both ports of both units | 653 |
| phy_skew with the previous `eth_mac` | fail: "port 1: frame received outside the FPGA's receive window, RX_CLK pad skew 15" in both units, then "command 1 not answered" and "setup failed" | 181 |
| reset_sram with the previous output enable and `READ_LATENCY` 4 | fail: "dump 1 (second 1000) byte 21, header: expected 00, got 02" in both units and the same in dump 2, then "FPGA and SRAM drove DQ together 107612 times" (unit 0) and 107,258 (unit 1), 1,222 checks passed | 553 |
| dup_reorder | pass, 1,224 checks | 982 |
| lost_frames | pass, 1,628 checks | 1,190 |
| pps_glitch | pass, 1,224 checks | 958 |
| reset_eth0_rx | pass, 1,224 checks | 589 |
| short_runt | pass, 1,224 checks | 569 |

The last five rows and bad_fcs are the CI list of `tb/top/run.sh`, all bit-exact. Every passing case ends with "DQ driven by both sides 0 times, receive edges outside the window 0 and 0" in both units. The host model now starts at proc cycle 24,000, after the wait of 8,000 cycles and five MDIO frames.

Other runs on this branch: `formal/run.sh pipe` as listed in `runs/murphi`, `bash tb/vdif/run.sh` (30,596 checks in Verilator and 30,590 in Icarus, all pass), `sh tb/top/xcheck.sh` (400 samples, 0 unknown control outputs) and `make pytest` (296 passed, 1 expected failure).

Not run: synthesis, pack, the crossing check, the full-size place and route, the gate-level smoke test and the out-of-context SRAM run with the two new flops and the new ODDRX1F models, and the top-level cases outside the list above. The start-up with the forwarded clock held low is checked only through the ZBT models, which count no bad command and, in Icarus, no undriven write at power-up. No run removes the hold to show that these counts would catch an early edge. The two-cycle ODDRX1F latency and the one-cycle IDDRX1F latency are not from the data sheet and have not been seen on the board.
