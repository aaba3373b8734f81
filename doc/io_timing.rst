External interface timing
=========================

Every external interface is registered in its I/O cell, so each budget below runs from an I/O register to the far device or back, plus the board. Times are in nanoseconds. A positive margin means the requirement is met with that much to spare.

Most figures are assumed until the board and the parts are fixed. The ECP5 figures are taken for speed grade 8 from the table of general I/O pin parameters in the External Switching Characteristics section of the ECP5 and ECP5-5G Family Data Sheet. That table could not be retrieved from the public copies searched for this document, so every ECP5 figure is marked assumed and must be checked against the data sheet before release. nextpnr takes no input or output delay constraints, so its routed timing report does not check these budgets.

Device and board figures
------------------------

===================================================  ================  =========  ==========================================
Figure                                               Symbol            Value      Source
===================================================  ================  =========  ==========================================
output register, clock from a PLL, maximum           tCOPLL            3.4        assumed, ECP5 data sheet
output register, clock from a PLL, minimum           tCOPLL,min        1.5        assumed
input register setup and hold, PLL clock             tSUPLL, tHPLL     0.7, 0.8   assumed, ECP5 data sheet
input register setup and hold, pad clock             tSU, tH           0.0, 2.7   assumed, ECP5 data sheet
same, with the input delay in the data path          tSU_DEL, tH_DEL   1.2, 0.0   assumed, ECP5 data sheet
skew between two outputs of one bus                  s                 0.5        assumed, with the board length mismatch
DELAYF step                                          -                 0.025      assumed, 127 steps give 3.175
board flight time, FPGA to SRAM and back             f                 0.6        assumed, about 90 mm each way
===================================================  ================  =========  ==========================================

The PLL figures apply to sram_clk, sram_fwd_clk, proc_clk, eth_tx_clk and eth_txc_clk, because PLL_A and PLL_B compensate the insertion delay of the clock tree. The pad figures apply to the ADC DCO and the PHY RXC, which reach their I/O registers over the primary clock network without a PLL.

ZBT SRAM at 100 MHz
-------------------

The two SRAMs share the address and control outputs, and each has its own 36 DQ pins and its own forwarded clock. Every address, control and DQ register runs on sram_clk. Address, control and write data leave ODDRX1F cells. An ODDRX1F takes D0 and D1 on a rising edge of sram_clk and drives them two cycles later, D0 in the high half of that cycle and D1 in the low half. Each new value goes to D1, with the previous value repeated on D0, so each of these outputs changes 5.0 ns after the rising edge at which its output cycle begins. The DQ output enable is an SDR register in the same cell, which drives its input one cycle after it is loaded. Its input therefore passes two fabric flops on sram_clk first, so that it changes on the same edge as the output cycle of the write data. The forwarded clocks leave ODDRX1F cells on sram_fwd_clk, which runs in phase with sram_clk. Times in this section are measured from the rising edge at which the output cycle of an address begins, two cycles after the edge that loads it. The SRAM samples the address at its own edge E0 = 10 + c + f, where c is the clock-to-output time of the forwarded clock pin.

The two-cycle latency of the ODDRX1F is a figure from public reports, not from the data sheet. The amaranth project found that the output enable of an ECP5 DDR output had to be delayed by two cycles against an SDR register, tested it on hardware, and read the same two register stages on SCLK in the vendor's simulation model of the ODDRX1F (amaranth-lang/amaranth issue "ECP5 DDRBuffer has broken OE handling" and pull request "vendor._lattice: delay OE for ECP5 DDR buffer"). The behavioural ODDRX1F of the RTL simulation and of the gate-level run have the same two stages.

This arrangement comes from the write-to-read turn. An ECP5 I/O cell has one clock and one clock polarity for its output and tristate registers, so DQ cannot be released half a cycle after the write data from two SDR registers. Instead the data move to the falling edge through the ODDRX1F, and the tristate register releases DQ on the rising edge at which the SRAM samples the write data.

