Interface
=========

The host sees a receiver unit through two Ethernet ports. Port 0 carries the VDIF stream to and from the other station unit. Port 1 carries the control protocol and the dumps: the host reads and writes registers and loads the delay model with UDP commands, and every integration period the unit sends one dump to the host without being asked. The formats of both ports, and the fixed-point content of a dump, are defined in the Specification. This document states what can be observed at the pins, the registers and the datagrams, and the outcome wherever two requests meet.

External ports
--------------

Pins and I/O standards are listed in the Pin and bank plan. Every signal is registered in its I/O cell.

=====================  =========  ==========================================================================================
Interface              Pins       Seen at the port
=====================  =========  ==========================================================================================
ADC 0 and 1 data       2 x 7      12-bit samples on six LVDS lanes and the DCO, 80 MS/s
ADC 0 and 1 control    2 x 4      3-wire SPI (``adcN_spi_sclk``, ``adcN_spi_csn``, ``adcN_spi_sdio``) and ``adcN_pdwn``
SRAM                   99         two 2M x 36 pipelined ZBT devices on one 72-bit bus at 100 MHz
Ethernet port 0        16         RGMII at 1000BASE-T, VDIF over UDP, ARP replies, MDIO, PHY reset and interrupt
Ethernet port 1        16         RGMII at 1000BASE-T, control protocol and dumps, ARP replies, MDIO, PHY reset and interrupt
Reference and PPS      2          10 MHz station reference, 1 PPS
LEDs                   4          ``led[3:0]``, below
=====================  =========  ==========================================================================================

The SPI masters send a 24-bit frame MSB first at proc_clk / 16 (5 MHz). SDIO changes after the falling edge of SCLK and is sampled by the ADC on the rising edge. In a read (frame bit 23 set) the master releases SDIO after the 16 instruction bits and samples the ADC's 8 data bits at the end of each high phase of SCLK. CSN falls half an SCLK period before the first rising edge and rises half a period after the 24th falling edge.

The MDIO masters send clause 22 frames at proc_clk / 40 (2 MHz). The host reaches them through ``eth_mdio`` (one write starts one frame) and ``eth_mdio_status`` (busy flag and the data of the last read). Each port also writes its PHY on its own, because the RGMII receive budget closes only with the PHY's RX_CLK delay lengthened (see the I/O timing document). Because the PHY ignores MDIO for a time after its own reset, which the board may release at configuration, the port waits 1 ms after every proc reset and after the host clears its bit of ``phy_reset``. It then sends these four writes to PHY address 1 and reads register 14 back. If the read-back is not 0x01F9 it sends the four writes and the read again, up to eight sequences in all. ``eth_mdio_status`` reads busy from the reset until the last sequence ends, about 1.16 ms after the reset when the first read-back matches:

========  ========  ==========================================================
Register  Value     Meaning
========  ========  ==========================================================
13        0x0002    MMD access, function address, device 2
14        0x0008    register 8, RGMII clock pad skew
13        0x4002    MMD access, function data, device 2
14        0x01F9    RX_CLK pad skew 25 (0.60 ns above the default), GTX_CLK 15
========  ========  ==========================================================

Until these writes are done, frames that the PHY passes to the port may be received corrupt. The host therefore sends no command for 2 ms after a proc reset or after it resets the PHY of port 1, and repeats a command that was not answered. After eight sequences without a match the port stops trying, releases the master and sets its status bit ``eth0_phy_setup_failed`` or ``eth1_phy_setup_failed``, which the next setup clears as it starts and which the dump of every period in which it was set carries as ``phy_setup_0`` or ``phy_setup_1``. The host can then read the setting back itself to find the fault. It can read the setting back with the same first three writes, a read of register 14 (``eth_mdio`` bit 26 clear) and then ``eth_mdio_status``, whose bits 15:0 must read 0x01F9. Each ``eth_mdio`` write waits until ``eth_mdio_status`` bit 16 is clear, because a write to a busy master is refused. The top-level case ``phy_skew`` runs this read-back on both ports.

