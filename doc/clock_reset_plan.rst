Clock and reset plan
====================

The receiver has nine clocks. Five come from two PLLs that share the station's 10 MHz reference, and four enter on PCLK pins from the ADCs and the Ethernet PHYs. Because proc_clk and the PPS both follow the reference, every station second holds exactly 80,000,000 proc_clk cycles.

Clocks
------

Phase is given in degrees of the clock's own period, relative to the zero-phase setting of its PLL, at which CLKOP is aligned with the reference.

============  ==========================================  ===  =====  ==========================================
Clock         Source                                      MHz  Phase  Used by
============  ==========================================  ===  =====  ==========================================
ref_clk_10m   pin W2 (LLC_GPLL0T_IN)                      10   -      PLL_A directly, PLL_B over a primary clock
adc0_clk      pin N6, adc0_dco (PCLKT7_0)                 80   -      ADC0 capture and lane alignment
adc1_clk      pin N21, adc1_dco (PCLKT2_0)                80   -      ADC1 capture and lane alignment
proc_clk      PLL_A CLKOP                                 80   0      processing, registers, PPS input register
sram_clk      PLL_A CLKOS                                 100  0      SRAM controller and every SRAM I/O register
sram_fwd_clk  PLL_A CLKOS2                                100  0      the two forwarded SRAM clock outputs
eth_tx_clk    PLL_B CLKOP                                 125  0      both RGMII transmitters
eth_txc_clk   PLL_B CLKOS                                 125  81     the TXC output registers
eth0_rx_clk   pin A12, eth0_rxc (PCLKT0_0)                125  -      Ethernet port 0 receiver
eth1_rx_clk   pin D13, eth1_rxc (PCLKT1_0)                125  -      Ethernet port 1 receiver
============  ==========================================  ===  =====  ==========================================

The LPF gives a FREQUENCY to each clock pin (``ref_clk_10m``, ``adc0_dco``, ``adc1_dco``, ``eth0_rxc``, ``eth1_rxc``). nextpnr derives the five PLL outputs from the EHXPLLL parameters and the 10 MHz of the reference, so the LPF carries no constraint for them.

PLL_A is placed at the lower-left PLL site next to W2 and takes the reference from the pad over its dedicated input. PLL_B is placed at the upper-left site and takes the reference over a primary clock. The RTL must fix both sites with a BEL attribute on the EHXPLLL instance (``(* BEL="X2/Y94/EHXPLL_LL" *)`` for PLL_A, ``(* BEL="X1/Y4/EHXPLL_UL" *)`` for PLL_B). Without it nextpnr hands out the sites nearest the reference pad in an order of its own, and PLL_B can take the lower-left site, which leaves PLL_A to reach the reference over a primary clock. If the router cannot bring the reference to PLL_B, PLL_B is cascaded from proc_clk instead, with CLKI_DIV 16, CLKFB_DIV 25 and CLKOP_DIV 5, which gives the same 5 MHz PFD and 625 MHz VCO.

The PHYs add the receive delay, so RXD is centred on RXC and captured on eth0_rx_clk and eth1_rx_clk after a DELAYF in each data input. On transmit the PHYs add none, so TXC leaves on eth_txc_clk, 81 degrees (1.8 ns) after TXD and TX_CTL on eth_tx_clk. The PPS is taken on the falling edge of proc_clk. The external interface timing sets these choices and the phase of sram_fwd_clk.

Global networks
---------------

Every clock runs on one of the sixteen primary clock networks through a DCCA. Only networks 0 to 7 reach block RAM and multiplier clock pins, so the four clocks that drive block RAM (proc_clk, eth_tx_clk, eth0_rx_clk, eth1_rx_clk) must each get one of them. The other six drive only flip-flops, LUT RAM write ports and I/O registers and can take any network.

nextpnr 0.11 walks the DCCA cells in the order of its cell table and gives the k-th buffer network k, except that a block RAM clock walked after the eighth buffer gets none and is routed over general interconnect without a warning. A fresh run walks the table in the order that the packer leaves. A placed or routed design that is read back from its file is walked in reverse order of cell names, because the file's cells are read in name order. Both orders put proc_clk or the receive clocks late in earlier runs of ``runs/pnr`` (proc_clk in runs 1 and 2, the two receive clocks in the reloaded design of run 4).

The flow therefore inserts the buffers itself and chooses which buffer carries which clock. ``clock_buffer`` is a plain connection in the RTL.

#. Before packing, ``flow/clock_networks.py`` inserts one DCCA per clock (``clock_buffer_<clock>``) and moves every clock pin of the clock onto its output net (``$glbnet$<clock>``). The PLL reference and feedback inputs stay on the source net. The script fails on a clock net it cannot find and on a load that is neither a clock pin nor a PLL input.
#. After packing, ``flow/clock_order.py`` reads the fresh walk order, which no later step changes, and the reload order from the cell names. It reconnects the buffers so that the four block RAM clocks sit on buffers that come among the first eight in both orders. With ten buffers at least six qualify. Each clock keeps the DCCA site that the packer chose for it, and the script fails when fewer buffers qualify than there are block RAM clocks.

Because the buffers are reconnected, a buffer's name does not tell its clock. The output net does.

=============  =====================  =======================================
Clock          Block RAM network      Network (runs/pnr, run 9, seed 1)
=============  =====================  =======================================
proc_clk       yes                    0
eth1_rx_clk    yes                    1
eth_txc_clk    no                     2
adc1_clk       no                     3
eth0_rx_clk    yes                    4
eth_tx_clk     yes                    5
adc0_clk       no                     6
sram_clk       no                     7
ref_por_clk    no                     8 (power-on counter only)
sram_fwd_clk   no                     9
=============  =====================  =======================================