SRAM figures are those of a typical 166 MHz pipelined ZBT-class part, from the AC Timing Characteristics of the K7N803645B 256Kx36 and 512Kx18 Pipelined NtRAM data sheet (speed -16). The 2M x 36 parts on the board are assumed to be at least as fast. A pipelined ZBT SRAM drives read data for the address taken at E0 from tCD after E0 + 10 until tOH after E0 + 20, so the controller samples it at the third clock, where the SRAM also samples write data (IDT application note AN-204, A Comparison of Zero Bus Turn-around (ZBT) SRAMs and Late Write SRAMs, section Comparison). The SRAM models of the testbenches drive the word in exactly this window and X outside it, and they fail a run in which the FPGA's DQ output enable overlaps the SRAM's drive window widened by ``s`` on each side.

====================================  ======  =====  ===============================================
SRAM figure                           Symbol  Value  Source
====================================  ======  =====  ===============================================
clock to output valid                 tCD     3.5    K7N803645B data sheet
output hold from clock                tOH     1.5    K7N803645B data sheet
clock high to output high impedance   tHZC    3.0    K7N803645B data sheet
clock high to output low impedance    tLZC    1.5    assumed equal to tOH, not in the retrieved table
address, control and data setup       tS      1.5    K7N803645B data sheet
address, control and data hold        tH      0.5    assumed, not in the retrieved table
====================================  ======  =====  ===============================================

The interface runs with these settings:

=============================================  ==========================================
Setting                                        Value
=============================================  ==========================================
sram_fwd_clk phase (PLL_A CLKOS2)              0 degrees, CLKOS2_CPHASE 7, FPHASE 0
read capture (``CAPTURE_FALLING``)             0, rising edge of sram_clk (IDDRX1F Q0)
DQ input delay (``DQ_DELAY``)                  0 taps
``READ_LATENCY``                               6 cycles from the edge that loads the address
=============================================  ==========================================

Address, control and write data
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Address, control and data outputs and the forwarded clock are all ODDRX1F cells of one device with the same latency, so their clock-to-output times track each other and the budget uses the skew ``s`` between them rather than the full tCO range. The clock-to-output time of an ODDRX1F from either edge is taken as tCOPLL, an assumed figure like the others. Write data are loaded two cycles after their address and sampled at E0 + 20, so they have the same setup as the address.

===================================  ==========================  ======
Path                                 Calculation                 Margin
===================================  ==========================  ======
setup at the SRAM                    5.0 - s - tS                3.0
hold at the SRAM                     10 - 5.0 - s - tH           4.0
===================================  ==========================  ======

The hold of a write that is followed by another write is also 4.0, because the driver stays on and the next word changes the pins 5.0 ns after the edge. After the last write of a run the tristate register releases DQ on the rising edge at E0 + 20, up to ``s`` before the SRAM edge, while D0 holds the word until then. The word is then kept on the undriven net by its own charge until the SRAM turns its outputs on, no earlier than tLZC after its edge, so the hold of that word rests on tLZC - tH = 1.0 ns of undriven net. This holds only without parallel termination on DQ, which the board must not add.

Read capture
^^^^^^^^^^^^

The read word crosses the board twice and passes the forwarded clock output once, so here the absolute range of c (1.5 to 3.4) counts. Measured from the start of the address output cycle, the word is valid at the FPGA pins

::

   from  20.0 + c,max + 2f + tCD  = 28.1
   to    30.0 + c,min + 2f + tOH  = 34.2

Each DQ input passes a DELAYF of ``d`` before its IDDRX1F on sram_clk, which moves the window later by ``d``. The IDDRX1F samples on the rising edge (Q0) and on the falling edge (Q1):

==============================  ======  ==========================================  =====================
Capture edge                    d       Calculation                                 Setup, hold margin
==============================  ======  ==========================================  =====================
rising, 30 ns (Q0)              0       30 - 28.1 - tSUPLL, 34.2 - 30 - tHPLL       1.2, 3.4
falling, 35 ns (Q1)             0       35 - 28.1 - tSUPLL, 34.2 - 35 - tHPLL       6.2, -1.6
==============================  ======  ==========================================  =====================