==========  ===================================================================================================
LED         Lit when
==========  ===================================================================================================
``led[0]``  status bit ``eth0_link`` is set
``led[1]``  status bit ``eth1_link`` is set
``led[2]``  both ADC bands are valid
``led[3]``  the latest period had valid spectra in both bands, inverted for ``CYCLES_PER_SECOND`` / 10 cycles (100 ms) after every accepted PPS
==========  ===================================================================================================

Control protocol
----------------

The unit answers on port 1 at ``ctrl_ip`` and ``ctrl_port`` with MAC address ``ctrl_mac``. After the device is configured these are 02:44:44:4F:52:00, 192.168.10.2 and 50000. The datagram formats, the status codes and the execution rules are in the Specification, section Control protocol and registers. A host normally:

1. writes the configuration registers while the unit is idle,
2. loads a segment into slot 0, arms it, and writes ``start``,
3. loads the next segment into the slot that is not in force and arms it, for every later segment,
4. reads the status registers and counters as it needs, and receives the dumps.

To change an ``idle`` register after a start, the host resets the proc domain (``domain_reset`` bit 6), writes the register and starts again. Configuration registers survive the reset. A segment armed again after the reset whose start frame has passed starts late, so every dump carries ``segment_late`` until the next segment takes over. A host that restarts therefore loads a segment that starts after the new start.

Concurrent requests
-------------------

Where two requests can meet on one register or resource, the outcome is fixed as follows, or the order is stated to be free.