The networks follow the packer's walk order, so another netlist can get another assignment with the same guarantee.

The place-and-route report fails any clock that was promoted without getting a network. ``tests/test_clock_order.py`` places a ten-clock design with four block RAM clocks, whose buffer names are out of creation order, writes it and routes it again from the written file. Without ``clock_order.py`` the reloaded design loses one block RAM network, and with it every clock keeps a network. An earlier form of the script that used only the fresh walk lost two block RAM networks on that design and proc_clk in a reloaded full-size placement (``runs/pnr``, run 7).

The two PLLs take the reference straight from its pad, and only the power-on counter runs on the buffered copy (``ref_por_clk``).

PLL settings
------------

proc_clk and sram_clk come from one VCO, so the VCO must be a common multiple of 80 MHz and 100 MHz. Within the 400 MHz to 800 MHz VCO range only 400 MHz and 800 MHz qualify. PLL_A runs at 800 MHz because the finer VCO period halves the phase step of sram_fwd_clk. Note that 800 MHz is the upper limit of the range, with no margin.

=====  =========  =========  =========  ==========================================
PLL    Input      PFD        VCO        Outputs
=====  =========  =========  =========  ==========================================
PLL_A  10 MHz     10 MHz     800 MHz    80 MHz (CLKOP), 100 MHz (CLKOS, CLKOS2)
PLL_B  10 MHz     5 MHz      625 MHz    125 MHz (CLKOP, CLKOS)
=====  =========  =========  =========  ==========================================

Both plans lie inside the data sheet ranges of the PLL: input 8 MHz to 400 MHz, PFD 3.125 MHz to 400 MHz, VCO 400 MHz to 800 MHz and output 3.125 MHz to 400 MHz. The VCO runs at the PFD frequency times CLKFB_DIV times the divider of the feedback output (CLKOP), and each output runs at the VCO frequency over its own divider.

The RTL must use these EHXPLLL parameters. CLKOS3 is disabled on both PLLs, and PLL_B also leaves CLKOS2 disabled.

=============  =====  =====
Parameter      PLL_A  PLL_B
=============  =====  =====
CLKI_DIV       1      2
CLKFB_DIV      8      25
FEEDBK_PATH    CLKOP  CLKOP
CLKOP_DIV      10     5
CLKOP_CPHASE   9      4
CLKOP_FPHASE   0      0
CLKOS_DIV      8      5
CLKOS_CPHASE   7      5
CLKOS_FPHASE   0      1
CLKOS2_DIV     8      -
CLKOS2_CPHASE  7      -
CLKOS2_FPHASE  0      -
=============  =====  =====

Phase
^^^^^

An output with divider D and phase p degrees is shifted by s = p / 360 x 8D steps of one eighth of a VCO period, and s must be a whole number. The parameters are then

::

   CPHASE = D - 1 + floor(s / 8)
   FPHASE = s mod 8

so CPHASE = D - 1 with FPHASE = 0 is the zero-phase setting. The step is 156.25 ps on PLL_A (5.625 degrees of sram_fwd_clk) and 200 ps on PLL_B (9 degrees of eth_txc_clk). sram_fwd_clk at 0 degrees is s = 0, CPHASE 7 and FPHASE 0, the same as sram_clk, and eth_txc_clk at 81 degrees is s = 9, CPHASE 5 and FPHASE 1. A later change of either stays on this grid and is entered in both tables and in the PLL wrapper.

ecppll
^^^^^^

``tools/pllcheck.py`` recomputes every frequency and phase from the parameter table and checks the ranges above. It fails when an EHXPLLL parameter of ``pll_a`` or ``pll_b`` differs from the table, or when a wrapper enables an output that the table leaves out. It then asks ecppll for the same frequencies and phases and fails on any VCO or output frequency, or phase, that differs from the table. ecppll proposes:

=============  ======================  ======================
ecppll         PLL_A                   PLL_B
=============  ======================  ======================
CLKI_DIV       1                       2
CLKFB_DIV      8                       25
CLKOP_DIV      7                       5
CLKOS_DIV      5                       5
CLKOS2_DIV     5                       -
VCO            560 MHz                 625 MHz
Outputs        80, 112, 112 MHz        125, 125 MHz
=============  ======================  ======================

For PLL_B ecppll agrees with the table in every divider and frequency. Its CPHASE values (2 for CLKOP, 3 with FPHASE 1 for CLKOS) count from a different zero, but the shift of CLKOS against CLKOP is the same 1.125 VCO periods.

For PLL_A ecppll cannot produce the plan. It chooses the VCO for CLKOP alone, taking the legal VCO nearest 600 MHz (560 MHz), and then truncates the secondary dividers, so CLKOS and CLKOS2 come out at 112 MHz. No VCO in the legal range other than 400 MHz and 800 MHz gives both 80 MHz and 100 MHz, and ecppll never selects either of them for an 80 MHz primary. The table above is legal by the same limits that ecppll applies, but the ecppll comparison fails for PLL_A and stays a known failure of ``pllcheck``.

Clock crossings
---------------

Every crossing is listed in ``tools/cdc_crossings.csv`` and checked against the synthesized netlist by ``tools/cdc_check.py``, which finds every flip-flop, I/O register and block RAM port with its clock, traces the logic in front of each one back to flip-flops, and reports every path whose two ends are on different clocks. The check fails on a crossing that the list does not hold, on a row that matches no crossing, on a clock it cannot trace to a known clock net, and on logic between the source flop and the first flop of a two-flop, gray-pointer or toggle synchronizer. It also fails when that first flop drives anything but the second, and when a reset crossing is listed as data or the reverse. The known clock nets are those of ``ddor_top``: ref_clk_10m, proc_clk, sram_clock, sram_fwd_clk, eth_tx_clk, eth_txc_clk, adc0_dco, adc1_dco, eth0_rxc and eth1_rxc. They are the clocks of the table above under their RTL names, and ref_clk_10m also clocks the power-on counter.