The word is taken from Q0 at the rising edge 30 ns after the output cycle of the address began, with no DELAYF delay, so the capture does not rest on the absolute delay of the DELAYF. The IDDRX1F passes Q0 on at the next rising edge, 40 ns after the output cycle began and 60 ns after the load, so ``READ_LATENCY`` is 6. The IDDRX1F latency of one cycle is that of the project's behavioural model and has not been checked against the vendor's model.

A read that follows a write in the next cycle is captured at 40 ns, while the FPGA stopped driving the write data at 30 + tCOPLL = 33.4 (tCOPLL taken for the output disable as well, and both counted from the output cycle of the write):

===================================  ========================  ======
Path                                 Calculation               Margin
===================================  ========================  ======
read word after a write, setup       40 - 33.4 - tSUPLL        5.9
===================================  ========================  ======

Bus turnaround
^^^^^^^^^^^^^^

When a read follows a write in the next cycle, the SRAM samples the write data and may turn its outputs on for the read word tLZC after the same edge, E0 + 20. The FPGA releases DQ on its rising edge at 30 ns, which comes ``s`` or less after the forwarded clock edge, and both cross the same board to the SRAM.

When a write follows a read, the SRAM drives the read word until tHZC after the edge that ends it, E0 + 20. The controller leaves one idle cycle between a read and a write, so the FPGA turns DQ on at 40 ns, 10 ns after that edge. Because the output enable now turns on half a cycle before the write data, this idle cycle is required: without it the FPGA would turn DQ on at 30 ns and overlap the read word by 3.5 ns.

===================================  ========================  ======
Path                                 Calculation               Margin
===================================  ========================  ======
FPGA off before the SRAM drives      tLZC - s                  1.0
SRAM off before the FPGA drives      10 - s - tHZC             6.5
===================================  ========================  ======

Forwarded clock phase
^^^^^^^^^^^^^^^^^^^^^

With sram_fwd_clk delayed by ``p`` ns against sram_clk, the margins above become ``3.0 + p`` (setup), ``4.0 - p`` (hold), ``1.2 - p`` and ``3.4 + p`` (read capture at the rising edge), ``1.0 + p`` (write-to-read turn) and ``6.5 - p`` (read-to-write turn). The turn and the read setup limit each other, and their best balance is 1.1 ns at p = 0.1. On the 5.625-degree grid of PLL_A:

=======  ======  ===========  ===========  ===============  ===============  ===============
Phase    p       Write        Read         Write to read    Read to write    Smallest margin
=======  ======  ===========  ===========  ===============  ===============  ===============
354.4    -0.16   2.8/4.2      1.4/3.2      0.8              6.7              0.8
0.0      0.00    3.0/4.0      1.2/3.4      1.0              6.5              1.0
5.6      0.16    3.2/3.8      1.0/3.6      1.2              6.3              1.0
11.3     0.31    3.3/3.7      0.9/3.7      1.3              6.2              0.9
=======  ======  ===========  ===========  ===============  ===============  ===============

0 degrees (CLKOS2_CPHASE 7, CLKOS2_FPHASE 0) is used. 5.625 degrees gives 0.04 ns more, which is below the resolution of the assumed figures. If the SRAM and ECP5 figures change when they are confirmed, the phase, ``CAPTURE_FALLING``, ``DQ_DELAY`` and ``READ_LATENCY`` are set again together from this table, and the phase is entered in the clock and reset plan.

The first design of this interface kept every output on an SDR register on the rising edge and ran sram_fwd_clk at 180 degrees. It met the data paths with 0.9 ns or more, but the FPGA drove DQ until its next rising edge while the SRAM could already drive the read word, an overlap of up to 5.0 + s - tOH = 4.0 ns on every write-to-read turn that no phase removed.

The second design took the ODDRX1F to drive its inputs in the cycle in which they were loaded, and fed the DQ output enable without the two flops and the controller with ``READ_LATENCY`` 4. For a write command presented from T0 to T1 and loaded at T1, address and control then reach the pins in the cycle after T3 and the write data in the cycle after T5, while the output enable drives DQ only from T3 to T4. An isolated write is sampled from a released bus, the last two words of a write run are lost, and at a read-idle-write turn the FPGA drives DQ from T3 to T4 while the SRAM still drives the read word until about T4 + 6.4 ns. The word of a read presented in the same cycle is valid at the FPGA from T5 + 8.1 ns to T6 + 4.2 ns but is captured at T4. The SRAM testbench and the ZBT models see all three failures once the behavioural ODDRX1F has its two stages (``runs/io``).