Host requests
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register read during a dump
     - The read is executed at once and returns the live value. Its response leaves between two dump segments. The dump content is not affected, because its counters were taken at the swap cycle and its accumulators come from the finished banks.
   * - Counter or status read in the cycle of its event
     - The read returns the value from before or after the event, in free order. A status register of two words (``adc_align_tap``) is read one word at a time and is consistent only while its unit is not busy.
   * - Command while a response is pending
     - The command is dropped and counted in ``cmd_dropped``. It is not executed, so the host can repeat it with the same sequence number.
   * - Repeated sequence number
     - The stored response is sent again, also after a proc reset, and nothing is executed.
   * - Proc reset in mid-command
     - Operations executed before the reset keep their effect and the command has no response. A datagram may begin once ``eth1_rx`` has left reset, at most 1 us after the proc reset ends. The next command is executed even if it repeats the cut one.
   * - Response and dump segment ready together
     - The response goes first. A pending ARP reply goes ahead of both, and an ARP request that arrives while a reply is still pending gets no reply.
   * - Write to an armed or running segment slot
     - Refused with ``busy``, with nothing changed, from the write of the slot's arm bit until the feeder shows it armed, while it is armed and while it is in force. A slot is therefore locked without a break from its arm until the next switch, and a write never reaches a slot that a switch is taking. The other slot takes the write.
   * - Segment armed during a switch
     - The arm reaches the feeder in the cycle after the write and counts for the FFT frames whose boundary comes after it. An arm in the cycle of a switch is taken at the next frame boundary. If its start frame has then passed, the segment starts late. ``segment_late_count`` counts the start, and the dump of every period with a spectrum under that segment carries ``segment_late``.
   * - Both slots due at one frame
     - The slot with the later start is taken, slot 1 on a tie. The other slot is disarmed without running, and its registers take writes again.
   * - ``fit`` register written during a fit
     - Refused with ``busy``. The fit sees one configuration throughout.
   * - ``idle`` register written after the start
     - Refused with ``running``.
   * - Start and a PPS edge together
     - The time base receives its start input about 31 cycles after the ``start`` write and takes the first PPS edge seen in a later cycle. An edge in the cycle of that input or before it starts nothing.
   * - ``host_mac``, ``host_ip`` or ``host_port`` written during a dump
     - The destination is taken at the first byte of every port 1 datagram, so a segment that has begun keeps it and the later segments go to the new one. A register of two words changes one word at a time.
   * - ``ctrl_mac``, ``ctrl_ip`` or ``ctrl_port`` written
     - The response of the command leaves from the new address, and later commands must be sent to it. A datagram that port 1 is already building keeps the source MAC and IP address that it started with, because they are taken with the IP header checksum in the cycle before its first byte. The change reaches the next datagram, which may be a dump segment, so the host changes these registers while no dump is in progress.
   * - ``dump_enable`` cleared during a dump
     - The dump in progress is completed. Later periods are not sent and still take sequence numbers.
   * - Period ends during a dump
     - The older dump goes on until the correlators open the next period, which reuses its bank and mask slot. In that deciding cycle it is cut off: the segment being handed to the transmitter is discarded whole, no later segment is sent, and the dump counts in ``dump_overrun``. The dump of the period that has just finished then starts with its own sequence number. A segment has been handed over once the port 1 transmitter has taken its last byte, so a segment whose last byte is taken in the deciding cycle still leaves, and when it is the last segment the dump counts in ``dump_sent``. A dump whose fit is still running at that opening sends no segment once the fit ends and counts in ``dump_overrun``, and a period that ends while that fit runs is not sent and counts there too. The fit time of the Specification rules this case out. A segment that has left always carries words and mask bits of its own period.
   * - ``mask_commit`` and the deciding cycle
     - A commit executed before the deciding cycle of a period takes effect with that period, one executed in the deciding cycle or later with the next. A second commit before the deciding cycle replaces the first, which is never applied.
   * - ``mask_load`` written after a commit
     - The write goes to the new load slot and never reaches the committed, pending or finished masks.
   * - ``mask_commit`` and a proc reset
     - A commit executed before the proc reset is dropped by it and ``mask_pending`` bit 16 reads 0. The mask in force and its generation are kept. A commit in the first cycle after the reset ends is pending as usual.
   * - Event in the swap cycle
     - Counted in the next period.
   * - Host reset bit during traffic
     - The domain is reset for ``reset_hold`` cycles once the response of the command has left port 1 whole, at the time given in the Specification, section Start and domain resets. Its effect on data and counters is that of the Domain resets table of the Specification.
   * - Several ``domain_reset`` bits
     - Bits written in one command are applied together and held for ``reset_hold`` cycles, the proc bit for 16. Bits of a later command join earlier ones that have not yet taken effect and wait with them for the later response, as the Specification states under Start and domain resets, so neither response is cut. Bits still held when later bits take effect are held again with them for ``reset_hold`` cycles. A hold does not count during the last 64 cycles before later bits take effect, so a hold that reaches them lasts until then. The holds of bits 0 to 5 run outside the proc reset, so bits written with the proc bit are held for ``reset_hold`` cycles too.
   * - Host reset and loss of clock in one domain
     - Both drive the asynchronous reset of the domain, which leaves reset when the later one ends.
   * - Action written while its unit is busy
     - ``adc_spi``, ``adc_align`` and ``eth_mdio`` are refused with ``busy`` and start nothing. Each ADC and each Ethernet port has its own SPI or MDIO master.
   * - ``eth_mdio`` during the pad skew setup
     - The setup holds the MDIO master of its port from every proc reset, and from every write that sets the port's bit of ``phy_reset``, until its last sequence ends. ``eth_mdio`` is refused with ``busy`` meanwhile. A host frame under way at a PHY reset is finished before the setup starts, and is lost on the PHY held in reset. One under way at a proc reset is cut off.
   * - ``eth_mdio_status`` data
     - The data of the latest read, by the host or by the setup. A host read must therefore be collected before the next proc or PHY reset. The setup leaves registers 13 and 14 pointing at device 2, register 8, so a host MMD access cut by a reset is started again from its first write.