The mechanisms are these:

==============  ===========================================================================================
Mechanism       Rule
==============  ===========================================================================================
two-flop        a level that may change at any time, taken by two flops on the destination clock
gray            a gray-coded pointer, in which one bit changes per step, taken bit by bit by two flops
toggle          an event carried as a change of level, taken by two flops and compared with a third
memory          a FIFO word read only behind the synchronized write pointer, so it is stable when read
static          a value that is held while the destination reads it, under the condition in the list
reset           an asynchronous assertion, released by two flops on the destination clock
==============  ===========================================================================================

The limit is one period of the faster of the two clocks, and it bounds both the routed arrival at the first synchronizer flop and the skew between the bits of a gray-coded pointer. A reset path has no limit, because it is asserted asynchronously and released by its own two flops.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 10 6 8

   * - From
     - To
     - Signal group
     - Mechanism
     - Bits
     - Limit (ns)
   * - adc0, adc1 DCO
     - proc_clk
     - sample FIFO write pointer
     - gray
     - 5
     - 12.5
   * - proc_clk
     - adc0, adc1 DCO
     - sample FIFO read pointer
     - gray
     - 5
     - 12.5
   * - adc0, adc1 DCO
     - proc_clk
     - sample FIFO word (LUT RAM)
     - memory
     - 13
     - 12.5
   * - adc0, adc1 DCO
     - proc_clk
     - FIFO overflow flag
     - two-flop
     - 1
     - 12.5
   * - proc_clk
     - adc0, adc1 DCO
     - alignment request
     - toggle
     - 1
     - 12.5
   * - adc0, adc1 DCO
     - proc_clk
     - alignment acknowledge
     - toggle
     - 1
     - 12.5
   * - adc0, adc1 DCO
     - proc_clk
     - taps and failures to the register read port
     - static
     - 32
     - 12.5
   * - adc0, adc1 DCO, eth0_rxc, eth1_rxc
     - proc_clk
     - clock heartbeat
     - toggle
     - 1
     - 12.5, 8.0
   * - proc_clk
     - sram_clock
     - request FIFO write pointers (4 FIFOs)
     - gray
     - 5
     - 10.0
   * - sram_clock
     - proc_clk
     - request FIFO read pointers (4 FIFOs)
     - gray
     - 5
     - 10.0
   * - proc_clk
     - sram_clock
     - request FIFO words (LUT RAM) to the command and address registers
     - memory
     - 93
     - 10.0
   * - sram_clock
     - proc_clk
     - return FIFO write pointers (2 FIFOs)
     - gray
     - 5
     - 10.0
   * - proc_clk
     - sram_clock
     - return FIFO read pointers (2 FIFOs)
     - gray
     - 5
     - 10.0
   * - sram_clock
     - proc_clk
     - return FIFO words (LUT RAM) to the feeder
     - memory
     - 72
     - 10.0
   * - sram_clock
     - proc_clk
     - issued remote-write count
     - gray
     - 8
     - 10.0
   * - sram_clock
     - proc_clk
     - sram side out of reset
     - two-flop
     - 1
     - 10.0
   * - proc_clk
     - sram_clock
     - proc side out of reset
     - two-flop
     - 1
     - 10.0
   * - eth0_rxc, eth1_rxc
     - proc_clk
     - receive FIFO write pointer
     - gray
     - 10
     - 8.0
   * - proc_clk
     - eth0_rxc, eth1_rxc
     - receive FIFO read pointer
     - gray
     - 10
     - 8.0
   * - eth0_rxc, eth1_rxc
     - proc_clk
     - receive FIFO word (DP16KD)
     - memory
     - 35
     - 8.0
   * - eth0_rxc, eth1_rxc
     - proc_clk
     - drop events
     - toggle
     - 4
     - 8.0
   * - eth0_rxc, eth1_rxc
     - proc_clk
     - link state (link, speed, duplex)
     - two-flop
     - 4
     - 8.0
   * - eth0_rxc, eth1_rxc
     - eth_tx_clk
     - port up
     - two-flop
     - 1
     - 8.0
   * - proc_clk
     - eth_tx_clk
     - transmit FIFO write pointer
     - gray
     - 10
     - 8.0
   * - eth_tx_clk
     - proc_clk
     - transmit FIFO read pointer
     - gray
     - 10
     - 8.0
   * - proc_clk
     - eth_tx_clk
     - transmit FIFO word (DP16KD)
     - memory
     - 35
     - 8.0
   * - ref_clk_10m
     - every other clock
     - power-on into the seven domain resets
     - reset
     - 2
     - -
   * - proc_clk
     - every other clock
     - host reset bits and clock loss
     - reset
     - 2
     - -
   * - ref_clk_10m
     - adc0, adc1 DCO, eth0_rxc, eth1_rxc
     - power-on into the heartbeat counters
     - reset
     - 5
     - -
   * - either side
     - other side
     - crossing resets of the ADC FIFO and handshake, the SRAM pair and the Ethernet FIFO joins
     - reset
     - 2
     - -

Routed delays
^^^^^^^^^^^^^

