Design review
=============

The plan was read against the requirements before any design work, with concrete cases worked through its rates, buffers, crossings, resources and pins. Each row gives the failing case that was shown, its severity, the fix that the design now carries, and the test or run that covers it with the state of that test. Rows R1 to R14 come from the first reading of the plan and rows R15 to R17 from a second one. Rows R18 to R20 come from the review of the move to an 8-tap filter bank, and rows R21 and R22 from a review of the SRAM and RGMII I/O change by a reader who had no part in it. Rows R23 to R25 come from checks of the release candidate: the interface's concurrent requests read against the RTL, the gate-level block RAM model read against the synthesized netlist, and the quasar loss budget measured stage by stage. Rows R26 to R29 come from the review of the interference mask and the other changes of release 1.1 by a reader who had no part in them, rows R30 to R32 from the listing of every long path of the release 1.1 full-size runs, and rows R33 to R36 from the listings of runs 13 and 14 and the hold check of run 13.

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 24 20 12

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - serious
     - SRAM read data registered in the I/O cell on a shifted clock while the output register of the same DQ pin runs on sram_clk. An ECP5 I/O cell has one clock, so none of the 72 DQ pins packs.
     - Every DQ register on sram_clk, the read register on either edge, a DELAYF per DQ input. The read phase moves to the forwarded clocks (sram_fwd_clk).
     - Full-design pack in CI; SRAM timing budget.
     - DQ registers pack on sram_clk in the CI pack. Address, control and write data now leave ODDRX1F cells in the second half of the cycle, the tristate register releases DQ on the rising edge, the forwarded clock runs at 0 degrees with capture on the rising edge and a read latency of 6 (R21). Every row of the SRAM budget closes with 1.0 ns or more on the document's assumed figures, the write-to-read turn included. The ZBT models of the SRAM and top-level testbenches flag any time both sides drive DQ, which the 180-degree design did on every write-to-read turn (runs/io).
   * - R2
     - serious
     - A CIC-only channel that drops 16 outer bins on each side keeps SNR 20 x sqrt(96/128) = 17.3, so the delay error is 1.155 of the bound. Droop ahead of the 2-bit quantizer costs about 1.4% more.
     - A 7-tap droop compensator per band ahead of the quantizer. The fit weights each bin by its CIC alias fraction instead of dropping bins.
     - Model delay statistics, quasar case.
     - Delay statistics, quasar case, with the 8-tap filter bank in the release run: 1.103 at zero rate (missed by 0.003) and 1.097 at 18 kHz (met) against 1.10, 10,000 trials each (``runs/delay_stats``, ``runs/release``). The 4-tap bank gave 1.122 and 1.123 (filter-bank overlap loss 0.947). The remaining excess is located by the loss audit (R25).
   * - R3
     - serious
     - Fringe phase applied once per 16 us spectrum after the FFT. At 18 kHz (0.29 of a bin) coherence falls to 0.80 to 0.87 and the delay error to about 1.4 of the bound.
     - Per-sample rotation of the remote samples ahead of the filter bank. The per-bin phase keeps only the fractional delay.
     - Model delay statistics at 18 kHz; top-level case at the maximum fringe rate.
     - Delay statistics at 18 kHz in the release run: DOR tones 0.956 and quasar 1.097, both met. Top-level max_fringe passes bit-exact in the release run.
   * - R4
     - serious
     - Fractional-delay phase k tau_f / 128 with k from 0 to 127. At tau_f = 0.5 bins 64 to 127 are off by half a turn and cancel the lower half.
     - Signed bin index from -64 to 63.
     - Model test of the rotator at tau_f = 0.5; correlator testbench against the model.
     - Model test of the rotator at tau_f = 0.5 passes; correlator testbench matches the model at tau_f = 0.5.
   * - R5
     - serious
     - The network holds 1 ms of stream and releases it at line rate: 62 frames in 557 us against a drain of 1.25 times real time and a 7-frame receive FIFO, so 12 to 35 frames are lost.
     - An 8 ms remote ring in the SRAM, read at a host-set latency behind station time.
     - Top-level case with a 1 ms hold and release and no loss; remote ring Murphi model.
     - Top-level hold_release passes with no loss; remote ring Murphi model passes.
   * - R6
     - serious
     - eth0_rx reset alone with two frames queued. The write pointer returns to 0 while proc keeps its read pointer, so the FIFO then shows a stale or negative fill. A toggle handshake loses its phase the same way.
     - A reset of either side resets the whole FIFO or handshake in both domains. Both ports refuse transfers until both sides are out of reset, and configuration is sent again.
     - Each domain reset alone in mid-traffic, with an access in the first cycle after each reset ends.
     - Unit testbenches of the Ethernet ports, SRAM controller and control unit reset each domain in mid-traffic and pass; top-level reset_adc, reset_eth0_rx, reset_eth1_rx, reset_eth_tx, reset_sram and reset_proc pass in the all-scenario run at commit 2796f5c.
   * - R7
     - serious
     - A PPS glitch at 0.5 s restarts frame numbers mid-second and the remote unit drops about 15,625 frames per band. A missing PPS lets frame numbers pass 31,249. A PPS edge on a clock edge moves the marker by one sample. A reset released while the PPS is high reports a false edge.
     - A free-running time base that only compares the PPS with its count, one PPS register on proc_clk with its edge placed mid-period, realignment only at start or on request, and an edge detector whose history loads from the level at release.
     - Top-level cases: PPS glitch, missing PPS, PPS high at reset release.
     - Time-base testbench passes; top-level pps_glitch, pps_missing and pps_high_at_reset pass in the all-scenario run at commit 2796f5c. The PPS is now taken on the falling edge of proc_clk (4.3 ns each side), and the testbench drives each edge 1 ns before or after a rising edge, which the rising-edge capture fails.
   * - R8
     - serious
     - sram reset for 10 us loses 80 ring writes. Those words still hold data from 262 ms earlier with valid flags, and the feeder accepts them. The same happens at start.
     - Every ring word carries tag bits of its sample index above the ring length, and a tag mismatch marks the word invalid.
     - sram reset in mid-traffic; start-up case; remote ring Murphi model.
     - SRAM and feeder testbenches pass their outage cases. A frame decided during an sram reset is now dropped and counted lost by the RTL and the model alike, so the receive FIFO no longer overflows behind the reset, and top-level reset_sram and stale_start pass bit-exact at commit 4f5045f (``runs/feeder``).
   * - R9
     - serious
     - adc0_clk stops, so its domain is reset, which also holds its heartbeat toggle. When the clock returns the heartbeat stays still and band 0 stays invalid. The same holds for eth0_rx at link loss.
     - The heartbeat toggle is cleared by power-on only.
     - ADC clock stop and restart; RXC stop and restart.
     - Top-level rxc_stop passes; adc_clock_stop differs only in a record whose bins depend on the outage cycles, now compared by header.
   * - R10
     - serious
     - A DOR tone with SNR 20 in its bin, summed over the 96 usable bins of its channel, gives SNR 2.04, so the delay error is 9.8 times the bound.
     - A host-set bin range per channel. Tone channels sum only their tone bins, and the test SNR is defined in the tone bin.
     - Model delay statistics, DOR-tone case.
     - Delay statistics, DOR-tone case, in the release run: 0.999 at zero rate and 0.956 at 18 kHz, 1,000 trials each; met.
   * - R11
     - minor
     - A ring addressed by the index within the second wraps at each PPS, because 8,000,000 mod 2^21 = 1,708,544, so the ring is only 213.6 ms deep just after a PPS.
     - Rings are addressed by the running sample index.
     - Model ring test across a second boundary at H - d = 240 ms.
     - Model ring test across a second boundary at 240 ms with the production ring passes.
   * - R12
     - minor
     - A zero-filled sample has no 2-bit code, since the codes stand for -3, -1, +1 and +3.
     - A good flag travels with each local sample into the FIR, and a lost sample enters as 0.
     - Lost-frame case; filter bank testbench with lost samples.
     - Filter-bank testbench with lost samples passes; top-level lost_frames passes.
   * - R13
     - minor
     - With a short simulated second the 2^21-word ring wraps only after 819 simulated seconds, so wrap is never exercised.
     - Ring depths are top-level parameters.
     - Ring wrap in the top-level testbench.
     - Top-level ring_wrap passes; feeder testbench wraps both rings.
   * - R14
     - minor
     - The plan put the multipliers in columns and the SRAM controller at the bottom centre, and left the feeder out of the resource total. The multipliers lie in rows R10, R34 and R58, and bank 4 is at the bottom right.
     - Plan text corrected and a resource row added.
     - Floorplan of the full-size run.
     - The release netlist routes on four seeds and meets every clock on seeds 1 and 3 (run 9 of ``runs/pnr``), with the placement picture of the committed seed; the fixed sites and rows are in the floorplan document. Seeds 2 and 4 miss proc_clk on cross-die paths (README, known issues).
   * - R15
     - serious
     - The 7-bit remote tag repeats every 128 x 8.192 ms = 1.05 s. A link dead for 10 s leaves the last 8.192 ms of the ring with matching tags once a second, so about 509 stale spectra a second enter the integration as valid.
     - A frame table of one 32-bit entry per slot and band (one DP16KD) holds the running frame index of each stored frame. The feeder accepts a slot only when its entry equals the expected frame and clears it after the read.
     - Remote ring Murphi model; model ring test with a 10 s dead link; top-level dead-link case.
     - Remote ring Murphi model, model test with a 10 s dead link, feeder testbench and top-level dead_link pass.
   * - R16
     - serious
     - At zero fringe rate the two stations' 1 MHz combs correlate. With a comb of 1% of channel power each tone adds 0.125% against a quasar correlation of about 0.7% at SNR 20 in 1 s, which moves a channel phase by about 0.18 rad against 0.05 rad of noise, and longer integration does not remove it.
     - The bins that hold comb tones are left out of quasar channel sums in the fit, in the RTL and the model alike.
     - Model delay statistics at zero fringe rate with the comb present.
     - Delay statistics with the comb present, 8-tap filter bank, release run: 2.722 of the bound without the exclusion (200 trials), 1.103 with it. With the 4-tap bank the figures were 3.48 and 1.122.
   * - R17
     - serious
     - The thread-2 record of one second is lost while every data frame arrives. The dump shows a valid fraction of 1, and the fit has no remote calibration, with no defined outcome.
     - Records are kept with their second and a valid flag, the local ones for the four latest seconds. The fit uses the latest second for which both stores held a record together, and the dump carries that second and a flag.
     - Top-level case that drops thread 2; model fit test.
     - Model fit tests and the fit testbench (cal_stale, cal_none, cal_invalid, a remote record older than the four latest local records) pass; top-level pcal_drop, bad_fcs and reset_proc pass with the bounded stores and the registered fit tap.
   * - R18
     - serious
     - At the expected quasar ratio of 1.086 a 1,000-trial RMS scatters by 2.2% (0.024), so each quasar case reads above 1.10 with probability 0.28 and both cases pass only about half the time.
     - Each quasar case runs 10,000 trials (scatter 0.7%, miss probability about 0.04), a count fixed in the statistics script before the run. A sixth CIC stage stays the next measure.
     - Delay statistics at 10,000 quasar trials per case (``runs/delay_stats``).
     - 10,000 trials per quasar case with the 8-tap bank: zero rate 1.103 (95% interval 1.088 to 1.120), missed by 0.003, and 18 kHz 1.097 (1.082 to 1.112), met (``runs/delay_stats``), and the same figures in the release run. The sixth CIC stage, in the model over 10,000 trials per case, gives 1.102 and 1.094, paired ratios 0.9990 and 0.9974, so it does not reach the target (``runs/delay_stats/attempts.md``); open, with R25.
   * - R19
     - serious
     - The local distributed-arithmetic tables were left out of the block RAM count. With eight taps the mirror symmetry no longer folds within a group, so each group needs 128 rows of 16 sums read twelve times a beat. On single ports that is 24 DP16KD per local engine, and the addition is about 50 blocks instead of 16.
     - One table serves both groups, because group 2 of branch p equals the first group of branch 127 - p with the taps reversed. It is held in six copies read on both ports, about 12 DP16KD per local engine, and the addition is about 28 blocks (151 of 208 on the synthesized basis).
     - Synthesis record with the engine's block RAM count against the plan (``runs/synth``); model test of the table identity.
     - The identity holds for every row and 4-bit tap pattern of the model's coefficients, and a table built on it reproduces the local FIR bit for bit (``tests/model/test_pfb.py``). The synthesis of commit 9507af9 gives 20 DP16KD per local engine, 12 of them the table copies read on both ports with their write ports tied off, and 30 blocks more for the four engines than with 4 taps (153 of 208 in all, ``runs/synth``).
   * - R20
     - minor
     - "Sinc 0.975 of a bin wide" describes the prototype the wrong way round. Read literally, with the sinc zeros 128 / 0.975 = 131.3 samples apart, it gives an efficiency of 0.974 and 49.3 dB at one bin, both short of their limits, and an expected quasar ratio of 1.093.
     - The prototype is given as a formula: a Kaiser window (beta 3) times sinc((i - 511.5) / 124.8) over 1,024 taps, passband 1.026 bins.
     - The table generator computes the efficiency and both rejections from the coefficients it writes and fails when one is short; generator tests.
     - ``gen_rtl_tables.py --check`` passes on the committed package (0.9811, 53.6 dB, 54.8 dB). The generator rejects the literal reading (0.974, 49.3 dB), the 4-tap Hann sinc (0.947) and three Kaiser variants that each miss one or both rejection limits, through ``prototype_faults`` and on the command line (``tests/test_gen_rtl_tables.py``).
   * - R21
     - serious
     - The I/O change took an ECP5 ODDRX1F to drive D0 and D1 in the cycle in which it loads them, but the cell has two more SCLK stages. For a write command presented from T0 to T1, address and control reach the pins after T3 and the write data after T5, while the DQ output enable, an SDR register, drives only from T3 to T4. An isolated write is sampled from a released bus, the last two words of a write run are lost, and at a read-idle-write turn the FPGA drives all 72 DQ lines from T3 to T4 while the SRAM still drives the read word until about T4 + 6.4 ns. A read word is valid at the FPGA from T5 + 8.1 ns to T6 + 4.2 ns but is captured at T4 with ``READ_LATENCY`` 4. The behavioural ODDRX1F had no extra latency, so no testbench could see it.
     - Every behavioural ODDRX1F (RTL simulation, gate-level models and the RGMII transmit model) has the two stages. The DQ output enable passes two more sram_clk flops, ``READ_LATENCY`` is 6 and the pipeline model's ``RETURN_STAGES`` 6. The latency is marked in the I/O timing document as taken from public reports, not the data sheet.
     - SRAM controller testbench with the ZBT model's two-driver, undriven-write and read-window checks; Murphi pipeline runs; top-level bad_fcs, reset_sram and phy_skew.
     - Fixed. The SRAM testbench passes 7 of 7 cases in Verilator and Icarus with no two-driver, undriven-write or timing event, and fails 6 of 7 with the old output enable and ``READ_LATENCY`` 4 (7,104 two-driver events in Verilator, 14,032 undriven writes in Icarus). The Murphi pipeline runs pass at ``RETURN_STAGES`` 6, the reset run with the shorter return path. Top-level bad_fcs, reset_sram, phy_skew and the rest of the CI list are bit-exact with no two-driver event, and reset_sram with the old output enable and latency fails on two drivers (about 107,000 events a unit) and wrong dump headers (``runs/io``). Synthesis, place and route and the gate-level run have not been repeated, and the latency rests on public reports.
   * - R22
     - serious
     - After a proc reset the pad skew writes start at once, and only a host PHY reset gets the 1 ms wait. A board that holds the PHY in reset through configuration releases it at FPGA wake-up, so the first write comes within about 26 us, inside the PHY's post-reset MDIO wait. The writes are dropped, the receive window stays short on both ports, and port 1, which would carry the command to repair it, receives corrupt frames.
     - The port waits ``PHY_WAIT`` after a proc reset as after a host PHY reset, reads register 14 back after the four writes and repeats the sequence until it reads 0x01F9, at most eight times.
     - Port 1 testbench (wait, repeat after a wrong read-back, rewrite after a host PHY reset); top-level PHY model that ignores MDIO for 50 us after power-up and after its reset, in every case.
     - Fixed. The port 1 testbench passes, and fails with the previous ``eth_mac`` on the wait and the repeat. Top-level phy_skew passes, and fails with the previous ``eth_mac`` on "frame received outside the FPGA's receive window, RX_CLK pad skew 15" in both units (``runs/io``). The production wait of 1 ms is not simulated.
   * - R23
     - moderate
     - Three outcomes that ``doc/interface.rst`` states were not given by the control unit: a domain bit written together with the proc bit was cleared by the proc reset instead of being held for ``reset_hold``; in the first switch after a proc reset the slot that the switch puts in force was unlocked for one cycle, so a ``segment_phase`` write reached the segment being loaded; a ``domain_reset`` write executed in the last cycle of an earlier write's wait was lost with status ``ok``. A ``ctrl_ip`` write during a port 1 datagram gave a header checksum of one address and a header of the other.
     - The domain holds are registers outside the proc reset and take their request in the last cycle of the wait; the slot lock also covers the cycle after the arm falls; a write in the last wait cycle stays pending; port 1 holds a datagram's source MAC and IP address from the cycle in which the checksum sums them.
     - Control testbench (two domain bits held together, the three cases above, alignment and MDIO refused while busy, a dump completed after ``dump_enable`` is cleared) and port 1 testbench; the interface table lists every row with its outcome (32 rows).
     - Fixed at commits ba729d8 and 2a6e85b. ``tb/control`` passes 6,460 checks in Verilator and Icarus, and each new check fails on its planted fault (``runs/interface``). The rows that rested on reading the RTL alone, the ``ctrl_ip`` fix among them, are tested in ``tb/interface``, where two outcomes are kept as known misses listed in the README's known issues.
   * - R24
     - serious
     - The gate-level testbench's DP16KD model read the high byte of each 18-bit INITVAL word one bit too high and had no x9 mode, while synthesis maps the local engines' partial-sum tables to DP16KD in x9. The smoke test of the release netlist failed on the model, not on the netlist.
     - The model reads 18 adjacent bits per 20-bit field, as yosys writes them, and models the x9 mode (word w is half w[0] of word w/2).
     - ``tb/gate/bram``: a small synthesized netlist of an x9 and an x18 table, checked against the table contents before the smoke test runs.
     - Fixed at commit 01d2934. The check fails on the old layout (2,048 of 2,048 words differ) and on a wrong half select (1,024 of 2,048); the smoke test then passes on the release netlist (``runs/gate``).
   * - R25
     - serious
     - The quasar cases sit about 1.3% above the loss budget (1.103 and 1.097 against 1.086) with a loss that the budget does not hold.
     - Stage-by-stage measurement of the channel-sum SNR on the trial chain (``tools/loss_audit.py``). It finds the droop response under alias-share weights (0.95%), the comb tones at the quantizer (0.47%), the dithered 32-step fringe table (0.31%) and the fit (0.47%), and predicts 1.101 and 1.100. Fit weights of alias share over the expected bin power and a 64-step fringe table would recover 0.63% (predicted 1.096 and 1.090); neither is in the release.
     - ``runs/delay_stats/loss_audit.md``, ``runs/delay_stats/attempts.md``, ``tests/test_loss_audit.py``.
     - Open. The audit's prediction matches the measured figures within 0.3%. The recovery was measured on 1,000 paired trials per case for the weights alone (pooled ratio 0.9959, 95% 0.9904 to 1.0014, against 0.9961 predicted) and not in the release.
   * - R26
     - serious
     - An interferer with half the quantizer input power (p = 0.5) in 8 bins. Counting its share as a loss of 1 - p doubles the bound, while the 2-bit quantizer keeps 0.893 of the efficiency of the bins left in, so the masked case would pass at about 1.96 of its true bound and could not catch a masked bin left in the fit sums.
     - The bound of the masked case takes the 2-bit efficiency of the bins left in, 0.88(1 - p) / (0.88(1 - p) + 0.12), and the statistics check that figure against a noise-only run of the model before the trials.
     - Masked and unmasked interference cases of the delay statistics with the noise-only check (``runs/delay_stats``).
     - Fixed in the specification before the run (interferer in bins 24 to 31 of every channel, p = 0.5, e = 0.7857, bound 49.9 ps). The noise-only check measured 0.7900 plus or minus 0.0022 and passed at 1.95 standard errors, and it fails the statistics when the efficiency is planted as 0.44. The masked case reads 1.099 (95% 1.084 to 1.114, 10,000 trials), met, and the unmasked case 4.200 (1,000 trials), so the mask takes the error down by a factor of 3.69 (``runs/delay_stats``). A finer single-station measurement puts the model's efficiency 0.6% above the formula, so the bound is about 0.6% generous (README, known issues).
   * - R27
     - serious
     - With the power weights and the 64-step fringe table the zero-rate quasar case reads 1.096 over 10,000 trials. At a scatter of 0.7% a run reads above 1.10 with probability 0.30, and the masked case runs through the same chain.
     - The remaining losses that the loss audit names are measured and taken where a well-founded measure exists, and the trial count of each quasar case and of the masked case is fixed in the specification before the run, so that 1.10 lies at least two standard errors above the expected figure.
     - Delay statistics at the counts of the specification with their 95% intervals (``runs/delay_stats``).
     - Open. The counts are fixed in the specification: 150,250 trials at zero rate (expected 1.096), 14,000 at 18 kHz (1.087), and 10,000 for the masked case, whose expected 1.102 no count can bring under the rule. The 18 kHz case reads 1.095 (1.082 to 1.107), met; the zero-rate case has run 110,250 of its trials, 1.092 (1.087 to 1.096). The audit on the design chain names three measures for the remaining losses (a comb replica taken off ahead of the quantizer, the calibration from all eight comb tones, host-set channel weights in the fit), measured on paired trials at 0.9951, 0.9975 and 0.9980 of the RMS; none is in the chain or the RTL (``runs/delay_stats/attempts.md``).
   * - R28
     - minor
     - Alias share over expected bin power peaks at 1.34 times its centre value at abs(kk) = 58 and 59, so weights of round(255 a) would reach 343 and the channel sums would pass the specification's 2^54 bound, which rests on 8-bit weights.
     - The weight table is scaled so that its largest entry is 255, which puts the flat bins near 189.
     - The table generator's checks of the largest entry, the flat bins and the sum bound; the fit testbench case at the largest accumulator values.
     - Fixed. ``gen_rtl_tables.py --check`` passes on the committed table (largest 255, centre 189, V below 2^53.60) and fails on the unnormalised tables (largest 330 and 344). The fit testbench's ``largest_sums`` case puts plus and minus 2^39 on every bin and passes bit-exact, and fails with the V accumulator cut to 54 bits (``runs/ooc_fit``).
   * - R29
     - serious
     - Port 1 loses its link for 1.5 s in the middle of period N's dump with P = 1 s. At the swap that ends N + 1 each correlator reopens N's bank and the mask slot of N is freed, so a dump of N kept whole would send N + 1's words and mask bits under N's header.
     - A dump still in progress at the deciding cycle of the opening that reuses its bank is cut off in that cycle: the segment being handed to the transmitter is discarded whole, no later segment is sent, and the dump counts in ``dump_overrun``. A port without link discards its queue, so a lost link never holds a dump back, and a cut needs a transmitter that stops taking bytes.
     - Control testbench (the transmitter held across an opening, a dump finishing in the deciding cycle); port 1 testbench (aborted datagram); top-level dump_cutoff with the transmitter held off across a swap.
     - Fixed. ``tb/control`` holds the transmitter across an opening and cuts the dump there, and lets a dump whose last byte leaves in the deciding cycle count as sent; ``tb/eth`` aborts a port 1 datagram before its commit, and fails with the abort ignored. Top-level dump_cutoff holds port 1's transmitter across the deciding cycle of second 0's opening, one whole segment of the cut dump leaves bit-exact, ``dump_overrun`` reads 1 and the next dump leaves whole under its own mask (``runs/top``). The review's own case, a lost link, no longer holds a dump, because a port without link discards its queue.
   * - R30
     - serious
     - Run 11 misses proc_clk on every seed, and each seed names a different unit. nextpnr's report gives one path per pair of clocks, so fixing the named path of one run leaves the rest of that run's long paths unknown, and the next run names another unit.
     - Every setup endpoint of seven clocks is listed from the SDF of each routed seed (``tools/sta_paths.py`` in ``flow/pnr.sh``), grouped by unit with the worst path and its placement. The SDF gives the second half of a carry slice the whole slice's carry delays, so the listing takes those two arcs as nextpnr's analysis does.
     - ``tests/test_sta_paths.py``; the listing of run 11 against nextpnr's Fmax of every clock on every seed (``runs/pnr``).
     - Fixed. The listing equals nextpnr's Fmax to 0.01 MHz on all seven clocks of the four seeds of run 11, exits 1 on run 11 seed 1, and the tests fail with the carry rule and the verdict removed.
   * - R31
     - serious
     - On every seed of run 11 one cycle carries port 1's transmit FIFO free count through its compare, port 1's ready, the dump transmitter's valid and taken, the dump's segment and cut decisions and its enables, across three units (12.04 to 12.83 ns). Port 0's framer has the same chain from its FIFO into its header enables (12.79 ns on seed 2).
     - The senders register their ready and room checks from the FIFO's next free count, which equals the old compare in every cycle the FIFO is ready. The dump transmitter and the dump flag the last byte and the last segment a cycle ahead.
     - ``tb/eth``, ``tb/vdif``, ``tb/control`` and ``tb/interface`` with simulation checks of each registered flag against the decode it replaces; every top-level case.
     - Fixed in the RTL of 4f69ef7, with all 32 top-level cases bit-exact. A planted one-cycle-stale free count is caught only by the new simulation check, not by the top-level vectors, and a dump cut in its last segment is not exercised (README, known issues). No group of this chain reaches 12.5 ns on any seed of run 13 (``runs/pnr``).
   * - R32
     - serious
     - Units that the placer spreads over the die put a long route in front of several LUT levels or of a combinational multiplier: a local engine's beat decode driving clock enables from column 9 to 89 (13.11 ns), a remote engine's filter multiplier 77 columns from its tap register (13.24 ns), the time base between the PPS pad and its second register (13.66 ns), the period marker into the correlator's opening (13.62 ns), and the droop compensator's channel select and the phase-calibration rotation select (up to 12.22 ns).
     - Decodes are registered a cycle ahead so that each enable comes from one register. The engine and fit multipliers get a second register on each side, with the cycle taken out of a later adder stage. The time base registers its start, window and second-end conditions ahead, so the PPS level is its only late input. The marker takes a new second from the lowest second bit, with both marks registered ahead. The droop's channel word is fetched into a register, with the cycle taken out of the CIC comb. No latency at a unit port moves, so D_OPEN stays 1,420.
     - ``tb/pfb`` with its new engine latency check (1,317 cycles), ``tb/fit``, ``tb/timebase``, ``tb/frontend``, every top-level case, the units out of context.
     - Fixed with R33 to R35. The named paths are gone from run 13, and in run 15 (a39ac7a) every seed meets every clock with no path over 11.62 ns (``runs/pnr``).
   * - R33
     - serious
     - The feeder's read request is decided and written into the SRAM request queue in one cycle. The queue lies beside the SRAM pins and the feeder elsewhere, so on seeds 2 and 3 of run 13 the remote request crosses the die twice (12.84 and 14.92 ns), and with its distance registered (run 14) it still loops from the queue pointers through the issue into the pointer adders (14.23 ns).
     - The local and remote read queues take each request through a write-side register, with ready falling one entry earlier for the request in flight. The feeder's lr_valid and rr_valid are gates of registers: each distance, its compares, the quiet count and the slot-closed flag are registers whose next values are chosen by the issue. Reads reach the SRAM one proc cycle later, which the read leads of 89 (local) and 94 (remote) cycles absorb against a round trip of 14 to 72 cycles.
     - ``tb/feeder`` (with simulation checks of every register against its decode, of no read into a full queue and of no read for a closed slot) and its stall case; ``tb/sram``; the queue proof in ``formal/sram_queue`` with the write-side register; every top-level case.
     - Fixed in the RTL of a39ac7a. All 32 top-level cases bit-exact, ``tb/feeder`` with its stall case and the queue proof pass; the checks were each seen stopping a planted fault, the closed-slot check only with the testbench's ready held low at the end of each frame. No feeder or SRAM queue path reaches 11 ns on any seed of run 15 (``runs/pnr``). The Murphi queue model has no write-side register (README known issues).
   * - R34
     - serious
     - Every MULT18X18D is combinational in the netlist, so a multiplier placed away from its operand and product registers puts two routes and the multiplier in one cycle: a remote engine's filter multiplier 70 columns from its coefficient register (13.66 ns, run 14 seed 4), a correlator rotator's sine product (12.21 ns, run 13 seed 3).
     - Every multiplier keeps its operand and product registers inside the block (``registered_multiplier``, input registers A and B and the output register on CLK0), on register stages the RTL already had, so no latency moved. The tools treat the block as clocked: hold figures of the A and B inputs, clock pins on constant nets left out of the clock delays, and the utilization check fails on a multiplier without its registers.
     - ``tests/test_multiplier_flow.py`` (a routed one-multiplier design through every tool and the bitstream); the gate-level smoke test with the registered model checked against the block first; every unit testbench and top-level case.
     - Fixed in the RTL of a39ac7a. All 132 blocks carry both registers (checked at synthesis), the gate-level smoke test passes with 13 trace lines alike, and no multiplier path is among the worst of run 15; the worst path of seed 3 now runs from one rotator block's output through an adder into the next block (11.13 ns). GSR start-up at zero was not confirmed in vendor documentation (README known issues).
   * - R35
     - serious
     - On the seeds that meet, the least margin sits on paths that cross the die from several units into one decision: the status read select of the control unit (11.91 ns, the committed seed of run 13), the dump's period tracking from the feeder's frame bit into its swap and flag enables (12.42 and 13.01 ns), the period marker's length compares (12.28 ns), port 0's receive FIFO into its parser and receiver (11.32 ns), and port 1's receive MAC position compare (eth1_rxc 121.43 MHz on run 13 seed 3).
     - The status sources are sampled as the request is registered a second time and selected from the samples in the next stage. The dump decodes a period's last frame a frame step ahead. The marker registers its length beside its compares. Port 0 has a skid register in front of its parser. The receive MAC takes its minimum length from a flag set as the position passes 65.
     - ``tb/control``, ``tb/timebase``, ``tb/eth``, ``tb/vdif``, ``tb/interface`` with simulation checks of each register against its decode; every top-level case; the units out of context.
     - Fixed in the RTL of a39ac7a. All 32 top-level cases bit-exact; every new check seen stopping a planted fault. None of these groups reaches 11 ns on any seed of run 15, and eth1_rxc reaches 170.30 to 193.05 MHz there. Port 0's receiver after the feeder's frame mux is the worst path of seed 1 (11.10 ns).
   * - R36
     - serious
     - A flip-flop fed straight from a flip-flop a few tiles away across a clock quadrant boundary keeps 0.456 to 0.477 ns of hold slack against the 0.50 ns that the check allows between two quadrants, so hold is not shown on any seed of runs 9 to 13. The CIC comb delay lines, single pipeline stages and synchronizers are placed across the boundary on every seed, and moving one flop of a shift register only moves the crossing.
     - Before routing, ``flow/hold_place.py`` moves the capturing flop of every direct hop that crosses a quadrant within six tiles to the nearest site of its own quadrant at least six tiles from the launching flop, or the launching flop when the capture is tied to its LUT.
     - ``tests/test_hold_place.py`` (a 400-stage chain across the die, seen failing with the span set to one tile); the hold check on every seed.
     - Fixed. Hold is shown on all four seeds of run 15, with 201 to 299 flops moved a seed and no endpoint below its uncertainty (smallest margin 0.007 ns on hops through one LUT, which the script does not move). The uncertainty remains a rule of the check, not a data-sheet figure (README known issue 2).
   * - R37
     - serious
     - An Ethernet II frame to port 0 with a UDP datagram to ``vdif_port`` of UDP length 8 (no payload), padded to 64 bytes, back to back with a data frame. The parser starts a datagram that has no payload and so no last word, and the VDIF receiver, which drains a datagram of the wrong length until its last word, takes the data frame's payload as that drain. The data frame writes no ring word and no table entry, and 60 such frames alternating with 76-byte datagrams raise ``frames_other`` by 30 or 31 instead of 60.
     - The parser gives a datagram without payload as a pulse of its own (``udp_empty``) and no start, so every start is followed by payload words and a last word. Port 0 counts the pulse in ``frames_other``. Port 1 delivers nothing for it and counts it nowhere.
     - ``tb/interface`` (``tb_empty_datagram``: both cases on port 0 and an empty datagram before a command on port 1), ``tb/vdif``, ``tb/eth``.
     - Fixed. ``tb_empty_datagram`` fails on the RTL before the fix (6 of 50 checks, the data frame behind the empty datagram writes 0 of 128 words) and passes after it.
   * - R38
     - serious
     - A command writes ``scratch`` and ``domain_reset`` = 0x20 (eth_tx) or 0x40 (proc). The 64-cycle wait starts when the last payload word of the response reaches the UDP sender, but the sender still writes its header words, the frame FIFO publishes the frame, two flops carry it to eth_tx_clk and the MAC needs at least 576 ns for the frame, against the 800 ns of the wait. The response is cut with TX_ER or lost, more so behind a dump segment.
     - The control unit marks the response of a command that writes ``domain_reset``. Port 1 records the FIFO position at which that datagram is committed and holds a busy flag until the transmit side's read pointer, already synchronized into proc for the free count, has passed it. The 64 cycles count from the flag's fall and cover the MAC's tail of at most 25 eth_tx cycles. A later write adds its bits and all wait for the later response, and the bits take effect at the latest 32,768 cycles after the last write.
     - ``tb/interface`` (``tb_reset_response``: the real UDP sender, frame FIFO and MAC, 0x20 and 0x40 on an idle port and behind a dump segment), ``tb/control`` (each domain bit, a later write, a response that never leaves).
     - Fixed. ``tb_reset_response`` fails before the fix (8 of 95 checks, the eth_tx response cut at 69 bytes) and passes after it, with the reset 57.7 to 58.6 proc cycles after the response's last byte.
   * - R39
     - minor
     - Slot 0 is loaded with a segment whose start frame lies before the first frame that the feeder processes, and armed before the start. The dump takes ``segment_late`` from the feeder's one-cycle pulse at the late start, so only the first period's dump carries it, although every later period runs under the same segment with its registers as loaded.
     - The feeder keeps the late mark of the segment in force and reports it with every frame that the segment runs. The dump collects it per frame of the period.
     - Top-level cases ``segment_late_start`` and ``segment_late_armed``, with the flag items checked on the RTL's own dump headers; ``tb/feeder``, ``tb/control``.
     - Fixed. Both cases fail on the RTL before the fix and pass after it.
   * - R40
     - serious
     - The DCO of one ADC stops 30,000 to 60,000 cycles before a PPS and runs again 60,000 to 90,000 cycles later. The dump of the period that holds the lost samples carries no flag of the band, and ``adc_restart`` comes a dump later, so a clock lost over several periods leaves every dump of them unflagged, against the requirement that a lost ADC clock is flagged in the next dump.
     - Flags ``adc_lost_0`` and ``adc_lost_1`` (bits 13 and 14), set in the dump of every period for which the feeder read a local word of the band with a matching tag and a clear band valid bit.
     - Top-level cases ``adc_clock_lost`` (two clocks lost over a PPS), ``adc_clock_stop`` and ``reset_adc`` with the flag items checked on the RTL's dump headers; ``tb/feeder``, ``tb/control``.
     - Fixed. The three cases fail on the RTL before the fix and pass after it.
   * - R41
     - minor
     - ``flow/pnr.sh`` sets its own device options, from which every timing figure comes. With its grade changed to 6, or the device to another package and grade, the flow check still passes, because it read only the Makefile's line. The out-of-context scripts were not read at all, and the hold check took the grade 8 table whatever the run.
     - The flow check reads the device, package and grade of every ``nextpnr-ecp5`` and ``ecppack`` command of the Makefile and the flow scripts, and fails on anything else or anything it cannot read. The hold check takes the grade from the routed netlist.
     - ``tests/test_flowcheck.py``, ``tests/test_hold_check.py``, planted fault F10 on the device line of ``flow/pnr.sh``.
     - Fixed (``runs/flow_check``).