Shared resources inside the unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ports named here are those of the unit interfaces in the Specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SRAM requests of several ports
     - One queue is granted in each sram cycle, in the round-robin order lw, rw, lr, rr after the queue granted last. A queue granted in one cycle sits out the next, a read queue waits for room in its return queue, and a write that would follow a read waits one cycle and is then arbitrated again. The head of a queue waits at most 6 sram cycles for a write and 16 for a read.
   * - SRAM read and write of one address
     - A read returns the newest write accepted 128 proc cycles or more before it, or, for a remote write, whose ``rw_done`` came before it. A write accepted less than 128 cycles before the read, or up to 256 cycles after it, may or may not be seen. Writes of the two write ports to one address are in free order, and the rings share no address.
   * - Local ring word written and read
     - Every sample time is written once, and the host keeps ``800 <= H - I_f <= LOCAL_RING_WORDS - 800``, so the feeder reads a word after its write and before the next pass writes it again. A word that finds the writer's queue full is dropped, and in the first ring pass it is recorded in ``local_hole``.
   * - Remote ring slot written and read
     - The ring writer issues a word or the table entry of frame ``F`` only while ``F > F_feed``, so a frame that the feeder reaches first is abandoned without an entry and counted as lost. The check uses a registered copy of ``feed_frame``, so a word can still be accepted in the cycle in which ``feed_frame`` first shows ``F`` and in the next, and the entry one cycle later. They belong to a frame that the feeder's check has already refused.
   * - Frame table
     - Entry writes, the feeder's check and clears, and the scrub after a proc reset share one write port. An entry written in cycle ``n_F`` or earlier is seen by the check of frame ``F``. One written in cycles ``n_F + 1`` to ``n_F + 5``, or during the scrub, waits in a queue of two entries and is written after them.
   * - Receive decision as ``feed_frame`` advances
     - The decision waits until port 0 has cleared the present bits of the frames that ``feed_frame`` has passed, so the frame is judged against the new ``F_feed``.
   * - Port 0 transmitter
     - A pending ARP reply goes first, and a second ARP request meanwhile gets no reply. Data frames follow, band 0 ahead of band 1 when both are ready, but only up to the second of a pending phase-calibration record. The record goes next, and later data frames wait for it. A data frame that begins while both halves of its band buffer still wait is skipped and counted in data frames skipped.
   * - Phase-calibration pair copy
     - A copy is kept only if the receive entry has held the record, and the local store its local record, in every cycle of the copy. A record written into the entry during the copy, of another second or the same, therefore discards it, and the stored pair stays as it was.
   * - ``fit_start`` during a pair copy
     - The fit takes the stored pair as it stands at ``fit_start``, and a copy that ends later is taken by the next fit. A copy never writes the stored pair or the pair in use, which the dump reads until its last segment.

Dumps
-----

A dump leaves port 1 as 48 UDP datagrams from ``ctrl_port`` to ``host_mac``, ``host_ip`` and ``host_port``, in segment order. Each payload is an 8-byte segment header followed by the next 1,432 bytes of the dump, and the last carries 972 bytes. The header, the accumulators, the calibration records and the fit results are laid out as in the Specification, section Dump. The unit sends a dump for every period while ``dump_enable`` is set. A dump starts when both correlators report their finished banks, and its segments follow once the fit of the period is done, which takes up to 24 ms with the largest grid (Specification, Fit unit). ``dump_sequence`` reads the sequence number that the next period will take.

Registers
---------

The unit that owns a register is the one that reads or reports it. Counters are 32 bits, wrap, and are cleared by a proc reset. Each count of ``clock_restart_count`` reads 1 after power-up and after every proc reset once its clock runs, because the clock monitors start in the lost state. The status bits ``eth0_link`` and ``eth1_link`` and bit 0 of ``eth_link`` are the link-up bit of the port's in-band status, whatever the speed and duplex. ``eth0_counter`` and ``eth1_counter`` are the counters of the two Ethernet ports, read through their index.

.. register tables, generated by tools/gen_regmap.py from model/ddor_model/regmap.py