RGMII receive
-------------

The PHYs are strapped for their internal receive delay, so RXD and RX_CTL arrive centred on RXC. At the FPGA pins the data is valid for at least TsetupR = 1.0 ns before and TholdR = 1.0 ns after each RXC edge (RGMII Version 2.0 timing table, as given in the RGMII timing section of the PHY's data sheet). RXC enters on a PCLK pin and reaches the IDDRX1F cells over the primary clock network, so the pad figures apply. Each RXD and RX_CTL input passes a DELAYF at tap 0 (``RX_DELAY`` of ``rgmii_io``) before its IDDRX1F. The figures with the input delay in the data path are taken to hold at tap 0, and every further tap adds 0.025 ns to the data path.

=====================================  ===========================  ===========================
Input path                             Calculation                  Setup, hold margin
=====================================  ===========================  ===========================
no input delay                         1.0 - tSU, 1.0 - tH          1.0, -1.7
DELAYF at tap 0, PHY at its default    1.0 - tSU_DEL, 1.0 - tH_DEL  -0.2, 1.0
DELAYF at tap n                        same, data 0.025n later      -0.2 - 0.025n, 1.0 + 0.025n
DELAYF at tap 0, RX_CLK 0.60 ns later  1.6 - tSU_DEL, 0.4 - tH_DEL  0.4, 0.4 (as built)
=====================================  ===========================  ===========================

No FPGA setting closes this budget alone. Without the input delay the register needs a window of tSU + tH = 2.7 ns, wider than the 2.0 ns that the PHY guarantees. With the input delay it needs 1.2 ns, but the window lies 0.2 ns too early, and a DELAYF can only move the data later. The budget is closed at the PHY instead. The board's PHY adjusts its RX_CLK delay through the RGMII clock pad skew register (MMD 2, register 8), whose RX_CLK field (bits 4:0) defaults to 15 in steps of 0.06 ns. At 25 the clock comes 0.60 ns later, the data window moves 0.6 ns earlier against RXC, and both margins become 0.4 ns. The GTX_CLK field (bits 9:5) stays at its default of 15, because the transmit budget below assumes no PHY delay on transmit.

The image writes this register itself, because port 1 carries the host's own commands and could not reliably receive a command that sets it. Each port's ``eth_mac`` waits ``PHY_WAIT`` after every proc reset and after every PHY reset that the host asserts through ``phy_reset``, writes the register through the MMD access registers 13 and 14, reads register 14 back and repeats the writes until it reads 0x01F9, as listed in the Interface document. The wait applies after a proc reset too, because the board may hold the PHY in reset until the FPGA is configured, and a PHY ignores MDIO for a time after its reset ends.

==========================================  ===============  ==========================================================
PHY setting                                 Value            Source
==========================================  ===============  ==========================================================
PHY address (``PHY_ADDRESS``)               1                board strap, assumed
RX_CLK pad skew (``RX_CLOCK_SKEW``)        25               register word 0x01F9, GTX_CLK left at 15
pad skew step                               0.06 ns          PHY data sheet, no tolerance stated, assumed
wait after a reset (``PHY_WAIT``)           1 ms             assumed, the data sheet reset timing was not retrieved
write sequences (``SETUP_ATTEMPTS``)        at most 8        until the read-back matches, then the port gives up
==========================================  ===============  ==========================================================

The last row of the input table rests on the step size of the pad skew as well as on the assumed ECP5 figures. The top-level PHY model checks this window on every RXC edge. It reads the RX_CLK field that the image has written over MDIO, compares the resulting window with tSU_DEL and tH_DEL, inverts every RXD nibble while the window is short, and counts the frame edges received that way as failures. It ignores MDIO for 50 us after power-up and after each PHY reset (plusarg ``phy_mdio_quiet_us``), and the top-level testbench sets ``PHY_WAIT`` to 8,000 cycles (100 us).

RGMII transmit
--------------

The PHYs add no transmit delay, so they need TXC at their pins 1.0 to 2.6 ns after TXD and TX_CTL change (TskewR of the same table). TXD and TX_CTL leave ODDRX1F cells on eth_tx_clk, and TXC leaves an ODDRX1F with constant data on eth_txc_clk, 81 degrees (1.8 ns, PLL_B CLKOS_CPHASE 5, CLKOS_FPHASE 1) later. All three are PLL_B outputs through alike I/O registers with the same two-cycle ODDRX1F latency, so only the skew ``s`` and the PLL phase step error (taken as 0.1) spread the delay:

=================================  ========================  ======
Path                               Calculation               Margin
=================================  ========================  ======
clock delay above the minimum      1.8 - s - 0.1 - 1.0       0.2
clock delay below the maximum      2.6 - (1.8 + s + 0.1)     0.2
=================================  ========================  ======

The 200 ps step of PLL_B allows 1.8 ns or 2.0 ns near the middle of the TskewR range. 2.0 ns (90 degrees) leaves 0.4 ns on the early side and none on the late side, so 1.8 ns is used.

ADC LVDS lanes
--------------

Each ADC lane carries 160 Mb/s, a bit time of 6.25 ns, and the ADC centres DCO in the data eye. The alignment sweep sets each lane's DELAYF to the middle of the widest passing run, so the insertion delay of the DCO on the primary clock network is removed by measurement, and the budget is the eye against the register's window.

=============================================  ============  ====================
Figure                                         Value         Source
=============================================  ============  ====================
bit time                                       6.25
data to DCO skew at the ADC                    +-0.3         assumed
jitter, duty cycle and crosstalk               0.3           assumed
eye at the FPGA pins                           5.35          6.25 - 2 x 0.3 - 0.3
register window (tSU_DEL + tH_DEL)             1.2           assumed
tap step                                       0.025
drift after alignment, each side               0.2           assumed
margin each side of the centred window         1.86          (5.35 - 1.2 - 0.025) / 2 - 0.2
=============================================  ============  ====================

The eye is wider than the 3.175 ns DELAYF range, so a passing run can reach tap 0 or tap 127. The chosen tap then lies at least half the visible run, 1.6 ns, from either end of the range, which still leaves 1.0 ns beyond the register window. A host re-alignment is needed after a large temperature change.

PPS input
---------

The PPS is registered once in its I/O cell on proc_clk, in an IDDRX1F whose falling-edge sample (Q1) is used (``pps_io``). proc_clk is CLKOP of PLL_A with zero phase and CLKOP feedback, so its rising edges coincide with rising edges of the 10 MHz reference at the pads, and the station PPS is aligned to the same reference. The PPS edge is assumed to arrive within 1.0 ns of a reference edge, and the PLL static phase error is taken as 0.2.

================================================  ========================================  ==================
Capture                                           Calculation                               Setup, hold margin
================================================  ========================================  ==================
rising edge of proc_clk, no delay                 -1.0 - 0.2 - tSUPLL, same for hold        -1.9, -2.0
DELAYF at 127 taps (3.175 ns)                     12.5 - 3.175 - 1.2 - tSUPLL,              7.4, 1.2
                                                  3.175 - 1.2 - tHPLL
falling edge of proc_clk (as built)               6.25 - 1.2 - tSUPLL, 6.25 - 1.2 - tHPLL   4.35, 4.25
================================================  ========================================  ==================

On the rising edge the PPS edge falls inside the capture window, so the cycle in which it is seen could move by one between seconds. The falling edge places it mid-period with more than 4 ns on each side, and it rests on no delay figure. The IDDRX1F passes Q1 on at the next rising edge, so a PPS edge that arrives within 1.2 ns of the rising edge that begins cycle m is seen by the edge detector in cycle m + 1, and cycle m + 2 is cycle 0 of the new second. This fixed offset is the same in every second, and the top-level testbench drives each PPS edge 1 ns before or 1 ns after that rising edge, alternately, to show that both give the same cycle.