``tools/crossing_delays.py`` maps every routed endpoint of a cross-domain path in the detailed timing report of a seed to its group of the crossing list, fails on an endpoint that no group names, and writes the largest arrival and gray-pointer bit skew of each group. ``flow/pnr.sh`` runs it on every seed. The table below is written from those files by ``tools/gen_crossing_table.py``, which fails when a figure is missing or not below its limit.

.. routed crossing table, generated by tools/gen_crossing_table.py

Largest routed arrival and gray-pointer bit skew of each group over seeds run 16, seed 1, run 16, seed 2, run 16, seed 3, run 16, seed 4 of the netlist of commit c7c940e. A memory group is read only behind its synchronized pointer, so its word has no routed limit of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 9 5 8 10 10

   * - Destination
     - From
     - To
     - Mechanism
     - Bits
     - Limit (ns)
     - Arrival (ns)
     - Skew (ns)
   * - ``monitor[0].watch.beat_sync*``
     - adc0_dco
     - proc_clk
     - toggle
     - 1
     - 12.50
     - 1.60
     - 
   * - ``monitor[1].watch.beat_sync*``
     - adc1_dco
     - proc_clk
     - toggle
     - 1
     - 12.50
     - 1.32
     - 
   * - ``monitor[2].watch.beat_sync*``
     - eth0_rxc
     - proc_clk
     - toggle
     - 1
     - 8.00
     - 1.12
     - 
   * - ``monitor[3].watch.beat_sync*``
     - eth1_rxc
     - proc_clk
     - toggle
     - 1
     - 8.00
     - 1.14
     - 
   * - ``capture0.request_sync*``
     - proc_clk
     - adc0_dco
     - toggle
     - 1
     - 12.50
     - 2.65
     - 
   * - ``capture0.acknowledge_sync*``
     - adc0_dco
     - proc_clk
     - toggle
     - 1
     - 12.50
     - 1.56
     - 
   * - ``capture0.read_gray_adc*``
     - proc_clk
     - adc0_dco
     - gray
     - 5
     - 12.50
     - 1.20
     - 0.49
   * - ``capture0.write_gray_proc*``
     - adc0_dco
     - proc_clk
     - gray
     - 5
     - 12.50
     - 1.42
     - 0.57
   * - ``capture0.overflow_sync*``
     - adc0_dco
     - proc_clk
     - two-flop
     - 1
     - 12.50
     - 1.32
     - 
   * - ``capture0.entry*``
     - adc0_dco
     - proc_clk
     - memory
     - 0
     - 12.50
     - 
     - 
   * - ``capture1.request_sync*``
     - proc_clk
     - adc1_dco
     - toggle
     - 1
     - 12.50
     - 2.05
     - 
   * - ``capture1.acknowledge_sync*``
     - adc1_dco
     - proc_clk
     - toggle
     - 1
     - 12.50
     - 1.86
     - 
   * - ``capture1.read_gray_adc*``
     - proc_clk
     - adc1_dco
     - gray
     - 5
     - 12.50
     - 1.32
     - 0.62
   * - ``capture1.write_gray_proc*``
     - adc1_dco
     - proc_clk
     - gray
     - 5
     - 12.50
     - 1.31
     - 0.48
   * - ``capture1.overflow_sync*``
     - adc1_dco
     - proc_clk
     - two-flop
     - 1
     - 12.50
     - 1.12
     - 
   * - ``capture1.entry*``
     - adc1_dco
     - proc_clk
     - memory
     - 0
     - 12.50
     - 
     - 
   * - ``control.status_sample*``
     - adc0_dco
     - proc_clk
     - static
     - 48
     - 12.50
     - 3.09
     - 
   * - ``control.status_sample*``
     - adc1_dco
     - proc_clk
     - static
     - 48
     - 12.50
     - 2.49
     - 
   * - ``port0.mac.receive_fifo.wr_to_rd.meta*``
     - eth0_rxc
     - proc_clk
     - gray
     - 10
     - 8.00
     - 1.39
     - 0.64
   * - ``port0.mac.receive_fifo.rd_to_wr.meta*``
     - proc_clk
     - eth0_rxc
     - gray
     - 10
     - 8.00
     - 1.74
     - 0.88
   * - ``port0.mac.receive_fifo.memory*``
     - eth0_rxc
     - proc_clk
     - memory
     - 0
     - 8.00
     - 
     - 
   * - ``port0.mac.drop_events.sync.meta*``
     - eth0_rxc
     - proc_clk
     - toggle
     - 4
     - 8.00
     - 1.61
     - 
   * - ``port0.mac.link_to_proc.meta*``
     - eth0_rxc
     - proc_clk
     - two-flop
     - 4
     - 8.00
     - 1.50
     - 
   * - ``port0.mac.port_up_to_tx.meta*``
     - eth0_rxc
     - eth_tx_clk
     - two-flop
     - 1
     - 8.00
     - 1.39
     - 
   * - ``port0.mac.transmit_fifo.wr_to_rd.meta*``
     - proc_clk
     - eth_tx_clk
     - gray
     - 10
     - 8.00
     - 1.41
     - 0.64
   * - ``port0.mac.transmit_fifo.rd_to_wr.meta*``
     - eth_tx_clk
     - proc_clk
     - gray
     - 10
     - 8.00
     - 1.74
     - 1.04
   * - ``port0.mac.transmit_fifo.memory*``
     - proc_clk
     - eth_tx_clk
     - memory
     - 0
     - 8.00
     - 
     - 
   * - ``port1.mac.receive_fifo.wr_to_rd.meta*``
     - eth1_rxc
     - proc_clk
     - gray
     - 10
     - 8.00
     - 1.62
     - 0.77
   * - ``port1.mac.receive_fifo.rd_to_wr.meta*``
     - proc_clk
     - eth1_rxc
     - gray
     - 10
     - 8.00
     - 1.68
     - 0.83
   * - ``port1.mac.receive_fifo.memory*``
     - eth1_rxc
     - proc_clk
     - memory
     - 0
     - 8.00
     - 
     - 
   * - ``port1.mac.drop_events.sync.meta*``
     - eth1_rxc
     - proc_clk
     - toggle
     - 4
     - 8.00
     - 1.68
     - 
   * - ``port1.mac.link_to_proc.meta*``
     - eth1_rxc
     - proc_clk
     - two-flop
     - 4
     - 8.00
     - 1.44
     - 
   * - ``port1.mac.port_up_to_tx.meta*``
     - eth1_rxc
     - eth_tx_clk
     - two-flop
     - 1
     - 8.00
     - 1.35
     - 
   * - ``port1.mac.transmit_fifo.wr_to_rd.meta*``
     - proc_clk
     - eth_tx_clk
     - gray
     - 10
     - 8.00
     - 1.64
     - 0.53
   * - ``port1.mac.transmit_fifo.rd_to_wr.meta*``
     - eth_tx_clk
     - proc_clk
     - gray
     - 10
     - 8.00
     - 1.78
     - 0.87
   * - ``port1.mac.transmit_fifo.memory*``
     - proc_clk
     - eth_tx_clk
     - memory
     - 0
     - 8.00
     - 
     - 
   * - ``sram.reset_pair.sram_seen*``
     - sram_clock
     - proc_clk
     - two-flop
     - 1
     - 10.00
     - 1.53
     - 
   * - ``sram.reset_pair.proc_seen*``
     - proc_clk
     - sram_clock
     - two-flop
     - 1
     - 10.00
     - 1.58
     - 
   * - ``sram.issued_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 8
     - 10.00
     - 1.15
     - 0.36
   * - ``sram.lw_queue.write_gray_meta*``
     - proc_clk
     - sram_clock
     - gray
     - 5
     - 10.00
     - 1.19
     - 0.35
   * - ``sram.lw_queue.read_gray_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 5
     - 10.00
     - 1.38
     - 0.53
   * - ``sram.rw_queue.write_gray_meta*``
     - proc_clk
     - sram_clock
     - gray
     - 5
     - 10.00
     - 1.64
     - 0.55
   * - ``sram.rw_queue.read_gray_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 5
     - 10.00
     - 1.36
     - 0.46
   * - ``sram.lr_queue.write_gray_meta*``
     - proc_clk
     - sram_clock
     - gray
     - 5
     - 10.00
     - 1.17
     - 0.47
   * - ``sram.lr_queue.read_gray_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 5
     - 10.00
     - 1.17
     - 0.46
   * - ``sram.rr_queue.write_gray_meta*``
     - proc_clk
     - sram_clock
     - gray
     - 5
     - 10.00
     - 1.17
     - 0.45
   * - ``sram.rr_queue.read_gray_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 5
     - 10.00
     - 1.19
     - 0.49
   * - ``sram.lr_return.write_gray_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 5
     - 10.00
     - 1.32
     - 0.45
   * - ``sram.lr_return.read_gray_meta*``
     - proc_clk
     - sram_clock
     - gray
     - 5
     - 10.00
     - 1.60
     - 0.70
   * - ``sram.rr_return.write_gray_meta*``
     - sram_clock
     - proc_clk
     - gray
     - 5
     - 10.00
     - 1.39
     - 0.69
   * - ``sram.rr_return.read_gray_meta*``
     - proc_clk
     - sram_clock
     - gray
     - 5
     - 10.00
     - 1.37
     - 0.44
   * - ``sram.core.command_data*``
     - proc_clk
     - sram_clock
     - memory
     - 0
     - 10.00
     - 
     - 
   * - ``sram.io.bus_addr*``
     - proc_clk
     - sram_clock
     - memory
     - 0
     - 10.00
     - 
     - 
   * - ``feed.lr_rdata*``
     - sram_clock
     - proc_clk
     - memory
     - 0
     - 10.00
     - 
     - 
   * - ``feed.rr_rdata*``
     - sram_clock
     - proc_clk
     - memory
     - 0
     - 10.00
     - 
     - 