Configuration
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 6 7 12 11 10 40

   * - Address
     - Register
     - Width
     - Count
     - Access
     - Reset
     - Unit
     - Write
     - Description
   * - 0x000
     - ``scratch``
     - 32
     - 1
     - rw
     - 0
     - control
     - live
     - free for host tests
   * - 0x001
     - ``start_second``
     - 30
     - 1
     - rw
     - 0
     - timebase
     - idle
     - station second that the start PPS begins
   * - 0x002
     - ``latency``
     - 23
     - 1
     - rw
     - 0
     - feeder
     - idle
     - H, the feeder latency behind station time, in samples
   * - 0x003
     - ``period``
     - 5
     - 1
     - rw
     - 1
     - correlator
     - idle
     - P, integration period in seconds, 1 to 16
   * - 0x004
     - ``dump_enable``
     - 1
     - 1
     - rw
     - 0
     - control
     - live
     - 1 sends a dump for every period
   * - 0x005
     - ``reset_hold``
     - 24
     - 1
     - rw
     - 0x400
     - control
     - live
     - proc cycles that a domain_reset bit holds its domain in reset
   * - 0x006
     - ``adc_pdwn``
     - 2
     - 1
     - rw
     - 0
     - adc
     - live
     - bit b drives the power-down pin of ADC b
   * - 0x007
     - ``phy_reset``
     - 2
     - 1
     - rw
     - 0
     - eth
     - live
     - bit p holds the PHY of port p in reset
   * - 0x008
     - ``station_id``
     - 16
     - 1
     - rw
     - 0
     - vdif
     - idle
     - VDIF station of this unit
   * - 0x009
     - ``peer_station``
     - 16
     - 1
     - rw
     - 0
     - vdif
     - idle
     - VDIF station accepted on port 0
   * - 0x00A
     - ``vdif_epoch``
     - 6
     - 1
     - rw
     - 0
     - vdif
     - idle
     - VDIF reference epoch
   * - 0x00B
     - ``vdif_port``
     - 16
     - 1
     - rw
     - 0x2711
     - eth
     - idle
     - UDP port of the VDIF stream, both ends
   * - 0x00C
     - ``own_ip``
     - 32
     - 1
     - rw
     - 0
     - eth
     - idle
     - IPv4 address of port 0
   * - 0x00D
     - ``peer_ip``
     - 32
     - 1
     - rw
     - 0
     - eth
     - idle
     - IPv4 address of the other unit
   * - 0x00E
     - ``own_mac``
     - 48
     - 1
     - rw
     - 0
     - eth
     - idle
     - MAC address of port 0
   * - 0x010
     - ``peer_mac``
     - 48
     - 1
     - rw
     - 0
     - eth
     - idle
     - MAC address that port 0 sends to
   * - 0x012
     - ``ctrl_mac``
     - 48
     - 1
     - rw
     - 0x244444f5200
     - control
     - live
     - MAC address of port 1
   * - 0x014
     - ``ctrl_ip``
     - 32
     - 1
     - rw
     - 0xc0a80a02
     - control
     - live
     - IPv4 address of port 1
   * - 0x015
     - ``ctrl_port``
     - 16
     - 1
     - rw
     - 0xc350
     - control
     - live
     - UDP port of the control protocol
   * - 0x016
     - ``host_mac``
     - 48
     - 1
     - rw
     - 0
     - control
     - live
     - MAC address that dumps are sent to
   * - 0x018
     - ``host_ip``
     - 32
     - 1
     - rw
     - 0
     - control
     - live
     - IPv4 address that dumps are sent to
   * - 0x019
     - ``host_port``
     - 16
     - 1
     - rw
     - 0
     - control
     - live
     - UDP port that dumps are sent to
   * - 0x01C
     - ``requant_shift``
     - 4
     - 4
     - rw
     - 3
     - correlator
     - idle
     - requantization shift of engine L0, R0, L1, R1 (index 2b local, 2b + 1 remote)
   * - 0x020
     - ``fit_enable``
     - 16
     - 1
     - rw
     - 0
     - fit
     - fit
     - bit i includes channel i in the fit
   * - 0x021
     - ``fit_grid_step``
     - 32
     - 1
     - rw
     - 0
     - fit
     - fit
     - grid step in 2^-32 sample
   * - 0x022
     - ``fit_grid_half``
     - 10
     - 1
     - rw
     - 0
     - fit
     - fit
     - G, the grid has 2G + 1 points
   * - 0x040
     - ``freq_word``
     - 32
     - 16
     - rw
     - 0
     - frontend
     - idle
     - NCO frequency word F of channel 8b + c
   * - 0x050
     - ``phase_word``
     - 32
     - 16
     - rw
     - 0
     - frontend
     - idle
     - NCO phase offset P of channel 8b + c
   * - 0x060
     - ``pcal_word``
     - 32
     - 16
     - rw
     - 0
     - frontend
     - idle
     - phase-cal rotation word G of channel 8b + c
   * - 0x070
     - ``thresh_init``
     - 16
     - 16
     - rw
     - 0x258
     - frontend
     - idle
     - quantizer threshold at start, at least 1
   * - 0x080
     - ``fit_freq``
     - 24
     - 16
     - rw
     - 0
     - fit
     - fit
     - sky frequency of bin 0 less the reference, 2^-8 bin, signed
   * - 0x090
     - ``fit_first``
     - 7
     - 16
     - rw
     - 0x40
     - fit
     - fit
     - first signed bin of the channel sum
   * - 0x0A0
     - ``fit_last``
     - 7
     - 16
     - rw
     - 0x3f
     - fit
     - fit
     - last signed bin of the channel sum
   * - 0x0B0
     - ``fit_comb``
     - 5
     - 16
     - rw
     - 0
     - fit
     - fit
     - bit 4 leaves the comb bins out, bits 3:0 the comb bin offset
   * - 0x0C0
     - ``fit_tone``
     - 3
     - 16
     - rw
     - 0
     - fit
     - fit
     - phase-cal tone taken as the channel calibration
   * - 0x0D0
     - ``segment_start_second``
     - 30
     - 2
     - rw
     - 0
     - feeder
     - slot
     - start second of the segment in slot s
   * - 0x0D2
     - ``segment_start_frame``
     - 16
     - 2
     - rw
     - 0
     - feeder
     - slot
     - start FFT frame within that second
   * - 0x0D4
     - ``segment_delay``
     - 64
     - 2
     - rw
     - 0
     - feeder
     - slot
     - D, samples with 32 fraction bits
   * - 0x0D8
     - ``segment_delay_rate``
     - 64
     - 2
     - rw
     - 0
     - feeder
     - slot
     - first forward difference of D per FFT frame
   * - 0x0DC
     - ``segment_delay_accel``
     - 64
     - 2
     - rw
     - 0
     - feeder
     - slot
     - second forward difference of D
   * - 0x100
     - ``fit_mask``
     - 128
     - 16
     - rw
     - 0
     - fit
     - fit
     - bit k leaves natural bin k out
   * - 0x140
     - ``segment_phase``
     - 48
     - 32
     - rw
     - 0
     - feeder
     - slot
     - fringe phase P of channel c in slot s (index 16s + c), 2^-48 turn
   * - 0x180
     - ``segment_phase_rate``
     - 48
     - 32
     - rw
     - 0
     - feeder
     - slot
     - first forward difference of P per FFT frame
   * - 0x1C0
     - ``segment_phase_accel``
     - 48
     - 32
     - rw
     - 0
     - feeder
     - slot
     - second forward difference of P

