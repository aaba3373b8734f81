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

The two SRAMs share the address and control outputs, and each has its own 36 DQ pins and its own forwarded clock. Every address, control and DQ register runs on sram_clk. The forwarded clocks leave through ODDRX1F registers on sram_fwd_clk, which runs 180 degrees (5.0 ns) behind sram_clk, so the SRAM samples the outputs launched at edge 0 of sram_clk at its own edge E0 = 5.0 + c + f, where c is the clock-to-output time of the forwarded clock pin.

SRAM figures are those of a typical 166 MHz pipelined ZBT-class part, from the AC Timing Characteristics of the K7N803645B 256Kx36 and 512Kx18 Pipelined NtRAM data sheet (speed -16). The 2M x 36 parts on the board are assumed to be at least as fast. A pipelined ZBT SRAM drives read data for the address taken at E0 from tCD after E0 + 10 until tOH after E0 + 20, so the controller samples it at the third clock, where the SRAM also samples write data (IDT application note AN-204, A Comparison of Zero Bus Turn-around (ZBT) SRAMs and Late Write SRAMs, section Comparison). The SRAM models of the testbenches drive the word in exactly this window and X outside it.

====================================  ======  =====  ==================================
SRAM figure                           Symbol  Value  Source
====================================  ======  =====  ==================================
clock to output valid                 tCD     3.5    K7N803645B data sheet
output hold from clock                tOH     1.5    K7N803645B data sheet
clock high to output high impedance   tHZC    3.0    K7N803645B data sheet
address, control and data setup       tS      1.5    K7N803645B data sheet
address, control and data hold        tH      0.5    assumed, not in the retrieved table
====================================  ======  =====  ==================================

The interface runs with these settings:

=============================================  ==========================================
Setting                                        Value
=============================================  ==========================================
sram_fwd_clk phase (PLL_A CLKOS2)              180 degrees, CLKOS2_CPHASE 11, FPHASE 0
read capture (``CAPTURE_FALLING``)             1, falling edge of sram_clk (IDDRX1F Q1)
DQ input delay (``DQ_DELAY``)                  0 taps
``READ_LATENCY``                               3 cycles from the address on the pins
=============================================  ==========================================

Address, control and write data
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Address, control and data outputs and the forwarded clock are all I/O registers of one device, so their clock-to-output times track each other and the budget uses the skew ``s`` between them rather than the full tCO range. Write data is launched two sram_clk cycles after its address and is sampled at E0 + 20, so it has the same budget as the address.

===================================  ==========================  ======
Path                                 Calculation                 Margin
===================================  ==========================  ======
setup at the SRAM                    5.0 - s - tS                3.0
hold at the SRAM                     10 - 5.0 - s - tH           4.0
===================================  ==========================  ======

Read capture
^^^^^^^^^^^^

The read word crosses the board twice and passes the forwarded clock output once, so here the absolute range of c (1.5 to 3.4) counts. Measured from the sram_clk edge that launched the address, the word is valid at the FPGA pins

::

   from  15.0 + c,max + 2f + tCD  = 23.1
   to    25.0 + c,min + 2f + tOH  = 29.2

Each DQ input passes a DELAYF of ``d`` before its IDDRX1F on sram_clk, which moves the window later by ``d``. The IDDRX1F samples on the rising edge (Q0) and on the falling edge (Q1):

==============================  ======  ==========================================  =====================
Capture edge                    d       Calculation                                 Setup, hold margin
==============================  ======  ==========================================  =====================
falling, 25 ns (Q1)             0       25 - 23.1 - tSUPLL, 29.2 - 25 - tHPLL       1.2, 3.4
rising, 30 ns (Q0)              0       30 - 23.1 - tSUPLL, 29.2 - 30 - tHPLL       6.2, -1.6
rising, 30 ns (Q0)              3.175   same with the window moved by d             3.0, 1.6
==============================  ======  ==========================================  =====================

The word is taken from Q1 at the falling edge 25 ns after the address launch, with no DELAYF delay. The rising edge with all 127 taps gives slightly more, but only through the absolute delay of the DELAYF, an assumed figure with no stated spread, and a 20% shorter tap would leave it at 0.9 ns of hold. The falling edge does not depend on that figure and returns the word one cycle earlier. The IDDRX1F passes Q1 on at the rising edge 30 ns after the launch, three cycles after the address was on the pins, which is ``READ_LATENCY``.

A read that follows a write in the next cycle finds the FPGA still driving DQ. The write data register releases the pins at its next edge, 30 ns after the launch of the read address, and is off by 30 + tCOPLL = 33.4 (tCOPLL taken for the output disable as well). The word of the read is captured at 35 ns:

===================================  ========================  ======
Path                                 Calculation               Margin
===================================  ========================  ======
read word after a write, setup       35 - 33.4 - tSUPLL        0.9
===================================  ========================  ======

Bus turnaround
^^^^^^^^^^^^^^

When a write follows a read, the SRAM drives the read word until tHZC after its edge while the FPGA turns its DQ drivers on for the write data. For a write in the cycle right after the read, the FPGA edge comes 5.0 ns after the SRAM edge that ends the read, less the skew:

===================================  ========================  ======
Path                                 Calculation               Margin
===================================  ========================  ======
SRAM off before the FPGA drives      5.0 - s - tHZC            1.5
===================================  ========================  ======

The controller leaves one idle cycle between a read and a write, which adds 10 ns to this margin.