.. end of routed crossing table

The bit counts are per instance. There is no crossing from sram_clock to sram_fwd_clk or from eth_tx_clk to eth_txc_clk, because the forwarded SRAM clocks and TXC are ODDRX1F registers with constant data. The transmit FIFOs of both ports are released by the same pair of reset flops, because synthesis merges the two identical joins.

``link_up`` and ``port_up`` of ``eth_mac_rx`` are registered on the receive clock before their synchronizers, so a change of the receive status cannot reach them as a glitch.

The power-on release of the heartbeat counters is taken directly on the monitored clock. It is listed because the first edge after the release can only advance the counter from zero, so at worst the first heartbeat moves by one cycle.

The check runs on the netlist of ``make synth``:

::

   python3 tools/cdc_check.py build/synth/ddor_top.json tools/cdc_crossings.csv --report build/cdc/crossings.csv

Hold
----

nextpnr 0.11 prints no hold analysis for this device. ``tools/hold_check.py`` therefore checks hold on every seed that ``flow/pnr.sh`` routes, from three files of the seed: the detailed timing report, the routed netlist and the routed clock delays. The report gives the minimum data arrival at every register input, from the clock-to-output, cell and routing delays of the speed-8 timing data, but not the clock network.

Clock delays
^^^^^^^^^^^^