State
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 6 7 12 11 10 40

   * - Address
     - Register
     - Width
     - Count
     - Access
     - Reset
     - Unit
     - Write
     - Description
   * - 0x200
     - ``ident``
     - 32
     - 1
     - ro
     - 0x524f4444
     - control
     - -
     - 0x524F4444, the bytes DDOR
   * - 0x201
     - ``regmap_version``
     - 32
     - 1
     - ro
     - 2
     - control
     - -
     - version of this register map
   * - 0x202
     - ``run_state``
     - 2
     - 1
     - ro
     - 0
     - control
     - -
     - 0 idle, 1 waiting for the start PPS, 2 running
   * - 0x203
     - ``status``
     - 16
     - 1
     - ro
     - 0
     - control
     - -
     - status bits, see the status table
   * - 0x204
     - ``second``
     - 30
     - 1
     - ro
     - 0
     - timebase
     - -
     - current station second
   * - 0x205
     - ``feed_frame``
     - 32
     - 1
     - ro
     - 0
     - feeder
     - -
     - F_feed modulo 2^32
   * - 0x206
     - ``segment_status``
     - 4
     - 1
     - ro
     - 0
     - feeder
     - -
     - bits 1:0 slot armed, bit 2 current slot, bit 3 a segment is in force
   * - 0x207
     - ``dump_sequence``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - sequence number of the next period's dump
   * - 0x208
     - ``local_hole``
     - 32
     - 1
     - ro
     - 0
     - feeder
     - -
     - bit 31 valid, bits 20:0 local_hole
   * - 0x209
     - ``mask_active``
     - 16
     - 1
     - ro
     - 0
     - correlator
     - -
     - generation of the interference mask in force
   * - 0x20A
     - ``mask_pending``
     - 17
     - 1
     - ro
     - 0
     - correlator
     - -
     - bit 16 a committed mask waits for the next period, bits 15:0 its generation