When a read follows a write, the SRAM may drive the new read word from tOH after the edge at which it samples the write data (tCLZ is not in the retrieved table, so tOH is taken as the earliest change of its outputs). The FPGA keeps driving the write data until its own next edge, 5.0 ns after that SRAM edge, so the two drivers can overlap by up to 5.0 + s - tOH = 4.0 ns. With a phase delay of ``p`` ns the overlap is 9.0 - p, which is positive at every phase that keeps the write hold margin (9.0 - p) positive, so no phase removes it. It corrupts no data, because the read word is captured after the release (0.9 ns above), but up to 36 pins per device contend for as long on every write-to-read turn. Releasing DQ at the falling edge after the write data would end the overlap with 1.0 ns to spare at 180 degrees. The controller does not do this, and the overlap is an open item of this budget.

Forwarded clock phase
^^^^^^^^^^^^^^^^^^^^^

With a phase delay of ``p`` ns the margins above become ``p - 2.0`` (write setup), ``9.0 - p`` (write hold), ``6.5 - p`` (turnaround) and ``9.0 - p`` (overlap), and the read window moves with ``p``. A read after a write keeps ``T + 10 - 33.4 - tSUPLL - d`` for a capture edge at ``T``. The smallest margin of the interface for some phases on the 5.625-degree grid of PLL_A, with the DELAYF set to balance the read margins where the rising edge is used:

=====  ===  ==============  ===========  =======  =======  ===========  ==========  ===============  =======
Phase  p    Capture         DELAYF taps  Write    Read     After write  Turnaround  Smallest margin  Overlap
=====  ===  ==============  ===========  =======  =======  ===========  ==========  ===============  =======
180.0  5.0  falling, 25 ns  0            3.0/4.0  1.2/3.4  0.9          1.5         0.9              4.0
202.5  5.6  rising, 30 ns   127          3.6/3.4  2.4/2.2  2.7          0.9         0.9              3.4
225.0  6.3  rising, 30 ns   106          4.3/2.8  2.3/2.3  3.2          0.3         0.3              2.8
270.0  7.5  rising, 30 ns   56           5.5/1.5  2.3/2.3  4.5          -1.0        -1.0             1.5
=====  ===  ==============  ===========  =======  =======  ===========  ==========  ===============  =======

180 degrees (CLKOS2_CPHASE 11, CLKOS2_FPHASE 0) closes every path with 0.9 ns or more, and it is the only phase of the table whose read margins do not rest on the absolute delay of the DELAYF. At 202.5 degrees the smallest margin is also 0.9 ns, set by a write in the cycle right after a read, which the idle cycle of the controller avoids, but its read hold needs all 127 taps to be as long as assumed. 270 degrees, the phase of the first plan, meets the read and write paths but overlaps the drivers at a turn without the idle cycle. If the SRAM and ECP5 figures change when they are confirmed, the phase, ``CAPTURE_FALLING``, ``DQ_DELAY`` and ``READ_LATENCY`` are set again together from this table, and the phase is entered in the clock and reset plan. A rising-edge capture adds one cycle to ``READ_LATENCY``, because the IDDRX1F passes Q0 on one cycle after it samples.

RGMII receive
-------------

The PHYs are strapped for their internal receive delay, so RXD and RX_CTL arrive centred on RXC. At the FPGA pins the data is valid for at least TsetupR = 1.0 ns before and TholdR = 1.0 ns after each RXC edge (RGMII Version 2.0 timing table, as given in the RGMII Timing section of the KSZ9031RNX data sheet). RXC enters on a PCLK pin and reaches the IDDRX1F cells over the primary clock network, so the pad figures apply. Each RXD and RX_CTL input passes a DELAYF at tap 0 (``RX_DELAY`` of ``rgmii_io``) before its IDDRX1F. The figures with the input delay in the data path are taken to hold at tap 0, and every further tap adds 0.025 ns to the data path.

=====================================  ===========================  ===========================
Input path                             Calculation                  Setup, hold margin
=====================================  ===========================  ===========================
no input delay                         1.0 - tSU, 1.0 - tH          1.0, -1.7
DELAYF at tap 0 (as built)             1.0 - tSU_DEL, 1.0 - tH_DEL  -0.2, 1.0
DELAYF at tap n                        same, data 0.025n later      -0.2 - 0.025n, 1.0 + 0.025n
DELAYF at tap 0, RX_CLK 0.60 ns later  1.6 - tSU_DEL, 0.4 - tH_DEL  0.4, 0.4
=====================================  ===========================  ===========================

No FPGA setting closes this budget alone. Without the input delay the register needs a window of tSU + tH = 2.7 ns, wider than the 2.0 ns that the PHY guarantees. With the input delay it needs 1.2 ns, but the window lies 0.2 ns too early, and a DELAYF can only move the data later. The budget is closed at the PHY instead. The KSZ9031RNX can lengthen its RX_CLK delay by up to 1.38 ns beyond the 1.2 ns default through its RGMII pad skew registers (RGMII Timing section of its data sheet). Lengthened by 0.60 ns (10 steps of the RX_CLK pad skew above its default), it moves the data window 0.6 ns earlier against RXC, and both margins become 0.4 ns. The host writes this setting through ``eth_mdio`` after every PHY reset, by the indirect MMD access to the RGMII clock pad skew register (MMD 2, register 8), and leaves the GTX_CLK field at its default. The step size of the pad skew is a data sheet value with no stated tolerance, so this row rests on it as well as on the assumed ECP5 figures.

RGMII transmit
--------------

The PHYs add no transmit delay, so they need TXC at their pins 1.0 to 2.6 ns after TXD and TX_CTL change (TskewR of the same table). TXD and TX_CTL leave ODDRX1F cells on eth_tx_clk, and TXC leaves an ODDRX1F with constant data on eth_txc_clk, 81 degrees (1.8 ns, PLL_B CLKOS_CPHASE 5, CLKOS_FPHASE 1) later. All three are PLL_B outputs through alike I/O registers, so only the skew ``s`` and the PLL phase step error (taken as 0.1) spread the delay:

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