``flow/clock_delays.py`` runs inside nextpnr after routing (``--post-route``) and writes ``clock_delays.json`` beside the report. It follows the routed clock net of every clock pin back to the source of its clock, a PLL output or a clock pad: the tile's clock mux, the row branch, the tap, the spine, the quadrant wire, the DCCA and the route from the source to the DCCA. It records every wire of that tree once, with its parent, the minimum and maximum delay of the pip that drives it, and whether that delay is a placeholder, and it names the wire of every clock pin. The same script runs with ``--run`` on a routed design read back from its file and then gives the same delays, which is how the seeds of run 9 were measured after their run.

nextpnr binds a global network in pieces. A tile's branch wire (``G_HPBX``) is bound with no pip from the tap wire of its row, the tap's pip starts from a spine wire (``G_VPTX``) bound under the name of its spine tile, and the spine's input wire (``G_HPRX``) is not bound at all, although the quadrant wire (``G_<quadrant>PCLK``) drives it. The script joins these pieces from the tap, spine and quadrant tables of the Trellis database, and the joins carry no delay. A clock pin whose path cannot be joined, or a routing gap of any other kind, is written into the file as a failure. nextpnr then still writes the routed design, and the hold check fails on the file.

Slack
^^^^^

For every register input the check traces the routed netlist back through logic to every register whose output can reach it: flip-flops, block RAM outputs and I/O registers launch, LUTs, carry cells, multipliers without clocks and the write-port cells of LUT RAM pass values on, and a LUT RAM also launches on its own write clock. For each launching register the clock paths of launch and capture share a part from the source down to the deepest wire on both. That part is one delay, so it cancels, and

::

   slack = minimum data arrival + launch clock delay - capture clock delay - hold time

with the launch clock delay at its minimum and the capture clock delay at its maximum, both counted from the shared wire. The hold time is the largest of the three corners of the Trellis timing data, for the speed grade that the routed netlist records in its settings (``arch.speed``). A netlist that records no grade, or a grade other than 8, fails the check. The endpoint's slack is the smallest over its launching registers, all taken with the endpoint's one minimum arrival.

nextpnr has no timing class for the pips of the global networks and gives each a placeholder of 50 ps, minimum and maximum. Only the last pip into a slice clock (24 to 34 ps), the block RAM clock input (0 ps) and the fabric route from a pad to its DCCA carry figures of the timing data. The routed skew between two loads of one clock is therefore mostly a count of pips. The check takes the placeholder delay on the parts of the two clock paths below the shared wire as the uncertainty of that skew, as if each placeholder pip could lie anywhere between zero and twice its value. The uncertainty is a rule of the check, not a device figure, and no primary clock skew from the ECP5 data sheet is used, because its switching characteristics could not be retrieved (``doc/io_timing.rst``).

The shared wire of two flip-flops of one clock, and the uncertainty that follows from it, are these. A block RAM clock pin has one placeholder pip less below its row branch than a slice, so a path into block RAM carries 0.05 ns less.

=================================  ===========================  ================
Flip-flops                         Shared wire                  Uncertainty (ns)
=================================  ===========================  ================
in one slice                       slice clock                  0
in two slices of one tile          tile clock                   0.10
in two tiles of one row branch     tap wire of the row          0.20
on two rows of one spine           spine wire                   0.30
on two spines of one quadrant      quadrant wire                0.40
in two quadrants                   DCCA output                  0.50
=================================  ===========================  ================

A seed meets hold when no endpoint has a negative slack and every endpoint keeps a slack of at least its uncertainty. An endpoint with a positive slack below its uncertainty is not shown to meet hold, and it fails the seed as a violation does.

A launching register on a clock of another source (another PLL output or a clock pad) shares no part of the clock path with the capture. Such an endpoint is compared as if both sources switched together and fails only on a negative slack. These endpoints are the first flops of the listed crossings, so the uncertainty rule does not apply to them, because the two sources have no fixed phase.

Output pads, input registers fed from their own pads (both belong to the I/O budgets) and the delay-line controls of the ADC input delays, which have no hold figure in the timing data, are counted and listed as not checked. A report without minimum arrivals or without its detailed section, a cell missing from the netlist, an endpoint without a hold figure, a missing or failed clock-delay file and an endpoint or launching register without a clock delay each fail the check.

Results
^^^^^^^

Seeds 1 to 4 of run 9 in ``runs/pnr`` (the release netlist) were measured from their routed designs read back with ``--run``, and seed 1 of the netlist of commit ebc43e8 (the release RTL with register map version 2) and the four seeds of run 13 (commit 4f69ef7) and run 15 (commit a39ac7a) were placed and routed with the script in the flow, run 15 with the hold placement below. A seed of run 9 checks 135,450 endpoints, 129,298 of them on proc_clk, and one of run 13 checks 124,768 on proc_clk, fewer because the droop history moved to LUT RAM. On every seed 789 endpoints are launched from another clock source.

================  ================  =========================  ===================  ===============================
Seed              Worst slack (ns)  Smallest margin over       Endpoints below      Worst slack from another
                                    uncertainty (ns)           uncertainty          clock source (ns)
================  ================  =========================  ===================  ===============================
run 9, seed 1     0.397             -0.037                     6                    0.356
run 9, seed 2     0.397             -0.037                     2                    0.363
run 9, seed 3     0.397             -0.037                     5                    0.456
run 9, seed 4     0.397             -0.037                     7                    0.463
ebc43e8, seed 1   0.397             -0.044                     5                    0.456
run 13, seed 1    0.397             -0.044                     5                    0.356
run 13, seed 2    0.397             -0.037                     6                    0.363
run 13, seed 3    0.397             -0.044                     3                    0.356
run 13, seed 4    0.397             -0.037                     3                    0.370
run 15, seed 1    0.397             0.007                      0                    0.356
run 15, seed 2    0.397             0.007                      0                    0.356
run 15, seed 3    0.397             0.031                      0                    0.463
run 15, seed 4    0.397             0.007                      0                    0.367
run 16, seed 1    0.397             0.007                      0                    0.370
run 16, seed 2    0.397             0.007                      0                    0.363
run 16, seed 3    0.397             0.007                      0                    0.367
run 16, seed 4    0.397             0.007                      0                    0.467
================  ================  =========================  ===================  ===============================