Actions
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 6 7 12 11 10 40

   * - Address
     - Register
     - Width
     - Count
     - Access
     - Reset
     - Unit
     - Write
     - Description
   * - 0x210
     - ``start``
     - 1
     - 1
     - wo
     - 0
     - timebase
     - idle
     - 1 starts the unit at the next accepted PPS
   * - 0x211
     - ``domain_reset``
     - 7
     - 1
     - wo
     - 0
     - control
     - action
     - resets a domain: bit 0 adc0, 1 adc1, 2 sram, 3 eth0_rx, 4 eth1_rx, 5 eth_tx, 6 proc
   * - 0x212
     - ``segment_arm``
     - 1
     - 2
     - wo
     - 0
     - feeder
     - slot
     - 1 arms slot s
   * - 0x214
     - ``adc_align``
     - 1
     - 2
     - wo
     - 0
     - adc
     - action
     - 1 starts the lane alignment of ADC b
   * - 0x216
     - ``adc_spi``
     - 24
     - 2
     - wo
     - 0
     - adc
     - action
     - SPI frame to ADC b: bit 23 read, bits 22:8 instruction, bits 7:0 data
   * - 0x218
     - ``eth_mdio``
     - 27
     - 2
     - wo
     - 0
     - eth
     - action
     - MDIO access on port p: bit 26 write, 25:21 PHY, 20:16 register, 15:0 data
   * - 0x21A
     - ``mask_commit``
     - 16
     - 1
     - wo
     - 0
     - correlator
     - action
     - commits the load slot as the next interference mask, with this generation number

Unit status
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 6 7 12 11 10 40

   * - Address
     - Register
     - Width
     - Count
     - Access
     - Reset
     - Unit
     - Write
     - Description
   * - 0x220
     - ``adc_spi_status``
     - 9
     - 2
     - ro
     - 0
     - adc
     - -
     - bit 8 busy, bits 7:0 data of the last read
   * - 0x222
     - ``adc_align_status``
     - 7
     - 2
     - ro
     - 0x3f
     - adc
     - -
     - bit 6 busy, bits 5:0 lanes that found no eye
   * - 0x224
     - ``adc_align_tap``
     - 42
     - 2
     - ro
     - 0
     - adc
     - -
     - DELAYF setting of lane i in bits 7i + 6 .. 7i
   * - 0x228
     - ``eth_mdio_status``
     - 17
     - 2
     - ro
     - 0
     - eth
     - -
     - bit 16 busy, bits 15:0 data of the last read
   * - 0x22A
     - ``eth_link``
     - 5
     - 2
     - ro
     - 0
     - eth
     - -
     - bit 0 link up, bits 2:1 speed, bit 3 full duplex, bit 4 PHY interrupt, 1 while ethN_int_n is low
   * - 0x230
     - ``threshold``
     - 16
     - 16
     - ro
     - 0
     - frontend
     - -
     - current quantizer threshold of channel 8b + c

Counters
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 6 7 12 11 10 40

   * - Address
     - Register
     - Width
     - Count
     - Access
     - Reset
     - Unit
     - Write
     - Description
   * - 0x240
     - ``cmd_executed``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - command datagrams executed
   * - 0x241
     - ``cmd_repeated``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - repeated sequence numbers answered from the stored response
   * - 0x242
     - ``cmd_dropped``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - command datagrams dropped because a response was pending
   * - 0x243
     - ``cmd_bad``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - datagrams of 1 to 3 bytes
   * - 0x244
     - ``dump_sent``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - dumps sent in full
   * - 0x245
     - ``dump_overrun``
     - 32
     - 1
     - ro
     - 0
     - control
     - -
     - dumps not sent because the previous was still going
   * - 0x246
     - ``pps_accepted``
     - 32
     - 1
     - ro
     - 0
     - timebase
     - -
     - PPS edges accepted
   * - 0x247
     - ``pps_off_count``
     - 32
     - 1
     - ro
     - 0
     - timebase
     - -
     - PPS edges outside their window
   * - 0x248
     - ``pps_missing_count``
     - 32
     - 1
     - ro
     - 0
     - timebase
     - -
     - seconds without a PPS edge
   * - 0x249
     - ``adc_restart_count``
     - 32
     - 2
     - ro
     - 0
     - adc
     - -
     - crossing FIFO restarts of band b
   * - 0x24B
     - ``adc_slip_count``
     - 32
     - 2
     - ro
     - 0
     - adc
     - -
     - crossing FIFO slips of band b
   * - 0x24D
     - ``clock_restart_count``
     - 32
     - 4
     - ro
     - 0
     - control
     - -
     - returns of a lost clock: index 0 adc0, 1 adc1, 2 eth0_rx, 3 eth1_rx
   * - 0x251
     - ``segment_late_count``
     - 32
     - 1
     - ro
     - 0
     - feeder
     - -
     - segments that started late
   * - 0x252
     - ``frames_lost_count``
     - 32
     - 2
     - ro
     - 0
     - feeder
     - -
     - remote frames of band b not accepted
   * - 0x254
     - ``local_drop_count``
     - 32
     - 1
     - ro
     - 0
     - feeder
     - -
     - local ring writes dropped
   * - 0x255
     - ``read_miss_count``
     - 32
     - 1
     - ro
     - 0
     - feeder
     - -
     - feeder reads that missed their slot
   * - 0x260
     - ``eth0_counter``
     - 32
     - 16
     - ro
     - 0
     - eth
     - -
     - port 0: bad FCS, other drop, late 0, late 1, early 0, early 1, duplicate 0, duplicate 1, accepted 0, accepted 1, records accepted, overflow drop, link drop, data sent, records sent, frames skipped
   * - 0x270
     - ``eth1_counter``
     - 32
     - 10
     - ro
     - 0
     - eth
     - -
     - port 1: bad FCS, length drop, overflow drop, link drop, address drop, format drop, datagrams delivered, datagrams sent, ARP replies, datagrams truncated
   * - 0x280
     - ``mask_load``
     - 128
     - 16
     - wo
     - 0
     - correlator
     - live
     - load slot of the interference mask, bit k of channel 8b + c excludes natural bin k

Status bits
^^^^^^^^^^^

=====  ========================
Bit    Meaning
=====  ========================
0      ``running``
1      ``start_pending``
2      ``adc0_valid``
3      ``adc1_valid``
4      ``eth0_link``
5      ``eth1_link``
6      ``sram_up``
7      ``adc0_clock_lost``
8      ``adc1_clock_lost``
9      ``eth0_rx_clock_lost``
10     ``eth1_rx_clock_lost``
11     ``dump_busy``
12     ``fit_busy``
13     ``correlating``
14     ``eth0_phy_setup_failed``
15     ``eth1_phy_setup_failed``
=====  ========================

.. end of generated register tables