No endpoint has a negative slack. The worst slack is a flip-flop fed straight from a flip-flop of the same tile (minimum arrival 0.639 ns, hold 0.232 ns, capture clock 0.010 ns later). The block RAM address inputs that the assumed skew of 0.30 ns had left at 0.027 ns beyond it gain the 0.074 ns by which a block RAM clock pin is earlier than a slice clock pin below the shared wire, for example 0.401 ns with an uncertainty of 0.25 ns at ``back[1].engine_local.fft.stage_32_first.line.0.0.ADB6`` of run 9, seed 1.

Runs 15 and 16 show hold on every seed: no endpoint is below its uncertainty, and the smallest margins are hops through one LUT (0.507 ns against 0.500 ns). Up to run 13 every endpoint below its uncertainty was a flip-flop fed straight from another proc_clk flip-flop one to three columns away, across the boundary between the left and right quadrants (columns 67 and 68). The two clock paths share only the DCCA output, so the uncertainty is 0.50 ns against slacks of 0.456 to 0.477 ns. A skew between the two quadrant networks of 0.456 ns or less would show hold on every seed. The paths of runs 9 and 11 were of three kinds:

* the CIC comb delay lines of the down-converters (``band[*].frontend.channels[*].ddc.delay_re`` and ``delay_im``) and the history rings of the droop compensators (``band[*].frontend.droop.lanes[*].history``), which shift words from flip-flop to flip-flop. The droop history now sits in LUT RAM rings addressed by the channel counter (48 TRELLIS_DPR16X4 a band in place of 1,536 flip-flops). The comb delay lines stay in flip-flops, because the same change there would take about 805 more logic cells a band in a design already limited by logic cells;
* the registers with which synthesis makes a block RAM return the old word when a read meets a write of the same address (``fit.records.local0``, ``band[1].frontend.pcal.bins_im_1``). Both memories, with ``fit.records.local1`` and the other phase-calibration bin memories, now carry the yosys attribute ``no_rw_check``. The fit reads its local records only during a copy that is not broken, and a copy is marked broken before the first write of a new record, so no word is read in the cycle it is written, which a simulation check asserts. The phase-calibration extractor writes a bin three cycles after reading it and next reads it ten cycles later;
* single pipeline stages and the second flop of a synchronizer (``feed.pfb_in_tag``, ``band[0].frontend.meta_droop``, ``band[0].frontend.chan_sample_in_second``, ``back[0].correlate.local_re_5``, ``port1.mac.link_to_proc``), for which no RTL change keeps the two flops off the boundary. A region in ``flow/floorplan.py`` that keeps each unit on one side would.

Short hops across a quadrant boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A shift register that the placer lays across the boundary always has one hop that crosses it, so moving a single flop only moves the crossing. What the check needs instead is that no direct hop crosses a boundary over a short distance, because a hop of several tiles arrives later than the 0.5 ns that the shared DCCA output allows. ``flow/hold_place.py`` runs in nextpnr after placement and before routing (``--pre-route`` in ``flow/pnr.sh``). It finds every direct hop on one clock (a flip-flop output into the M, CE or LSR input of another flip-flop on the same clock net) whose two flops lie in different quadrants of the Trellis database's quadrant table less than six tiles apart. The capturing flop is moved to the nearest free site of its own quadrant that lies at least six tiles from every flop across the boundary that it shares a direct hop with. A flop whose data comes from the LUT of its own slice cannot leave that slice, so the launching flop is moved instead. Only sites that nextpnr's placement check accepts are taken, and the script prints the hops it could not clear.

The script was first run on the placement of run 13, seed 1, read back from its routed file with every net ripped up and routed again with router1 (``runs/pnr``). It found 52,223 direct hops, 515 of them crossing a quadrant within six tiles, moved 246 flip-flops and left no such hop. The hold check on that route shows hold on every clock: no endpoint is below its uncertainty, and the smallest margin is 0.007 ns, on a hop through one LUT inside the time base (slack 0.507 ns, uncertainty 0.500 ns). A hop through a LUT is not moved by the script, so such a margin is what the check has to show on each seed.

Resets
------

Each clock domain has one reset, ``<domain>_rst``, asserted asynchronously and released through a two-flop synchronizer (``reset_sync``) on its own clock. PLL lock is one of its sources, so the five PLL domains stay in reset until their PLL reports lock. Power-on (``por``) is high for the first 255 cycles of the 10 MHz reference after configuration. It comes from a counter on ref_clk_10m that stops at 255, so it cannot pulse again once released. The host bits come from the ``domain_reset`` register and take effect only after the response of their command has left port 1 (Specification, Start and domain resets). Bits 0 to 5 hold their domain in reset for ``reset_hold`` proc cycles, and bit 6 holds proc for 16 cycles. proc_rst clears neither counter, so a proc reset cuts short neither its own request nor the domain bits written with it.

=============  ============  ======================================================  ============================================
Reset          Clock         Sources                                                 Release
=============  ============  ======================================================  ============================================
proc_rst       proc_clk      power-on, PLL_A lock, host bit 6                        two proc_clk edges after the last source
sram_rst       sram_clock    power-on, PLL_A lock, host bit 2                        two sram_clock edges
eth_tx_rst     eth_tx_clk    power-on, PLL_B lock, host bit 5                        two eth_tx_clk edges
adc0_rst       adc0_dco      power-on, loss of adc0_dco, host bit 0                  two DCO edges, after the heartbeat is seen
adc1_rst       adc1_dco      power-on, loss of adc1_dco, host bit 1                  two DCO edges, after the heartbeat is seen
eth0_rx_rst    eth0_rxc      power-on, loss of eth0_rxc, host bit 3                  two RXC edges, after the heartbeat is seen
eth1_rx_rst    eth1_rxc      power-on, loss of eth1_rxc, host bit 4                  two RXC edges, after the heartbeat is seen
=============  ============  ======================================================  ============================================

A monitored clock toggles its heartbeat every 16 of its own cycles. The proc-side monitor declares the clock lost after 255 proc cycles (3.2 us) without a heartbeat edge and clears the loss at the next edge, so a returning clock leaves reset after at most 16 of its cycles, three proc cycles and the two release edges. The heartbeat counters are cleared by power-on only, because a reset caused by the loss of a clock must not stop the heartbeat that ends it.

Note that a clock monitor starts in the lost state when proc_rst is asserted. A proc reset therefore also resets adc0, adc1, eth0_rx and eth1_rx until each heartbeat has been seen again, which takes under 1 us with the clocks running.

Crossing resets
^^^^^^^^^^^^^^^

A crossing is reset as a whole when either of its domains is in reset. The OR of the two domain resets asserts a reset on each side at once, and each side releases through its own two flops:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Asserted by
     - Transfers accepted again
   * - ADC sample FIFO (``adc_capture``)
     - adc, proc, FIFO slip
     - write side at its own release, read side once 8 entries are seen
   * - ADC alignment handshake
     - adc, proc
     - ``align_busy`` stays high while the proc side is in reset, so no request is taken
   * - SRAM request and return FIFOs
     - sram, proc
     - ``*_ready`` rise only when each side has seen the other out of reset (``sram_reset_pair``)
   * - Ethernet receive FIFO, per port
     - ethN_rx, proc
     - each side at its own release
   * - Ethernet transmit FIFO, per port
     - eth_tx, proc
     - each side at its own release
   * - receive drop-event toggles
     - ethN_rx, proc
     - cleared with the receive FIFO, so a reset adds no count

Every port refuses transfers while the logic behind it is in reset: the request ports of the SRAM unit hold ``lw_ready``, ``rw_ready``, ``lr_ready`` and ``rr_ready`` low and ``rw_abort`` high, a frame FIFO holds its write ready low and its read valid low, and the ADC stream carries ``adc_band_valid`` low. The Ethernet frame FIFOs differ from the SRAM crossing in one point: each side is enabled by its own release and does not wait to see the other side out of reset. A write accepted in the few cycles before the read side is released is kept, because both pointers were cleared together when the reset was asserted.

Reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^

A lost clock acts as a reset of its domain until the heartbeat is seen again. Counters in the proc domain (the port counters, the health counters and the dump counters) are cleared by a proc reset only.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Domain
     - Effect at the ports and counters
     - Recovery
   * - adc0, adc1
     - The sample FIFO and the alignment handshake are reset in both domains. ``adc_band_valid`` falls in the cycle in which the FIFO stops delivering, so the band's channels get zeros, its VDIF frames carry the invalid bit and its local ring words a clear valid bit. The dump of every period for which the feeder reads such words flags the band (``adc_lost_0``, ``adc_lost_1``). A sweep in progress ends and leaves the DELAYF taps and their mirrors where they are.
     - The FIFO refills to 8 entries, and the band is valid again from the first accepted PPS, with ``adc_restart`` and the flag in the next dump. A host reset counts no slip, and a stopped DCO counts one, because the FIFO runs dry before the clock is declared lost.
   * - sram
     - All four request FIFOs and both return FIFOs are emptied. The request ports are not ready and ``rw_abort`` is high, so the frame being written to the remote ring writes no further word and gets no table entry. Local writes are dropped and ``local_hole`` is updated. Feeder reads are lost and their samples are marked lost. Data frames decided while ``rw_abort`` is high are dropped, and the receive FIFO keeps draining.
     - ``*_ready`` rise once both sides have seen each other out of reset.
   * - eth0_rx
     - The receive FIFO is reset in both domains. Frames in it or on the wire are lost without being counted, so the feeder counts them as lost. The link state falls back to no status seen (``link_up`` low).
     - The first frame whose preamble starts after the release. A frame that begins before the first status is received.
   * - eth1_rx
     - As eth0_rx for port 1. Commands in flight are lost.
     - The first frame after the release.
   * - eth_tx
     - Both transmit FIFOs are reset in both domains. Every frame queued or being sent on either port is lost, including the segments of a dump that are queued or being sent, and a frame cut on the wire ends without its FCS. The dump goes on with its next segment after the release and counts as sent. The response of the command that writes a host reset has left by then, unless its wait reached the bound given under Start and domain resets in the specification.
     - The first frame begun after the release. The IPv4 identification of each port restarts at 0.
   * - proc
     - Everything in proc stops: the time base, frame table, counters, integration, remote phase-calibration store and the host reset bits that still wait for their response are cleared. Domain bits already applied keep their hold of ``reset_hold`` cycles, because the holds run outside the proc reset. Every crossing is reset on both sides, and adc0, adc1, eth0_rx and eth1_rx are held until their heartbeats are seen again.
     - The host writes ``start_second`` and sets the start bit.
