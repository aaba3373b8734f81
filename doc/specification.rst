Specification
=============

The receiver runs the same image in both station units. Each unit digitizes two IF bands, cuts eight channels from each, sends them to the other unit as VDIF over UDP on Ethernet port 0, stores its own and the remote stream in the board SRAM, and correlates the two at a host-set latency behind station time. Port 1 carries the registers, the delay model and the dumps. This document fixes every format and every arithmetic step, so that the Python model in ``model/`` and the RTL in ``rtl/`` agree bit for bit. Where the two disagree, this document decides.

Notation
--------

All arithmetic is on two's complement integers. ``a >> s`` is an arithmetic shift right (floor division by 2^s). ``rnd(a, s)`` is ``(a + 2^(s-1)) >> s`` for s > 0 and ``a`` for s = 0. ``sat(a, w)`` clamps ``a`` to the range of a w-bit signed word. ``wrap(a, w)`` keeps the low w bits of ``a`` and reads them as signed. Phases are unsigned fractions of a turn: a 32-bit phase ``p`` stands for p / 2^32 turns. Complex values are written (re, im).

Top-level parameters
--------------------

The production image uses the first column. The simulation sizes shorten a second and the rings so that wrap and second boundaries occur within a short run. Every rule below is written in terms of these names.

=========================  ==============  ===========  ============================================
Parameter                  Production      Simulation   Constraint
=========================  ==============  ===========  ============================================
``CYCLES_PER_SECOND``      80,000,000      256,000      multiple of 2,560
``SAMPLES_PER_SECOND``     8,000,000       25,600       ``CYCLES_PER_SECOND`` / 10
``FRAMES_PER_SECOND``      31,250          100          ``SAMPLES_PER_SECOND`` / 256
``FFT_PER_SECOND``         62,500          200          ``SAMPLES_PER_SECOND`` / 128
``LOCAL_RING_WORDS``       2,031,616       15,872       multiple of 512
``REMOTE_RING_SAMPLES``    65,536          4,096        power of two, at least 512
``THRESHOLD_BLOCK``        65,536          1,024        power of two
=========================  ==============  ===========  ============================================

Time base and sample indices
----------------------------

The time base counts proc_clk cycles. ``cycle_in_second`` runs from 0 to ``CYCLES_PER_SECOND`` - 1 and ``second`` holds the station second (30 bits, the VDIF seconds from the reference epoch). The host writes the second that the next accepted PPS will start, then sets the start bit. That PPS defines cycle 0 and second ``start_second``.

The running cycle index ``n`` counts proc cycles from that PPS, and the ADC sample that leaves the crossing FIFO of a band in cycle ``n`` is ``x[n]``. The channel sample index ``k`` counts 8 MS/s samples from the same PPS, so channel sample ``k`` is computed from ADC samples up to ``n = 10k + 9``. Its sample in second is ``k mod SAMPLES_PER_SECOND`` and its station sample time is ``t = second * SAMPLES_PER_SECOND + (k mod SAMPLES_PER_SECOND)``, which is also the time used by the remote unit. VDIF frame ``j`` of a second holds the samples with sample in second from 256j to 256j + 255. FFT frame ``f`` holds station sample times 128f to 128f + 127.

Every unit that runs at the channel rate receives the channel strobe (one proc cycle in ten) with its sample in second and passes both along with its data, so pipeline latency never enters a format.

PPS handling
^^^^^^^^^^^^

The PPS is sampled once per proc cycle, on the falling edge of proc_clk in its I/O register, and passed on at the next rising edge. A PPS edge that arrives within 1.2 ns of the rising edge that begins cycle ``m`` is therefore seen by the edge detector in cycle ``m + 1``. The cycle in which it sees the start edge is the last cycle before the new second, so the next cycle has ``cycle_in_second`` 0. A later edge is accepted when it is seen in a cycle whose ``cycle_in_second`` is ``CYCLES_PER_SECOND`` - 2, ``CYCLES_PER_SECOND`` - 1 or 0, that is within one cycle of the place of the start edge. An edge seen elsewhere sets the ``pps_off`` flag. A second in which no edge is accepted sets ``pps_missing`` when ``cycle_in_second`` reaches 2, so an edge outside the window sets both flags. Neither moves the time base. The edge detector takes its history from the synchronized level when its reset is released, so a PPS that is high at release is not an edge. The time base realigns only at the first accepted PPS after the start bit is set.

Front end
---------

ADC lanes
^^^^^^^^^

Each ADC sends 12-bit two's complement samples on six LVDS lanes at 160 Mb/s, with its data clock (DCO) centred in the data eye. Lane ``i`` carries sample bit ``2i + 1`` on the rising DCO edge and bit ``2i`` on the falling edge that follows. The capture logic takes both in an IDDRX1F clocked by the DCO. Each lane has a DELAYF of 128 taps that the alignment logic sets from the ADC test pattern (alternating 0xA5A and 0x5A5).

The host starts an alignment with the ADC sending the test pattern. The sweep loads tap 0 and steps all lanes through taps 0 to 127. At each tap it waits 16 samples and then checks 256. A lane passes a tap when in every checked sample its two bits differ and both differ from the sample before. For each lane the widest run of passing taps is kept, the lower one on a tie, and the lane is set to tap ``s + (w - 1) / 2`` (rounded down) of a run that starts at ``s`` and is ``w`` taps wide. A lane with no passing tap is set to tap 0 and reports a failure. The taps and failures are readable per lane once the alignment is no longer busy. A lane reports a failure until its first alignment completes. A reset of either domain during a sweep ends it early, leaves the taps where they are and makes every lane report a failure until the next alignment. Outside a sweep the taps and failures survive every reset. Samples taken while a sweep runs are marked invalid.

Samples cross to proc_clk through a 16-entry FIFO with gray-coded pointers. The read side starts taking one sample per proc cycle once it sees eight entries, whether or not the time base runs, so the latency from DCO to ``x[n]`` is fixed to within one sample. A read from an empty FIFO or a write to a full one is a slip. A slip is counted and resets the FIFO in both domains, which then fills to eight entries again.

The band is valid in cycle ``n`` when the sample read in that cycle is good and either the band was valid in cycle ``n - 1`` or cycle ``n`` is cycle 0 of a second whose PPS was accepted in cycle ``CYCLES_PER_SECOND`` - 1 or 0 (``pps_accept`` in cycle ``n`` or ``n - 1``). A sample is good when the FIFO has filled and has not slipped since, the sample was not taken during a sweep and the DCO is not lost. The start PPS qualifies, so a band whose FIFO has filled is valid from ``n = 0``. An invalid band feeds ``x[n] = 0`` to its channels. ``adc_restart`` pulses in every cycle in which the band turns valid, except the first cycle after start.

Numerically controlled oscillator and mixer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Channel ``c`` of a band has a 32-bit frequency word ``F_c`` and phase offset ``P_c``. Its phase in cycle ``n`` is ``phi[n] = (P_c + F_c * n) mod 2^32``, so it continues without reset from the start PPS. ``F_c``, ``P_c`` and the phase-calibration word ``G_c`` must not change while the time base runs, because the units accumulate the phase from the start and a changed word would break this relation. Note that both phases count from the unit's own start PPS. Two stations started in different seconds therefore differ by ``F_c`` times the cycles between their starts, which the host removes through ``P_c``, while the phase-calibration rotation has no such offset register. The host must start both units at the same second. The table index is ``a = phi[n] >> 22`` (10 bits). The sine table holds ``SIN[a] = round(32767 * sin(2 pi a / 1024))`` for a = 0 to 1023, and the cosine is ``COS[a] = SIN[(a + 256) mod 1024]``. The mixer shifts the band down by ``F_c``:

::

   m_re[n] = sat(rnd(x[n] * COS[a], 13), 14)
   m_im[n] = sat(rnd(-x[n] * SIN[a], 13), 14)

The saturation acts only when ``x[n]`` = -2048 meets a table value of magnitude 32,766 or more, which would give +8,192.

CIC decimator
^^^^^^^^^^^^^

Each component passes a CIC filter of order 5, differential delay 1 and decimation 10, with 31-bit registers that wrap. The output for channel sample ``k`` is exactly

::

   c[k] = sum over j = 0..45 of g[j] * m[10k + 9 - j]

with ``m[n] = 0`` for n < 0 and ``g`` the impulse response of ((1 - z^-10) / (1 - z^-1))^5 (sum 100,000). Any integrator and comb arrangement that wraps at 31 bits gives this result. The droop compensator takes ``d[k] = rnd(c[k], 15)``, which fits 16 bits signed.

Droop compensator
^^^^^^^^^^^^^^^^^

Each band has one 7-tap symmetric FIR shared by its eight channels and both components:

::

   y[k] = sat(rnd(sum over j = 0..6 of h[j] * d[k - j], 12), 16)
   h = (-287, 1102, -3306, 9004, -3306, 1102, -287)

with ``d[k] = 0`` for k < 0. The history is held in LUT RAM, one ring per tap and component, and is cleared while the band is idle by writing zeros through all six taps, which takes 50 cycles. A run cannot start sooner, because it waits for a host command and a PPS edge. The taps are a least-squares fit to the inverse CIC response over 0 to 0.375 of the channel rate (ripple 0.972 to 1.017 of the ideal flat response), rounded to a scale of 2^12. The fit is taken at 401 equally spaced frequencies that include both ends. Any grid of 393 to 485 such points gives the same taps, while a dense grid moves the first four taps by up to 4, to -286, 1099, -3302 and 9000. Note the gain of 4.49 at the band edge, so ``y`` saturates on a full-scale edge tone.

Channel sample validity
^^^^^^^^^^^^^^^^^^^^^^^

Channel sample ``k`` is valid when the band was valid in every cycle ``n`` with ``max(0, 10k - 96) <= n <= 10k + 9``, the cycles whose ADC samples reach ``y[k]``. The flag travels with the channel word as ``chan_band_valid``. It sets the VDIF invalid bit, holds the threshold loop, gives the band valid bit of the local ring word and keeps the sample out of the phase-calibration bins.

Quantizer and threshold loop
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each component of ``y`` is coded against the channel threshold ``T`` (16 bits unsigned, at least 1):

=================  ======  =====
Condition          Code    Value
=================  ======  =====
``y >= T``         11      +3
``0 <= y < T``     10      +1
``-T < y < 0``     01      -1
``y <= -T``        00      -3
=================  ======  =====

The threshold is constant over each block of ``THRESHOLD_BLOCK`` channel samples (k from ``b * THRESHOLD_BLOCK`` to ``(b + 1) * THRESHOLD_BLOCK - 1``). Over a block the loop counts ``n_out``, the components with an outer code (both I and Q, so up to 2 x ``THRESHOLD_BLOCK``). The target is ``round(0.64 * THRESHOLD_BLOCK)`` (41,943 in production, 655 in simulation), which keeps 32% of samples at the outer levels. The threshold of the next block is:

* ``T + (T >> 5) + 1`` when ``n_out`` is above the target, saturated at 65,535;
* ``T - (T >> 5) - 1`` when ``n_out`` is below the target, floored at 1;
* ``T`` when equal, or when any channel sample of the block is invalid.

At start every channel takes ``T`` from its ``thresh_init`` register.

Channel word
^^^^^^^^^^^^

The eight channels of a band at one sample time form one 32-bit word. Channel ``c`` takes bits ``4c + 1 .. 4c`` for I and ``4c + 3 .. 4c + 2`` for Q. The same word is the VDIF payload word, the half of a local ring word and the unit of a remote ring word.

Phase-calibration extractor
---------------------------

The comb spacing is 1 MHz, so after the channel's own offset is removed the tones repeat every 8 samples. Channel ``c`` has a 32-bit rotation word ``G_c``, the frequency of the comb tones inside the channel modulo 1 MHz, over 8 MHz times 2^32. With the channel frequency ``f_c = F_c`` x 80 MHz / 2^32 and the IF frequency ``f_comb`` of any comb tone, the host writes ``G_c = round(((f_comb - f_c) mod 1 MHz) / 8 MHz x 2^32)``. For every valid channel sample ``k``:

::

   theta = (G_c * k) mod 2^32
   i = ((theta + 2^26) >> 27) mod 32
   re = I * ROT_COS[i] + Q * ROT_SIN[i]
   im = Q * ROT_COS[i] - I * ROT_SIN[i]
   B_c[k mod 8] += (re, im)

where ``I`` and ``Q`` are the code values (-3, -1, +1, +3) and ``ROT_COS[i] = round(127 cos(2 pi i / 32))``, ``ROT_SIN[i] = round(127 sin(2 pi i / 32))``. The eight bins are 32-bit signed, cleared at the first sample of every second, and complete after its last. A bin sum never exceeds 762 x ``SAMPLES_PER_SECOND`` / 8 = 7.6 x 10^8, inside 31 bits.

VDIF and Ethernet framing
-------------------------

Data frames
^^^^^^^^^^^

Threads 0 and 1 carry bands 0 and 1. A data frame holds 256 sample times of eight channels: a 32-byte header and 256 payload words, one channel word per sample time, in time order. VDIF words are sent least significant byte first. The header:

=====  ======  =====================================================
Word   Bits    Field
=====  ======  =====================================================
0      31      invalid: a channel sample of the frame is invalid
0      30      legacy, 0
0      29:0    seconds from the reference epoch (``second``)
1      31:30   0
1      29:24   reference epoch (register ``vdif_epoch``)
1      23:0    frame number within the second, 0 to ``FRAMES_PER_SECOND`` - 1
2      31:29   version, 0
2      28:24   log2 of the channel count, 3
2      23:0    frame length in 8-byte units, 132
3      31      complex, 1
3      30:26   bits per sample minus 1, 1
3      25:16   thread, 0 or 1
3      15:0    station (register ``station_id``)
4..7   31:0    0 (extended data version 0)
=====  ======  =====================================================

Phase-calibration record
^^^^^^^^^^^^^^^^^^^^^^^^

Thread 2 carries one record a second, with the bins of second ``s`` of both bands. Its header differs from a data frame in word 0 bits 29:0 (``s``), word 1 bits 23:0 (0), word 2 bits 28:24 (7, for 128 channels) and word 3 bits 30:26 (31, for 32-bit samples) and 25:16 (2). Word 0 bit 31 is set when a channel sample of ``s`` is invalid in either band. The payload holds 128 complex values in the order band, channel, bin, each as the real then the imaginary 32-bit word. The record leaves after the last data frame of second ``s`` and before the data frame with frame number 2 of second ``s + 1``.

Ethernet encapsulation
^^^^^^^^^^^^^^^^^^^^^^

Each VDIF frame is the payload of one UDP datagram in an Ethernet II frame:

===================  =========  ==================================================
Field                Bytes      Value
===================  =========  ==================================================
destination MAC      6          register ``peer_mac``
source MAC           6          register ``own_mac``
EtherType            2          0x0800
IPv4 header          20         version 4, IHL 5, TOS 0, total length 1,084, identification from a 16-bit counter per port, flags DF, fragment offset 0, TTL 64, protocol 17, header checksum, ``own_ip``, ``peer_ip``
UDP header           8          source and destination port ``vdif_port``, length 1,064, checksum 0
VDIF frame           1,056
FCS                  4
===================  =========  ==================================================

The identification counter of a port starts at 0 when ``eth_tx`` or ``proc`` leaves reset, because the counter sits on the proc side of the transmit crossing and that crossing is reset as a whole with either domain. It advances by one for every IPv4 datagram that the port sends, in send order. With the 8-byte preamble and the 12-byte gap a frame takes 1,122 byte times, so port 0 carries 62,501 frames a second and 561 Mb/s in each direction. Within a thread, frames leave in time order. The order between threads is free.

A received frame is accepted as remote data only when every rule below holds:

* The FCS is good and the frame is 1,102 bytes long from destination MAC to FCS.
* The destination MAC is ``own_mac``.
* The EtherType is 0x0800 and the IPv4 header has version 4 and IHL 5.
* The IPv4 total length is 1,084, the protocol 17 and the destination ``own_ip``.
* The UDP destination port is ``vdif_port`` and the UDP length 1,064.
* The VDIF frame length is 132, the thread 0, 1 or 2 and the station ``peer_station``.

The IPv4 header checksum, the source addresses and the other VDIF fields are not checked. A dropped frame counts in ``frames_bad_fcs`` when its FCS is bad or it is shorter than 64 bytes, and in ``frames_other`` otherwise. Port 0 answers an ARP request for ``own_ip`` and port 1 one for ``ctrl_ip``, and neither request is counted. The reply goes to the sender's MAC, carries the port's own MAC and IP address as sender, and is padded with zeros to 60 bytes before its FCS.

A port holds one ARP reply at a time, from the request until it has written the reply into its transmit FIFO, so a request that arrives meanwhile is not answered. A frame during which RX_ER is asserted counts as a bad FCS. A frame longer than 1,522 bytes is dropped and, with a good FCS, counts in ``frames_other``.

Only 1000BASE-T full duplex is supported. The receiver takes the RGMII in-band status from RXD whenever RX_CTL is low on both edges (bit 0 link, bits 2:1 speed, bit 3 duplex). While the status reports anything but link up at 1,000 Mb/s full duplex, received frames are dropped and counted like any other dropped frame, and the transmitter sends nothing and discards whatever is queued for it. A discarded frame counts as sent, and a discarded datagram takes its identification. A frame that begins before the first status after an ``eth0_rx`` or ``eth1_rx`` reset is received, so a reset does not hold off the next frame. The link state is readable as ``link_up``, ``link_speed`` and ``link_full_duplex``.

Port 0 queues a data frame as soon as the 256th word of its band has arrived. Each band holds two frames, so a frame whose first word arrives while both are still waiting for the transmit FIFO is skipped whole and counted. A frame with a missing sample time is skipped and counted in the same way. The phase-calibration record of second ``s`` is built when both bands have pulsed ``pcal_ready`` for ``s``, from the front end's read port, whose ``pcal_rd_data`` follows ``pcal_rd_addr`` by two cycles. It leaves after every complete data frame of second ``s`` or earlier and before any later data frame. Its invalid bit is also set when the two bands report different seconds.

Port 1 carries the control traffic as plain UDP datagrams. A received frame is delivered when its FCS is good, the destination MAC is ``ctrl_mac``, the EtherType is 0x0800 with version 4 and IHL 5, the protocol is 17, the destination is ``ctrl_ip`` and ``ctrl_port``, and the UDP length is at least 8 and fits in the frame. Its UDP payload is delivered byte by byte with the source MAC, IP address and port, marked by ``rx_start`` on the first byte and ``rx_end`` on the last, and a datagram without payload delivers nothing and is counted nowhere. A datagram sent on port 1 takes its destination MAC, IP address and port with its first byte, and carries ``ctrl_port`` as source port, the IPv4 fields of port 0 and UDP checksum 0. A payload longer than 1,472 bytes is cut to 1,472 bytes and counted.

Receive path
^^^^^^^^^^^^

Each port receives into a frame FIFO of 512 words of 4 bytes in one DP16KD. A frame is written as it arrives and committed only once its FCS has been checked, so the proc side reads only whole frames with a good FCS. A frame that does not fit in the free space is dropped. The proc side reads one word a cycle, so a VDIF frame leaves the FIFO in about 300 cycles against one arriving every 718 at line rate.

Port 0 takes thread 0 and 1 frames one at a time in commit order. It forms ``F`` modulo 2^32 from the header by shift and add and applies the decision of the remote ring against ``feed_frame``. For the duplicate rule it keeps its own copy of the frame table as one present bit per slot and band. A bit is set when the table entry of its frame is written while that frame is still in the window. When ``feed_frame`` advances by less than ``S``, the bits of the slots of frames ``F_feed + 1`` to the new ``F_feed`` are cleared. Any other change clears every bit, and so do a proc reset and every change of ``tb_running``. A decision waits until the clearing is done. The ``S - 1`` frames of the window use different slots, so a set bit in the slot of a frame inside the window means that the table holds exactly that frame, and the copy gives the table's duplicate rule. While ``tb_running`` is low every data frame is early.

A stored frame issues its 128 ring writes in sample order, at most one a cycle, and writes its table entry in the cycle after its last ``rw_done``. The SRAM unit asserts ``rw_abort`` while its write crossing is in reset, and ``rw_ready`` is low for as long. This cancels the outstanding ``rw_done`` count.

The receive path never waits for a crossing that is down. A data frame that passes the window and duplicate rules is dropped whole, and does not count as stored, when ``rw_abort`` is asserted in any cycle in which it waits for or takes its decision. A frame is cut when ``rw_abort`` is asserted in any cycle after its decision and before its table entry, and it still counts as stored. A dropped or cut frame writes no further word and no table entry, the rest of it is read from the FIFO and discarded, and the feeder later counts it as lost. The receive FIFO therefore drains at one word a cycle throughout an sram reset of any length, and frames that arrive behind one another during the reset are not lost to a FIFO overflow.

A ring writer issues a word or the table entry of frame ``F`` only while ``F > F_feed``, and a frame that the feeder reaches before its entry is written is abandoned like a cut frame. The check reuses the late test of the decision, which compares with a registered copy of ``feed_frame``, and its result is registered again. A word can therefore still be accepted in the cycle in which ``feed_frame`` first shows ``F`` and in the next one, and the entry in the cycle after those. Both then belong to the frame that the feeder is reading, which its check has already refused.

An ``eth0_rx`` reset under a frame that is being written ends the frame without an entry, because the rest of the frame is lost with the FIFO.

A thread 2 record is stored whole in the remote phase-calibration store, in the entry of its second modulo 2, with its second and its valid flag, the inverse of the VDIF invalid bit. The entry's present flag is clear while the record is being written, so a reader that sees the same second and a set present flag before and after its reads has read one record. Only a proc reset clears the store.

==============================  ===  ==========================================================================
Signal                          Dir  Meaning
==============================  ===  ==========================================================================
``rpcal_rd_addr[8:0]``          in   entry (bit 8) and word (bits 7:0) in payload order
``rpcal_rd_data[31:0]``         out  the word, one cycle after the address
``rpcal_present[1:0]``          out  per entry, a whole record is held
``rpcal_valid[1:0]``            out  per entry, the record's invalid bit was clear
``rpcal_second0[29:0]``         out  second of entry 0, and ``rpcal_second1`` of entry 1
``tb_running``                  in   the time base runs
``rw_abort``                    in   the remote ring write crossing is in reset
``frame_bad_fcs``               out  pulse per frame counted in ``frames_bad_fcs``
``frame_other``                 out  pulse per frame counted in ``frames_other``
``frame_late[1:0]``             out  pulse per band for ``frames_late``, and likewise ``frame_early`` and ``frame_duplicate``
==============================  ===  ==========================================================================

Each port also keeps 32-bit wrapping counters for the registers, read as ``counter_value`` one cycle after ``counter_index``. A proc reset clears them, and a reset of any other domain alone leaves them.

=====  ==================================  ==================================
Index  Port 0                              Port 1
=====  ==================================  ==================================
0      ``frames_bad_fcs``                  frames with a bad FCS
1      ``frames_other``                    frames over 1,522 bytes
2      late frames, band 0                 FIFO overflows
3      late frames, band 1                 frames dropped with the link down
4      early frames, band 0                frames for another address or port
5      early frames, band 1                malformed IPv4 or UDP headers
6      duplicate frames, band 0            datagrams delivered
7      duplicate frames, band 1            datagrams sent
8      stored frames, band 0               ARP replies sent
9      stored frames, band 1               datagrams cut to 1,472 bytes
10     phase-calibration records stored
11     FIFO overflows
12     frames dropped with the link down
13     data frames sent
14     phase-calibration records sent
15     data frames skipped
=====  ==================================  ==================================

On port 0, ``frames_other`` counts every frame dropped without a bad FCS before the window and duplicate rules, also those counted in indices 11 and 12. On port 1 a frame shorter than 64 bytes counts as a bad FCS, and one with another EtherType or IP protocol, other than an ARP request for ``ctrl_ip``, as a frame for another address or port.

SRAM delay buffer
-----------------

Two 2M x 36 ZBT devices form one memory of 2^21 words of 72 bits. Data bits 35:0 go to SRAM0 and 71:36 to SRAM1. The local ring takes addresses 0 to ``LOCAL_RING_WORDS`` - 1 and the remote ring the ``REMOTE_RING_SAMPLES`` words above it, half per band. The memory is never cleared. Tags, the frame table and the local hole keep words of an earlier run or of an earlier pass of a ring from being read as data.

Local ring
^^^^^^^^^^

The local ring index is ``u = t - start_second * SAMPLES_PER_SECOND``, so it starts at 0 with the first sample. Sample time ``t`` is written to address ``u mod LOCAL_RING_WORDS``:

=======  ===================================================
Bits     Field
=======  ===================================================
31:0     band 0 channel word
63:32    band 1 channel word
64       band 0 valid
65       band 1 valid
71:66    tag, ``(u / LOCAL_RING_WORDS) mod 64``
=======  ===================================================

Every sample time is written once, in order of ``u``, valid or not, so no slot is older than one ring length when it is read. A band of the word read for index ``u`` is good only when all of these hold:

* ``u >= 0``, because earlier indices were never written in this run;
* ``u > local_hole``;
* the word's tag equals ``(u / LOCAL_RING_WORDS) mod 64``;
* the band's valid bit is set.

A write that the SRAM crossing drops leaves the old word in place. From the second ring pass on, that word carries the tag of the previous pass and reads as invalid. In the first pass it may hold a word of an earlier run with tag 0, which the tag cannot catch. ``local_hole`` is therefore -1 from the start, and when the crossing goes down while the newest issued index is below ``LOCAL_RING_WORDS``, it takes the newest index issued up to the cycle in which the crossing accepts writes again, but at most ``LOCAL_RING_WORDS`` - 1.

The host keeps the integer delay inside ``800 <= H - I_f <= LOCAL_RING_WORDS - 800`` (0.1 ms on each side in production), so that a local word is read after it is written and before it is written again.

Remote ring
^^^^^^^^^^^

A remote frame of band ``b`` with running frame index ``F = second * FRAMES_PER_SECOND + frame number`` holds sample times ``t = 256F`` to ``256F + 255``. Samples ``t`` and ``t + 1`` (``t`` even) share the word at address ``LOCAL_RING_WORDS + b * REMOTE_RING_SAMPLES / 2 + (t mod REMOTE_RING_SAMPLES) / 2``:

=======  ===================================================
Bits     Field
=======  ===================================================
31:0     channel word of sample ``t``
63:32    channel word of sample ``t + 1``
64       valid, the inverse of the VDIF invalid bit
71:65    tag, ``(t / REMOTE_RING_SAMPLES) mod 128``
=======  ===================================================

The ring has ``S = REMOTE_RING_SAMPLES / 256`` frame slots per band (256 in production), and frame ``F`` uses slot ``F mod S``. The 7-bit tag repeats every 128 ring lengths (1.05 s in production, 20.48 s with the simulation sizes), so a slot that stops being written would pass its old words as data once per repeat. The frame table prevents this. It holds one entry per slot and band: bit 31 present, bits 30:0 ``F mod 2^31``. A proc reset and the start clear it.

The feeder frame is ``F_feed = floor((start_second * SAMPLES_PER_SECOND + floor(n / 10) - H) / 256)`` in cycle ``n``, so frame ``F`` becomes the feeder frame in cycle

::

   n_F = 10 * (256F + H - start_second * SAMPLES_PER_SECOND)

In cycle ``n_F`` the feeder reads the entry of slot ``F mod S`` of each band and accepts the frame of that band only when the entry is present and equal to ``F mod 2^31``. A band whose frame is not accepted reads all 256 samples as lost, and the frame counts as lost. The feeder issues every read of the frame's words before cycle ``n_(F+1)`` and clears both entries of the slot in that cycle. The first frame checked is the first with ``n_F >= 0``. The port ``feed_frame`` carries ``F_feed mod 2^32``. A sample of an accepted frame is good only when its word's tag equals ``(t / REMOTE_RING_SAMPLES) mod 128`` and the word's valid bit is set. A lost sample enters the feeder as the channel word 0 and is marked not good.

The receive path handles thread 0 and 1 frames one at a time in commit order. For frame ``F`` it takes ``d = (F - F_feed) mod 2^31`` at its decision cycle:

=================================================  ============================================
Condition                                          Outcome
=================================================  ============================================
``d = 0`` or ``d >= 2^30``                         late, dropped
``S <= d < 2^30``                                  early, dropped
entry of the slot present and equal to ``F``       duplicate, dropped
SRAM write crossing in reset                       dropped without a count
otherwise                                          stored
=================================================  ============================================

A stored frame writes its 128 words and, once ``rw_done`` has returned for all of them, its table entry. The decision on the next frame comes after that entry write, so a duplicate is always seen. A reordered frame inside the window is stored normally. If the SRAM crossing goes down before every ``rw_done`` of a frame has returned, or ``F_feed`` reaches ``F`` first, the frame writes no further word and no entry, and the feeder counts it as lost. Until the time base runs, the window is empty and every data frame is dropped as early.

Bandwidth
^^^^^^^^^

At 100 MHz the bus moves 100 Mword/s. Each sample time writes one local word and reads one, and each pair of sample times of a band writes one remote word and reads one, so the average load is 8 + 8 + 8 + 8 = 32 Mword/s. A burst of remote frames at line rate adds 125 Mbyte/s x 1,024 / 1,122 / 8 = 14.3 Mword/s of remote writes against 8 on average, which gives about 40 Mword/s, 40% of the bus.

The controller idles one cycle before a write that follows a read. With 22.3 Mword/s of writes in a burst this costs at most 22.3 M cycles a second, so the bus is at most 62% busy. One queue is served at most every second cycle, 50 Mword/s against the 14.3 Mword/s of a remote burst. A read port keeps up to 16 reads between grant and proc side against a round trip of about 13 sram cycles at read latency 6.

SRAM controller
^^^^^^^^^^^^^^^

Each request port feeds its own 16-entry queue, which crosses from ``proc_clk`` to ``sram_clock`` with gray-coded pointers. The ready of a port is a register. It is set in a cycle when, at the start of the previous cycle, ``sram_ready`` was set and the queue held at most 14 entries as its write side saw them. The ready cannot see the request that it accepts, so a port can accept one more request after its queue has reached 15 entries, and the 16th entry is kept for that request. The two read ports differ in one point. An accepted read request is held in a register at the write side and enters its queue one proc cycle later, so that the feeder's decision and the queue write are never in one cycle. Two accepted requests can then be missing from the count, and the ready of ``lr`` and ``rr`` is set only when the queue held at most 13 entries. Each read port has a 16-entry return queue back to the proc domain. A read word leaves on ``lr_rdata_valid`` or ``rr_rdata_valid`` as soon as it reaches the proc side, one a cycle per port, and cannot be held back. Besides the ports of the unit interfaces the controller has these:

=============================  ===  =======================================================================
Signal                         Dir  Meaning
=============================  ===  =======================================================================
``sram_clock``                 in   100 MHz, PLL_A CLKOS, clocks the controller and every SRAM I/O register
``sram_fwd_clock``             in   PLL_A CLKOS2, drives only the forwarded clocks
``sram_rst``                   in   reset of the sram domain
``sram_ready``                 out  proc domain, the crossings are up
``sram_dq[71:0]``              io   bits 35:0 to SRAM0, 71:36 to SRAM1
``sram_a[20:0]``               out  word address
``sram_ce1_n``, ``sram_we_n``  out  chip enable and write enable, one command a cycle
``sram_adv_ld``                out  held low, every command loads its address
``sram_oe_n``                  out  low while the crossings are up
``sram_clk[1:0]``              out  forwarded clock of SRAM0 and SRAM1
=============================  ===  =======================================================================

In each sram cycle the arbiter grants at most one queue, in the round-robin order lw, rw, lr, rr, starting after the queue granted last. A queue takes part when its head was present at the start of the previous cycle and it was not granted in that cycle. A read queue also needs room for the word: the reads it has issued less the words that the proc side has taken must be below 16, or below 15 in the cycle after its own grant. When the queue that the round robin selects is a write queue and the previous cycle granted a read, no queue is granted. The round robin selects again in the next cycle from the same starting point, so a read queue that has become ready by then still goes ahead of the write. Every stage has a fixed delay from the grant in cycle ``g``:

=================  ==================================================================
Cycle              Action
=================  ==================================================================
``g + 1``          command stage
``g + 2``          address and control loaded into their ODDRX1F cells, on the pins from ``g + 4.5``
``g + 4``          write data loaded into their ODDRX1F cells, on the pins from ``g + 6.5``
``g + 6``          the only cycle in which the controller drives ``sram_dq``
``g + 8``          read word at the capture register (``READ_LATENCY`` = 6 after the load)
``g + 9``          read word enters its return queue
=================  ==================================================================

Address, control and write data leave the second half of ODDRX1F cells, which drive their inputs two cycles after the edge that loads them, so they change 5 ns after the rising edge two cycles after the load. The DQ output enable passes two flops before its SDR register, so that it drives in the cycle of the write data. The forwarded clocks run in phase with ``sram_clock``, as the SRAM timing budget sets. The SRAM then takes the command at ``g + 5`` and write data at ``g + 7``, the edge at which the DQ tristate register releases the bus. The word of a read is valid at the FPGA pins from about ``g + 6.81`` to ``g + 7.42``. The rising edge at ``g + 7`` captures it (``CAPTURE_FALLING`` = 0) and the IDDRX1F passes it on at ``g + 8``. Each ``sram_dq`` input passes a DELAYF with the fixed setting ``DQ_DELAY`` = 0 before its IDDRX1F. Because of the idle cycle, a write that follows a read turns the FPGA drivers on 10 ns after the SRAM edge that ends the read word, and the idle cycle is needed for that, since the output enable turns on half a cycle before the write data. The forwarded clocks are held low for the first two edges of ``sram_fwd_clock`` after configuration, and for two more by the cleared stages of their ODDRX1F cells, so that the SRAM sees no edge before the control outputs, which pass the same stages, leave their power-up state.

Requests of one queue reach the pins in order, and read words return in request order. The bus order between queues is the order of the grants, and a read returns the newest write to its address in bus order, because the SRAM forwards a write whose data phase is still pending. At the ports this gives:

* ``rw_done`` pulses once for each remote write, in order, after the write has left the command stage for the pins. A read accepted after the pulse returns that write or a later write to its address.
* A write reaches the pins within 128 proc cycles (1.6 us) of being accepted, and a read within 256 proc cycles, while the proc side takes read words every cycle. A read returns the newest write to its address that was accepted 128 cycles or more before it. A write accepted less than 128 cycles before the read, or up to 256 cycles after it, may or may not be seen.
* Writes of the two write ports to one address are in free order. The rings never share an address.

The bounds come from the waiting time at the head of a queue, at most 6 sram cycles for a write and 16 for a read, plus one cycle between two grants of a queue, over 16 entries and the crossing. The write-side register of the read queues adds one proc cycle, which the read bound covers (17 sram cycles over 16 entries, 218 proc cycles, plus the crossing).

A reset of either domain resets all six queues, the ``rw_done`` count and the read return path in both domains at once, and ``sram_ready`` and every ready fall in the same cycle. Queued requests are dropped, and no read word or ``rw_done`` follows for a request accepted before the reset. A command already on the pins completes with its write data, so a word is written whole or not at all. Each side leaves reset two of its own cycles after both resets have ended, ``sram_ready`` rises about three proc cycles after the sram side, and the ready of each port one cycle after ``sram_ready``.

The remote ring and this pipeline were model-checked in Murphi at the smallest sizes at which requests collide. The runs found and settled these points:

* Without the frame table a stale frame is taken as data, both from power-up contents and when a slot that was not rewritten meets its own tag again after 128 ring passes.
* A word of a frame accepted into the window can still land after the feeder has come round to its slot if writes are delayed without bound. The bound on the write delay above and the window make this impossible, and a ring writer issues a word of frame ``F`` only while ``F > F_feed``, so a frame whose writes are held back until the feeder reaches it is abandoned. A frame cut by a crossing reset writes no further word.
* A read that was on the pins when a reset began returned its word after the reset. The read return path is therefore reset with the crossings, while the write data path is not.
* A request queue whose registered ready falls only at 16 entries overflows. A writer that asks in every cycle pushes a 17th request in the cycle after the queue has filled, because the ready did not see the 16th. The ready therefore falls at 15 entries, and at 14 for a read queue with its write-side register. A second model of one request queue checks the queue without the register with proc and sram edges in any order and every delay of the pointer synchronizers. A proof on the RTL checks both forms at four entries, and fails on each when its ready is left up one entry longer.
* Without the idle cycle after a read the bus is overrun. Without the room check a return queue overflows when the proc side stops taking words. While ``proc_clk`` runs the check never binds, because a queue served every second cycle returns words no faster than the proc side takes them.

Network and frame handling
--------------------------

Each unit sends its frames on port 0 and receives those of the other unit there. The network between them can delay, lose, duplicate, reorder, hold and corrupt frames, and the receiver treats every case by the rules of the SRAM delay buffer. The cycles at which those rules apply, the counters, and the effect of a reset of each clock domain are fixed here, so that the model and the RTL give the same dumps.

Frame timing
^^^^^^^^^^^^

A received frame is timed by its commit cycle ``c``, the proc cycle ``n`` of the receiving unit in which the last byte of its FCS arrives at the RGMII pins. A frame of ``L`` bytes with its FCS occupies ``L + 20`` byte times of 8 ns on the wire, so a VDIF frame takes 718.08 proc cycles and a line-rate burst commits one every 718 or 719 cycles.

The receive path takes the decision on a data frame, and writes its table entry if the frame is stored, within 700 cycles after ``c``. It therefore keeps up with a burst at line rate. The bound holds while the SRAM crossing is down, because a frame decided then is dropped and drains from the FIFO without waiting. A phase-calibration record is stored with its second within the same 700 cycles. The model takes every decision and entry write in cycle ``c`` itself, and drops a frame that passes the window and duplicate rules when ``c`` lies inside an sram reset. A stopped ``sram_clock`` is an exception. The write queue then fills and holds ``rw_ready`` low until the loss of the clock is seen and resets the domain, and a frame that is being written waits that long before it is cut. A frame is in time when ``n_(F - S + 1) <= c`` and ``c + 700 < n_F``. The network, with the sender's own latency, must therefore deliver frame ``F`` between ``H - 256S`` and ``H - 326`` sample times after the end of its last sample time.

Counters and flags
^^^^^^^^^^^^^^^^^^

Every counter is 32 bits, wraps, and is cleared at the start. A dump reports the increments since the previous dump. Frames with a good FCS that fail another acceptance rule are counted by cause in the receive path and do not appear in the dump.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - Counter
     - Per
     - Counted
     - Reported in
   * - ``frames_lost``
     - band
     - in cycle ``n_F``, when the feeder does not accept frame ``F``
     - the dump of the period that holds frame ``F``
   * - ``frames_late``, ``frames_early``, ``frames_duplicate``
     - band
     - at the decision
     - the dump with the first swap cycle after the decision
   * - ``frames_bad_fcs``
     - port 0
     - at the end of a frame with a bad FCS, or of any frame shorter than 64 bytes
     - the dump with the first swap cycle after the end of the frame

The swap cycle of a period is ``n_F`` of the first frame of the next period, the cycle in which the feeder reaches it. Flags that are not tied to a frame (PPS, ADC restart) are collected from one swap cycle to the next in the same way. The flags that are tied to a frame are set by the frames of the period, as ``frames_lost`` is counted. The dump of a period sets ``link_lost`` when both bands lost at least 32 consecutive frames (1.02 ms) within the period, ``segment_late`` when a frame of the period ran under a segment that started late, and ``adc_lost_0`` or ``adc_lost_1`` when the feeder read a local word of that band for a frame of the period with a matching tag and a clear band valid bit. The feeder reports the ADC losses of frame ``F`` after the last local word of the frame, in cycle ``n_(F+1) + 89``, so a report in the first frame of a period belongs to the period before. The fit of a period takes the phase-calibration records stored before its swap cycle.

Domain resets
^^^^^^^^^^^^^

A reset of one clock domain alone, or the loss of its clock, has the following effect. A lost clock acts as a reset of its domain until the clock has run again for the heartbeat to be seen.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Domain
     - Effect
     - Recovery
   * - ``adc0``, ``adc1``
     - The band is invalid from the cycle in which its crossing FIFO stops delivering. Its VDIF frames carry the invalid bit and its local words a clear valid bit. The dump of every period in which the feeder reads such a word sets ``adc_lost_0`` or ``adc_lost_1``.
     - The FIFO restarts at the first accepted PPS after the domain has left reset with its clock running. The next dump flags the restart.
   * - ``sram``
     - Local writes and feeder reads issued while the crossing is down are lost, and ``local_hole`` is updated. Data frames decided while the crossing is down, and a frame whose writes it cuts, are dropped, so the feeder counts them as lost. Phase-calibration records are stored as usual.
     - The crossing accepts requests again once both sides have left reset.
   * - ``eth0_rx``
     - Frames that are on the wire or in the receive FIFO while the domain is in reset are lost without being counted, so the feeder counts them as lost.
     - The first frame whose preamble starts after the domain has left reset.
   * - ``eth1_rx``
     - Commands on port 1 are lost. The data path is not affected.
     - The first frame after the domain has left reset.
   * - ``eth_tx``
     - Every frame queued or being built for either port is lost, including the VDIF frames whose sample times overlap the reset and the segments of a dump that are queued or being sent. The dump goes on with its next segment after the release and counts as sent.
     - The first frame begun after the domain has left reset.
   * - ``proc``
     - The unit stops. No frame or dump is sent, and the frame table, the counters and the integration are cleared.
     - The host writes ``start_second``, arms the segment slots again and sets the start bit, and the unit starts at the next accepted PPS as after power-up.

Timing-dependent cases
^^^^^^^^^^^^^^^^^^^^^^

Some outcomes depend on cycles that this specification leaves free, so model and RTL are compared only where they do not. The model reports a case as timing-dependent when:

* a data frame commits within 700 cycles before ``n_F`` of its own frame, before ``n_(F - S + 1)``, or before a swap cycle;
* moving a reset edge, a clock stop or return, or a PPS edge by up to 200 cycles either way changes which samples, frames or spectra are valid, or which dump carries a count or flag;
* a frame is on the wire or being written to the remote ring within 200 cycles of an edge of an sram, ``eth0_rx`` or ``eth_tx`` reset;
* a calibration pair is stored or discarded near a free cycle (Group-delay fit, Calibration records);
* a phase-calibration record carries its invalid bit, because its bins depend on the cycles at which the outage began and ended, so the records of a dump with ``cal_invalid`` are compared by header only;
* an ``eth_tx`` reset begins less than 2,000 cycles after the last sample time of a frame ends, or an ``eth_tx`` or proc reset begins within the second after a swap cycle, when a dump may be in transmission.

Top-level cases are built so that none of these occur. A data frame that carries the VDIF invalid bit, and a phase-calibration record with its invalid bit, are compared by header only, because the samples around the start of an outage depend on the cycle at which it is seen.

Feeder and delay model
----------------------

The feeder processes remote sample time ``t`` when the station reaches sample time ``t + H``, where ``H`` is the register ``latency`` (in samples). For FFT frame ``f`` it reads remote samples ``128f`` to ``128f + 127`` of both bands and local samples ``128f + I_f`` to ``128f + I_f + 127``, where ``I_f`` is the integer delay of the frame.

Delay and fringe segments
^^^^^^^^^^^^^^^^^^^^^^^^^

The host loads the model as segments into two slots. A segment holds its start FFT frame ``f0`` (given as a second and an FFT frame within it), the delay ``D`` and its first and second forward differences per FFT frame, and for each of the 16 channels the fringe phase ``P`` with its two forward differences. ``D`` is 64-bit signed with 32 fraction bits, in samples. ``P`` is 48-bit, in units of 2^-48 turn, and wraps. Channel ``8b + c`` is channel ``c`` of band ``b``. Until the first segment starts, the running state is zero.

When the feeder reaches frame ``f0`` of an armed slot, that slot becomes current and its registers are copied into the running state. If both slots are due at the same frame, the one with the later ``f0`` is taken (slot 1 on a tie) and the other is dropped. After frame ``f`` the running state advances:

::

   D  <- D + dD          dD <- dD + ddD
   P_c <- P_c + dP_c     dP_c <- dP_c + ddP_c        (all modulo 2^64 or 2^48)

The integer delay of frame ``f`` is ``I_f = D >> 32`` (signed) and its fractional delay ``tau_f = (D >> 16) mod 2^16``. The fringe rate per sample is ``r = wrap(dP_c, 48) >> 23`` (25 bits signed), and remote sample ``j`` of the frame (0 to 127) of channel ``c`` has the phase ``theta = ((P_c >> 16) + j * r) mod 2^32``. A slot armed with ``f0`` earlier than the next frame to be processed starts at that next frame with its registers as loaded. It is then a late segment for as long as it is in force: ``segment_late`` pulses when it starts, and ``late_segment_frame`` for every frame that it runs.

Fringe rotation
^^^^^^^^^^^^^^^

Each remote sample is turned by ``-theta`` with a table of 64 steps. The table index is rounded with a dither that runs through the 128 positions of the frame in bit-reversed order:

::

   i  = ((theta + dither[j]) >> 26) mod 64
   dither[j] = bitrev7(j) * 2^19 + 2^18
   re = I * FR_COS[i] + Q * FR_SIN[i]
   im = Q * FR_COS[i] - I * FR_SIN[i]
   FR_COS[i] = round(127 cos(2 pi i / 64)),  FR_SIN[i] = round(127 sin(2 pi i / 64))

where ``bitrev7`` reverses the 7 bits of ``j`` and rounding is half away from zero. Each component fits 11 bits signed. A lost remote sample gives (0, 0).

The dither is needed at low fringe rates. With a fixed rounding offset, a constant ``theta`` would leave each channel with its own phase error of up to 1/128 turn, which biases the group delay. The dither spreads the index over the two nearest steps in proportion, so the mean phasor of a frame follows ``theta`` to within 10^-3 turn, the accuracy of the table itself. The dithered phase error is triangular over two steps, which costs (2 pi / 64)^2 / 12 = 0.08% of the remote station's signal power against 0.32% with the 32 steps of the phase-calibration table.

Sample validity
^^^^^^^^^^^^^^^

A remote sample is lost when its frame is not accepted from the frame table, its word tag differs, or its word valid bit is clear. A local sample is lost when its word tag differs or its band valid bit is clear. A lost local sample enters the filter bank as 0, and a good one as its code value. The feeder drives the same good flag for the eight channels of a band. A local word that returns in time, lies above ``local_hole`` in the first ring pass and has a matching tag but a clear band valid bit marks that band on ``adc_lost``. A word with a tag that differs never does.

Feeder timing
^^^^^^^^^^^^^

The feeder and the local writer follow ``tb_running`` on their port ``running``. Cycle ``n`` is the time-base cycle, with ``n = 0`` the first cycle in which ``tb_running`` is high, and ``g_f = 10 * (128f + H - start_second * SAMPLES_PER_SECOND)`` is the cycle at which the station reaches FFT frame ``f``, so ``g_(2F) = n_F``. The feeder's registers show cycle ``n`` in cycle ``n + 1``, and every action below is given in the cycle in which it is seen at the ports. ``start_second`` and ``latency`` are taken at the start and must be stable for 64 cycles before it. ``latency`` must be below ``SAMPLES_PER_SECOND``.

=============================  ==========================================================================
Cycle                          Action
=============================  ==========================================================================
``n_F + 1``                    ``feed_frame`` changes to ``F``. It is 0 while ``tb_running`` is low.
``g_f + 1``                    The slot decision of frame ``f``. An arm pulse in a cycle before ``g_f`` counts for frame ``f``, one in ``g_f`` or later for the next frame.
``g_f + 2``                    The scalar registers of the chosen slot are read. ``segment_late`` pulses and ``current_slot`` changes.
``g_f + 3``                    ``late_segment_frame`` pulses when the segment in force for frame ``f`` started late.
``g_f + 2 + c``                ``slot_channel`` is ``c`` (0 to 15). The slot's phase registers of channel ``c`` must be at the port in the next cycle.
``n_F + 1``, ``n_F + 2``       The entries of slot ``F mod S`` of band 0 and band 1 are read.
``n_F + 3``, ``n_F + 4``       The entries of slot ``(F - 1) mod S`` of band 0 and band 1 are cleared, except at the first check of a run.
``n_F + 6``                    ``frame_lost`` pulses for each band whose frame was not accepted.
``n_(F+1) + 89``               ``adc_lost`` pulses for each band that lost a local sample of frame ``F`` to a clear band valid bit.
``g_f + 102 + 10j + c``        Filter-bank input of sample ``j``, channel ``c`` of frame ``f``.
=============================  ==========================================================================

Besides the streams of the unit interfaces, the feeder has these ports. The filter-bank inputs of the four engines share ``pfb_in_valid``, ``pfb_in_channel``, ``pfb_in_frame_start`` and ``pfb_in_tag``.

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - Signal
     - Dir
     - Meaning
   * - ``slot_arm[1:0]``
     - in
     - pulse per slot, the slot's registers hold a segment
   * - ``slot_start_second[1:0][29:0]``, ``slot_start_frame[1:0][15:0]``
     - in
     - per slot, ``f0`` as a second and an FFT frame within it
   * - ``slot_delay``, ``slot_delay_rate``, ``slot_delay_accel`` (``[1:0][63:0]``)
     - in
     - per slot, ``D``, ``dD`` and ``ddD``
   * - ``slot_channel[3:0]``
     - out
     - the channel whose phase registers are read
   * - ``slot_phase``, ``slot_phase_rate``, ``slot_phase_accel`` (``[1:0][47:0]``)
     - in
     - per slot, ``P``, ``dP`` and ``ddP`` of the channel that ``slot_channel`` named in the previous cycle
   * - ``slot_armed[1:0]``
     - out
     - per slot, armed and not yet started
   * - ``current_slot``
     - out
     - slot of the running segment
   * - ``segment_late``
     - out
     - pulse, a late segment has started
   * - ``late_segment_frame``
     - out
     - pulse per FFT frame run by a segment that started late
   * - ``frame_lost[1:0]``
     - out
     - pulse per band, frame ``F`` (still on ``feed_frame``) was not accepted
   * - ``adc_lost[1:0]``
     - out
     - pulse per band, frame ``F - 1`` read a local word of the band with a matching tag and a clear band valid bit
   * - ``read_miss``
     - out
     - pulse, ring read data missed its sample
   * - ``local_hole_valid``, ``local_hole[20:0]``
     - in
     - from the local writer, ``local_hole`` when valid, -1 otherwise
   * - ``pfb_local_good[1:0]``, ``pfb_local_re[1:0][2:0]``, ``pfb_local_im[1:0][2:0]``
     - out
     - per band, the local engine's good flag and sample
   * - ``pfb_remote_good[1:0]``, ``pfb_remote_re[1:0][10:0]``, ``pfb_remote_im[1:0][10:0]``
     - out
     - per band, the remote engine's good flag and rotated sample

An entry written by ``ft_write`` in cycle ``n_F`` or earlier is seen by the check of frame ``F``. A write in cycles ``n_F + 1`` to ``n_F + 5`` waits in a queue of two entries and is written once the check and the clears are done, as are writes in the ``2S`` cycles after a proc reset, while the table is being cleared. The registers of an armed slot must not change until they have been read.

Reads run ahead of the filter-bank input in request order. A local read for sample ``j`` of frame ``f`` is issued no earlier than ``g_f + 7`` and at most 8 sample times before its sample enters the filter bank. A remote read for the word pair of samples ``2p`` and ``2p + 1`` is issued at most 9 pairs ahead, band 0 first. The remote words of every frame are read, whether the frame was accepted or not. In steady state the local read of sample ``j`` leaves in cycle ``g_f + 8 + 10j``, and the last remote read of frame ``F`` in cycle ``n_(F+1) - 121``. A remote read of frame ``F`` is issued in cycle ``n_(F+1) - 10`` at the latest and is otherwise given up. Once the output runs, a read that would be issued less than 4 sample times (local) or 3 pairs (remote) before its sample is given up too, and its samples are lost. A read whose data has not returned when its sample is due makes the sample lost, drops every read behind it in the same queue, pauses that queue's reads for 64 cycles and pulses ``read_miss``. This happens only when the SRAM crossing drops requests in a reset.

Every term of ``lr_valid`` and ``rr_valid`` is a register of the feeder, and the SRAM controller writes an accepted read into its queue one cycle after it leaves the port. The leads of a read over the cycle in which its sample is taken (``g_f + 97 + 10j``, five cycles before its filter-bank input) are these, and the read word must be back by the cycle before:

==============================================  =============
Read                                            Lead (cycles)
==============================================  =============
local, steady state                             89
remote, first pair of a frame (``g_f + 3``)     94
remote, later pairs                             198
local, at the give-up limit                     40
remote, at the give-up limit                    59
==============================================  =============

The feeder testbench, whose SRAM model refuses one request in eight, saw leads of at least 86 cycles (local) and 92 cycles (remote) in its cases without outages. In the SRAM controller testbench a read took 14 to 72 proc cycles from acceptance to its word on the port, with all four ports asking at random and the queues at times full (13 to 72 before the write-side register). The shortest steady-state leads therefore leave 89 - 72 - 1 = 16 cycles (local) and 94 - 72 - 1 = 21 cycles (remote) in that traffic, and 74 and 79 cycles at the shortest round trip of 14 cycles. The give-up limits apply only after a read miss, when the queues have just been dropped.

When ``H - I_f`` lies outside 1 to ``LOCAL_RING_WORDS`` - 1, the local samples of the frame are lost and no local read is issued.

The local writer starts with the word of sample 0 of ``start_second`` (both bands' channel words of a sample time, in any order) and queues up to four words. A word that finds the queue full is dropped, and while the newest index is below ``LOCAL_RING_WORDS`` it sets ``local_hole`` to its index. The hole is -1 again at the next start. It therefore changes in the cycles in which the writes are dropped, and reads issued before then are not affected.

Polyphase filter bank
---------------------

Each band has a local engine and a remote engine, each an 8-tap, 128-point critically sampled filter bank over eight interleaved channels. For FFT frame ``f``, channel ``c`` and input ``x`` (the code value for local, the rotated sample for remote):

::

   v[p] = sat(rnd(sum over q = 0..7 of h[128q + p] * x[128(f - 7 + q) + p], S), 18)    p = 0..127

with ``S`` = 5 for the local engine and 12 for the remote engine, which gives both the same scale because the rotation table carries a gain of 127. The prototype is a Kaiser-windowed sinc of 1,024 taps:

::

   h[i] = round(65536 * w[i] * sinc((i - 511.5) / 124.8))
   w[i] = I0(3 sqrt(1 - ((2i - 1023) / 1023)^2)) / I0(3)

for i = 0 to 1023, with sinc(x) = sin(pi x) / (pi x), I0 the modified Bessel function of the first kind and order zero, and rounding half away from zero. The coefficients are symmetric (``h[i] = h[1023 - i]``), lie between -12,264 and 65,534, and the sinc zeros lie 124.8 samples (0.975 of a frame) apart, so the passband is 1.026 bins wide. The table generator computes three figures from the coefficients it writes and fails when one is short of its limit:

================================================  ========  =====
Figure                                            Limit     h
================================================  ========  =====
efficiency of summed spectra (below)              0.980     0.981
rejection at one bin from a bin-centred tone      50 dB     53.6 dB
least rejection beyond 1.5 bins                   50 dB     54.8 dB
================================================  ========  =====

Samples before the start enter as 0 and count as lost. ``pfb_out_spectrum_good`` of spectrum ``f`` is set when the engine's own 1,024 input samples of frames ``f - 7`` to ``f`` of that channel were all good. Three rules follow from the window of eight frames:

* the first seven spectra after a start are invalid;
* a lost remote VDIF frame (256 samples, two FFT frames) invalidates nine spectra;
* an integer delay step between frames ``f - 1`` and ``f`` lies inside the windows of spectra ``f`` to ``f + 6``. Those spectra stay valid, because a step of one sample moves the local stream against the remote one in only part of the window (about 0.1% of the signal at 17 steps a second).

The fractional delay of the newest frame stands for the whole window, because the delay moves by less than 0.003 samples over the 128 us of a window at the largest delay rate.

With every input sample good, an output component of either engine has a standard deviation of about 325 for inputs at the quantizer's optimum (model, white codes with 32% outer samples, 33 spectra of 8 channels, ``runs/pfb_tests.md``), which is 1.067 times that of a 4-tap Hann prototype because of the larger noise gain of the wider window. The requantization shift of 3 keeps it near 41 steps, 6.2 standard deviations inside the 9-bit limit.

Consecutive spectra share seven of their eight frames, so their noise is correlated. For white inputs, the sum of cross products over spectra reaches

::

   E = (sum over p of c_p[0]) / sqrt(128 * sum over p, L of c_p[L]^2)

of the SNR of a plain sum of sample products, where ``c_p[L]`` is the lag-``L`` autocorrelation (L = -7 to 7) of the eight taps ``h[128q + p]`` of branch ``p``. For ``h`` this is 0.981, and it is part of the delay-error budget.

Each engine keeps the seven previous frames of its eight channels in block RAM, one word per beat (1,024 beats, beat ``8p + c``): 42 bits for the local engine (seven 3-bit real and imaginary codes) and 154 bits for the remote engine (seven 11-bit components). The newest frame is in the low field. The local taps use distributed arithmetic on the three bit planes of the code, in two groups of four taps. Because ``h`` is symmetric, the second group of branch ``p`` reads the partial sums of the first group of branch ``127 - p`` with the taps reversed, so one table of 128 rows of 16 sums serves both. It is read twelve times a beat (two groups, three planes, real and imaginary) and is held in six copies read on both ports. The remote taps use 16 multipliers.

FFT
^^^

The 128-point FFT is radix-2^2 decimation in frequency, with 18-bit data, a scaling of one half in every butterfly and 18-bit twiddles of scale 2^16. With ``bf(a, b) = (rnd(a + b, 1), rnd(a - b, 1))`` per component, ``mj(a) = (sat(a.im, 18), sat(-a.re, 18))`` (multiply by -j) and

::

   tw(a, N, e) = (sat(rnd(a.re * wr - a.im * wi, 16), 18), sat(rnd(a.re * wi + a.im * wr, 16), 18))
   wr = round(65536 cos(2 pi e / N)),  wi = round(-65536 sin(2 pi e / N))

the transform of a block ``x`` of length ``N`` is defined recursively:

::

   fft(x, 2) = bf(x[0], x[1])
   fft(x, N):                                   N = 128, 32 or 8, Q = N / 4
     for n in 0 .. N/2 - 1:  (u[n], u[n + N/2]) = bf(x[n], x[n + N/2])
     for k1 in 0, 1 and n in 0 .. Q - 1:
        a = u[k1 N/2 + n];  b = u[k1 N/2 + Q + n];  if k1 = 1: b = mj(b)
        (v[k1 N/2 + n], v[k1 N/2 + Q + n]) = bf(a, b)
     for k1, k2 in 0, 1 and n3 in 0 .. Q - 1:
        e = n3 (k1 + 2 k2);  g = k1 N/2 + k2 Q + n3
        if e > 0: v[g] = tw(v[g], N, e)
     for k1, k2 in 0, 1:  Y = fft(v[k1 N/2 + k2 Q .. k1 N/2 + k2 Q + Q - 1], Q)
        X[k1 + 2 k2 + 4 k3] = Y[k3]  for k3 in 0 .. Q - 1

The output ``X[k]`` is bin ``k`` (natural order, frequency ``k`` x 62.5 kHz modulo 8 MHz). The signed bin is ``kk = k`` for k < 64 and ``k - 128`` otherwise. The engines deliver the bins in bit-reversed order of ``k``, and every output carries ``k`` and its channel. The order of the channels within a spectrum is free.

Correlator
----------

Requantization
^^^^^^^^^^^^^^

Each engine output component is cut to 9 bits with the engine's shift register ``s`` (``requant_shift`` of engines L0, R0, L1 and R1, 0 to 15): ``q = max(-255, min(255, rnd(X, s)))``. The production setting is ``s`` = 3 on every engine (see the output level in the filter-bank section).

Fractional-delay rotation
^^^^^^^^^^^^^^^^^^^^^^^^^

The remote spectrum of frame ``f`` is turned by ``-kk tau_f / 128`` turns in signed bin ``kk``, using the fractional delay of frame ``f`` (the newest frame of the window):

::

   ph = ((-kk * tau_f) >> 7) mod 2^16
   i = ((ph + 2^7) >> 8) mod 256
   R'.re = rnd(R.re * FD_COS[i] - R.im * FD_SIN[i], 9)
   R'.im = rnd(R.re * FD_SIN[i] + R.im * FD_COS[i], 9)

with ``FD_COS[i] = round(511 cos(2 pi i / 256))`` and ``FD_SIN[i] = round(511 sin(2 pi i / 256))``. The signed bin matters: with an unsigned bin, at ``tau_f`` = 0.5 the upper 64 bins would be off by half a turn and cancel the lower half.

Products and accumulation
^^^^^^^^^^^^^^^^^^^^^^^^^

For each channel and bin of a spectrum whose local and remote ``spectrum_good`` are both set and whose bin is not excluded by the interference mask of the spectrum's period, with ``L`` the requantized local bin and ``R`` the requantized remote bin before rotation:

::

   cross.re += L.re * R'.re + L.im * R'.im
   cross.im += L.im * R'.re - L.re * R'.im
   auto_local  += L.re^2 + L.im^2
   auto_remote += R.re^2 + R.im^2

An excluded bin adds zero to all four words, as a bin of an invalid spectrum does, so it reads zero in the dump of its period. The accumulators are 40 bits, signed for the cross product. A product is at most 2 x 255 x 361 = 184,110, and 16 s holds 10^6 spectra, so a sum stays below 1.9 x 10^11, inside 2^39. Every spectrum of the period counts in the band's ``total``, and it counts in ``valid`` when both flags of channel 0 are set. The valid fraction of the band is ``valid / total``.

Integration periods
^^^^^^^^^^^^^^^^^^^

The period ``P`` (register ``period``, 1 to 16 s) runs on the feeder's time axis. A period starts at every second ``s`` of station sample time with ``s mod P = 0``, and spectrum ``f`` belongs to the period of its second ``floor(128f / SAMPLES_PER_SECOND)``. Each correlator holds two banks. At the first spectrum of a new period the banks swap, the finished bank is read out for the dump and cleared, and the fit runs on it. A silent link still yields a dump for every period, with a valid fraction of 0. The first period after a start can be shorter than ``P``, and its ``total`` says so.

Correlator pipeline
^^^^^^^^^^^^^^^^^^^

Each band has one correlator. It takes the bins of its local and remote engines in the same cycle, with ``tau_f`` from tag bits 15:0. The input ``pfb_period_start`` marks a spectrum that is the first of a period and is read only with the spectrum's first bin. At the top level it comes from the period marker. The marker rebuilds the full second from ``start_second`` and the tag's second modulo 2^14, counts it on at every new second of the tag, and marks the first spectrum of every second ``s`` with ``s mod P = 0`` (a ``period`` of 0 acts as 1). A tag starts a new second when the lowest bit of its second differs from that of the tag before, because the second of consecutive spectra steps by at most one. It needs 31 cycles after the first tag and after a change of ``period`` before it marks again, which the start and the rule that ``period`` changes only while idle make harmless. Its ports ``local_shift`` and ``remote_shift`` carry ``requant_shift`` of the two engines.

The bank, an opening flag and the mask slot are fixed for a whole spectrum at its first bin (channel 0, bin 0) and travel with every bin down the pipeline. A spectrum opens a bank when it starts a period or is the first spectrum after a proc reset. At an opening spectrum that is not the first after a reset, the banks swap. A bin of an opening spectrum writes its products (zero for an invalid spectrum or an excluded bin) over the stored word instead of adding to it, so a bank needs no clearing pass and the finished bank keeps its sums until the next swap. Bins of the old period still in the pipeline at a swap finish in the old bank. A word is read three cycles before it is written and is next read 1,024 bins later, so the read-modify-write needs no bypass.

A bin is in the input register in the cycle after it is at the inputs, and that cycle is its cycle c0. The table gives the cycle in which each result is held.

=====  ================================================================================================
Cycle  Result
=====  ================================================================================================
c0     the bin, and at the first bin of a spectrum the bank, the opening flag and ``mask_open``
c3     requantized bins
c5     rotated remote bin, and the mask word of the bin's slot, channel and word ``k / 32``
c6     products, while the accumulator word is addressed
c7     sums of the products, and mask bit ``k mod 32``
c8     products, set to zero for an invalid spectrum or an excluded bin, and the stored word
c9     new word, written at the end of the cycle
=====  ================================================================================================

The deciding cycle of an opening spectrum is c0 of its first bin, and ``mask_open`` is high in it. The mask word is addressed in c4, and the first bin of every spectrum takes its slot from ``mask_active_slot`` in that cycle, so the control unit can register the slot pointer up to three times after the deciding cycle. The products are gated on their way into c8, ahead of the adder, so the read-modify-write loop carries no mask logic.

Each correlator holds the four mask slots of its band in one DP16KD, as 4 slots x 8 channels x 4 words of 32 bits. A reset never clears them. A word on the mask bus is kept when bit 3 of ``mask_write_channel`` equals the band (parameter ``BAND``), and it is stored at the end of the cycle after it is at the inputs. A word written no later than two cycles after a deciding cycle is used from that opening spectrum on. The words of a slot must not change while spectra read it.

The first dump after a reset covers the spectra from the first spectrum after it, which may be part of a period. A reset drops the bins in the pipeline and the open bank, and a finished bank that has not been read yet.

===========================  =====  =========================================================================
Signal                       Dir    Use
===========================  =====  =========================================================================
``dump_ready``               out    one-cycle pulse once the last bin of the finished period has been written
``dump_spectra[19:0]``       out    spectra in the finished period, set with ``dump_ready``
``dump_valid_spectra``       out    spectra of the finished period whose channel 0 was valid, 20 bits
``dump_rd_addr[11:0]``       in     channel (11:9), natural bin (8:2) and word (1:0) of the finished bank
``dump_rd_data[39:0]``       out    the word addressed two cycles earlier
``mask_write``               in     one-cycle write of a mask word into a slot
``mask_write_slot[1:0]``     in     slot of the word
``mask_write_channel[3:0]``  in     channel ``i`` = 8b + c of the word
``mask_write_word[1:0]``     in     word ``w`` of the channel, bins ``32w`` to ``32w + 31``
``mask_write_data[31:0]``    in     bin ``32w + j`` in bit ``j``, a set bit excludes the bin
``mask_active_slot[1:0]``    in     slot of the mask in force, taken in c4 of the first bin of every spectrum
``mask_open``                out    one-cycle pulse in the deciding cycle of an opening spectrum
===========================  =====  =========================================================================

Words 0 to 3 are the cross product real and imaginary parts (two's complement), the local and the remote auto product (unsigned). The finished bank can be read from ``dump_ready`` until the next swap, in any order and as often as needed. A full read-out takes 4,096 cycles, and the shortest period is one second.

Interference mask
-----------------

The host can exclude bins that carry interference from the integrations and the fit. A mask holds one bit for each natural bin ``k`` of each channel ``i`` = 8b + c, 2,048 bits in all, and a set bit excludes the bin. Every period is integrated, fitted and dumped under exactly one mask.

Loading and commit
^^^^^^^^^^^^^^^^^^

The host writes the 64 words of ``mask_load`` (word ``4i + w`` holds bins ``32w`` to ``32w + 31`` of channel ``i``, bin ``32w + j`` in bit ``j``) and then writes ``mask_commit`` with a 16-bit generation number of its choice. The commit turns the load slot into the pending mask with that generation and hands the host a new load slot. The new load slot holds an older mask, so the host writes all 64 words before every commit. A commit while another is pending replaces it, and the replaced mask is never applied. ``mask_load`` writes are accepted at any time and ``mask_commit`` is never refused.

Taking effect
^^^^^^^^^^^^^

The deciding cycle of a period is the cycle in which the correlators take the first bin (channel 0, bin 0) of the spectrum that opens its bank, a spectrum that starts a period or is the first after a proc reset. Both correlators take that bin in the same cycle. A commit executed before the deciding cycle takes effect at that spectrum, and one executed in the deciding cycle or later waits for the next opening spectrum. At each opening spectrum the mask of the closing period becomes the finished mask and the pending mask, if there is one, becomes the mask in force. Without a pending commit the mask in force carries on into the new period.

The deciding cycle is ``g_f + D_OPEN`` for the opening frame ``f`` of the feeder timing, with ``D_OPEN`` = 1,420. The first bin of spectrum ``f`` leaves the filter-bank engines and is at the correlator inputs in cycle ``g_f + 1419``, and the correlator registers it in the deciding cycle (Correlator pipeline). The figure was taken from a simulation of the engines driven on the input schedule of the feeder timing. In the top-level case ``bad_fcs`` the first bins of all 599 spectra of unit 0 reached the correlators at the same offset from ``g_f``, and ``mask_open`` of both correlators was high in ``g_f + 1420`` at each of the four openings. ``mask_active`` changes in the cycle after the deciding cycle and ``mask_pending`` bit 16 clears with it.

Storage and use
^^^^^^^^^^^^^^^

The masks are held in four slots (load, pending, in force and finished) whose roles move at the opening spectrum, so the fit and the dump of a finished period keep its mask while the next period runs under another. Each correlator reads the bit of every bin from the mask in force of the bin's spectrum, in the pipeline ahead of its read-modify-write adder. The fit and the dump read the finished mask.

At configuration slot 0 is the load slot, slot 1 holds the mask in force and slot 2 the finished mask. At an opening the finished role moves to the slot in force, so without a pending commit both roles name one slot. A commit gives the pending role to the load slot, and the new load slot is the slot of the commit it replaces or, without one, the lowest-numbered slot that has no role. Its contents are therefore those of an older mask, which the host overwrites with the 64 words of the next mask.

Power-up and resets
^^^^^^^^^^^^^^^^^^^

At configuration every slot is clear (no bin excluded) and the mask in force has generation 0. The mask is configuration. A proc reset keeps the mask in force, its generation and the load slot, and drops a pending commit, which the host sees as ``mask_pending`` bit 16 clear. A reset of any other domain leaves the mask alone.

Group-delay fit
---------------

The fit runs once per dump on the finished banks of both bands. It sums the cross spectrum of each selected channel over a set of bins, removes the channel's calibration phase, finds the delay at which the channel sums add most coherently on a grid, and refines that delay by a weighted least-squares fit of phase against frequency. The result is the residual delay, the correction to add to the model delay ``D``.

Registers
^^^^^^^^^

Channel ``i`` = 8b + c is channel ``c`` of band ``b``.

==========================  ===========  ====================================================================
Register                    Bits         Meaning
==========================  ===========  ====================================================================
``fit_enable``              16           bit ``i`` includes channel ``i``
``fit_freq[i]``             24 signed    sky frequency of bin 0 of channel ``i`` less the fit reference, in 2^-8 bin (244.140625 Hz)
``fit_first[i]``            7 signed     first signed bin of the channel sum
``fit_last[i]``             7 signed     last signed bin of the channel sum
``fit_comb[i]``             5            bit 4 leaves the comb bins out, bits 3:0 are the comb bin offset ``o``
``fit_mask[i]``             128          bit ``k`` leaves natural bin ``k`` out
``fit_tone[i]``             3            tone ``m`` of the phase-calibration bins taken as the channel's calibration
``fit_grid_step``           32           grid step, in 2^-32 sample
``fit_grid_half``           10           ``G``, the grid has 2G + 1 points
==========================  ===========  ====================================================================

Every channel is taken as upper sideband (sky frequency rising with ``kk``). A quasar channel normally sums all bins with its comb bins left out. A DOR-tone channel sums only the bins of its tone, because the other bins add noise and no signal, and the host tunes the channel so that the tone falls on a bin centre after fringe rotation. The comb offset ``o`` is the bin of the comb tone nearest above the channel centre, modulo 16 (the comb spacing of 1 MHz is 16 bins), so the host must tune the channel to put the comb on bin centres.

Arithmetic
^^^^^^^^^^

``div(a, b)`` is ``floor((2a + b) / (2b))`` for b > 0, the quotient rounded to nearest with halves toward plus infinity. ``bits(a)`` is the number of bits of the unsigned integer ``a`` (0 for 0), and ``norm(x, n)`` is ``max(0, bits(x) - n)``.

The CORDIC has 24 steps, 32-bit x and y registers and a 32-bit angle in 2^-32 turn, with ``A[i] = round(2^32 atan(2^-i) / (2 pi))`` (A[0] = 536,870,912, A[1] = 316,933,406, A[2] = 167,458,907). Its inputs must be below 2^29 in magnitude. Its gain of 1.64676 is never removed, because every channel passes the same number of rotations and only phases and ratios are used.

::

   vector(x, y):                    phase of (x, y) and gain times magnitude
     z = 0;  if x < 0: x, y, z = -x, -y, 2^31
     for i in 0 .. 23:
       if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
     return z mod 2^32, x

   rotate(x, y, p):                 (x, y) turned by +p, times the gain
     p = p mod 2^32
     if 2^30 <= p < 3 * 2^30: x, y, p = -x, -y, (p - 2^31) mod 2^32
     z = wrap(p, 32)
     for i in 0 .. 23:
       if z >= 0: x, y, z = x - (y >> i), y + (x >> i), z - A[i]
       else:      x, y, z = x + (y >> i), y - (x >> i), z + A[i]
     return x, y

The shifts ``>>`` in both are arithmetic, taken from the values before the step.

Steps
^^^^^

1. Bin weights. Each natural bin ``k`` has the weight ``W[k] = round(255 x(kk) / max x)``, the largest scaled to 255 (rounding half away from zero). ``x(kk) = a(kk) / Pq(kk)`` is the share ``a`` of the CIC output power at ``nu = 62.5 kHz x kk`` that comes from the channel itself over the expected power ``Pq`` of the bin after the droop compensator and the 2-bit quantizer. With ``Pc(f) = (sin(10 pi f / 80 MHz) / sin(pi f / 80 MHz))^10``, ``Z(nu) = Pc(nu) + Pc(nu + 8 MHz) + ... + Pc(nu + 72 MHz)`` and ``Hd`` the response of the seven droop taps at ``kk / 128`` of the channel rate,

   ::

      a(kk)  = Pc(nu) / Z(nu)
      D(kk)  = |Hd(kk)|^2 Z(nu) / Pc(0)
      Pq(kk) = eta D(kk) / mean(D) + 1 - eta

   where ``eta`` = 0.88115 is the small-signal efficiency of the 2-bit quantizer with 32% of the samples at the outer levels and the mean is over the 128 bins. Five places of ``eta`` are needed, because the entry of ``|kk|`` = 25 lies 0.005 from a rounding tie (185.495) and ``eta`` = 0.881 would make it 186. The table depends on ``|kk|`` alone (64 stands for kk = -64). The table generator computes it from this definition, writes it as ``FIT_WEIGHT`` and fails when its largest entry is not 255, when an entry of ``|kk|`` up to 8 lies outside 181 to 197, or when 128 bins of 40-bit words would take ``V_i`` to 2^54:

   ========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   ``|kk|``  0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15   16   17   18   19   20   21
   W         189  189  188  188  187  186  185  184  182  181  180  179  178  178  177  177  177  178  178  179  180  181
   ``|kk|``  22   23   24   25   26   27   28   29   30   31   32   33   34   35   36   37   38   39   40   41   42   43
   W         182  183  184  185  186  187  188  188  188  188  187  186  185  184  183  182  180  179  179  178  178  178
   ``|kk|``  44   45   46   47   48   49   50   51   52   53   54   55   56   57   58   59   60   61   62   63   64
   W         179  181  183  186  190  195  200  206  214  221  229  238  245  251  255  255  250  240  224  202  176
   ========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

   Weighting the raw cross products by the alias share alone would weight the bins beyond the droop compensator's flat band down twice, because they already carry less power.

2. Channel sums. Bin ``k`` of channel ``i`` is used when ``fit_first[i] <= kk <= fit_last[i]``, bit ``k`` of ``fit_mask[i]`` is clear, bit ``k`` of channel ``i`` of the period's interference mask is clear and, if bit 4 of ``fit_comb[i]`` is set, ``k mod 16`` differs from ``o``. An unused bin leaves ``V``, ``m``, ``w`` and ``n`` alike. Over the used bins, with ``X`` the cross accumulator:

   ::

      V_i = sum W[k] X_i[k]    m_i = sum W[k] kk    w_i = sum W[k]    n_i = sum W[k]^2

   A channel takes part when its ``fit_enable`` bit is set and ``w_i > 0``, so a channel whose bins are all excluded drops out. The largest sums reach ``|V_i|`` = 2^39 x 24,753 (about 2^53.6) with every bin used. Let ``e_b`` be the sum of the requantization shifts of the two engines of band ``b`` and ``e0`` the smallest ``e_b`` among the bands that take part. Then ``V'_i = V_i * 2^(e_b - e0)``, ``r = norm(M, 28)`` with ``M`` the largest magnitude of a component of any ``V'_i``, and ``U_i = V'_i >> r``. With no channel taking part, or ``M`` = 0, the fit stops and sets ``fit_invalid``.

3. Calibration. For each record (local and remote) the tone of channel ``i`` is the 8-point DFT of its bins ``B[n]``:

   ::

      T.re = sum over n of B.re[n] C[e] + B.im[n] S[e]      e = (m n) mod 8
      T.im = sum over n of B.im[n] C[e] - B.re[n] S[e]
      C = (32768, 23170, 0, -23170, -32768, -23170, 0, 23170),  S[e] = C[(e - 2) mod 8]

   and its phase is ``vector(T >> t)`` with ``t = norm(max(|T.re|, |T.im|), 28)``. The calibration phase is ``cal_i = (phase_local - phase_remote) mod 2^32``, or 0 when no calibration is available. Each channel is then calibrated and halved, ``(C_i.re, C_i.im) = rotate(U_i, -cal_i) >> 1``.

4. Frequencies. The frequency of each channel sum is its weighted bin centroid, ``f_i = fit_freq[i] + div(m_i * 2^8, w_i)``, in 2^-8 bin.

5. Grid search. For ``g`` from ``-G`` to ``G`` in increasing order, with ``tau_g = g * fit_grid_step``:

   ::

      S(g) = sum over i of rotate(C_i, (f_i * tau_g) >> 15)
      Pw(g) = (S.re >> 10)^2 + (S.im >> 10)^2

   The peak ``g*`` is the first ``g`` with the largest ``Pw``, and ``tau* = g* * fit_grid_step``. The peak phase is ``phi = vector(S(g*) >> 4)``. A peak at ``|g*| = G`` sets ``grid_edge`` when G > 0. The shift by 15 converts 2^-8 bin times 2^-32 sample into 2^-32 turn, because one bin times one sample is 1/128 turn.

6. Residual phases and weights. For each channel, ``(x, y) = rotate(C_i, ((f_i * tau*) >> 15) - phi)`` and ``(z, a) = vector(x, y)``. The residual phase is ``psi_i = wrap(z, 32)``, the channel's phase unwrapped against the peak. The weight estimates the squared SNR of the channel sum: ``q_i = div((a >> 14)^2 * 2^16, n_i)``, ``u = norm(max q_i, 16)`` and ``W_i = q_i >> u``.

7. Least squares. With sums over the channels that take part,

   ::

      s0 = sum W_i        s1 = sum W_i f_i        s2 = sum W_i f_i^2
      t0 = sum W_i psi_i  t1 = sum W_i f_i psi_i
      num = s0 t1 - s1 t0,   den = s0 s2 - s1^2
      delay = wrap(tau* + div(-num * 2^15, den), 64)

   When ``den`` <= 0 the correction is 0 and ``fit_invalid`` is set. ``delay`` is in 2^-32 sample, like ``D``.

All values stay within these widths, which an implementation must hold exactly:

===========================  ================  ============================================
Value                        Bound             Note
===========================  ================  ============================================
``V_i`` components           2^54              40-bit accumulators, 8-bit weights, 128 bins
``V'_i`` components          2^84              shift difference at most 30
``U_i``, ``C_i`` components  2^28.3            magnitude, after the halving
CORDIC x, y                  2^31              for inputs below 2^29
``S(g)`` components          2^33              16 channels
``Pw(g)``                    2^48
``f_i``                      2^24              signed
``W_i``                      2^16
``s0``, ``s1``, ``s2``       2^20, 2^44, 2^68
``t0``, ``t1``               2^52, 2^76
``num``, ``den``             2^97, 2^89        ``num * 2^15`` below 2^112
===========================  ================  ============================================

The divider is used 33 times: 16 centroids, 16 weights and the final quotient.

Calibration records
^^^^^^^^^^^^^^^^^^^

The unit keeps its own phase-calibration records of the four latest seconds, and the receive store keeps the latest remote record of each parity of the second. A calibration pair forms for second ``s`` while both stores hold a record of ``s``, in whichever order the two records arrived, and it replaces the stored pair if its second is later. A remote record that arrives after the local record of ``s + 4`` has taken the slot of ``s`` therefore forms no pair, and neither does a local record that arrives after the remote record of ``s + 2`` has taken the entry of ``s``. At the swap cycle the fit takes the stored pair if its second ``s_cal`` is at most the last second of the period. The dump then carries ``s_cal``, both records, ``cal_stale`` when ``s_cal`` is not the last second of the period and ``cal_invalid`` when either record has its invalid bit. With no such pair the fit runs with ``cal_i`` = 0, sets ``cal_none`` and the dump carries zero records.

The remote record of second ``s`` leaves the other unit up to 96 us after ``s`` ends, and the swap cycle comes when the feeder reaches the first frame of the next period. The record of the last second is therefore in time only when the host sets ``latency`` at least 0.1 ms above the largest network delay.

The local record of a second is taken from the front end's read port while the port 0 framer reads it. After ``pcal_ready`` of a band, each address from 0 to 127 is taken once, in increasing order, the first time it appears on ``pcal_rd_addr``, with the word that follows it two cycles later. The record is kept in the slot of its second modulo 4 once both bands have delivered all 128 words for that second, and it is invalid when either band reports its second invalid. A second whose bands report different seconds is not kept.

A pair is copied into a buffer of 512 words, local record first. The copy takes 514 cycles, from the cycle in which the fit unit finds its entry to the cycle in which it checks the copy. The two receive entries are examined in turn, one a cycle, and an entry starts a copy when no copy runs and the entry holds a whole record whose second has a kept local record and is later than the stored pair. The copy becomes the stored pair only when the entry has held that record, and the local store has kept its local record, in every one of its 514 cycles. Otherwise it is discarded and the stored pair stays as it was. A record written into the entry during the copy therefore discards it, even a rewrite of the same second, whose own copy can start once it is whole. Three buffers hold the pair in use, the stored pair and the copy, so a copy never disturbs the other two.

The fit takes the stored pair at ``fit_start``, which follows the swap cycle once the dump has offered every accumulator word to the fit, about 8,200 cycles later. The model applies the same rule at the cycles at which it holds the records. It takes a remote record at the commit cycle of its frame, which the receive path may store up to 700 cycles later, so it reports a timing-dependent case when, within 1,000 cycles, a record of a pair is replaced as its copy ends, two pairs are found together or one is found as a copy ends, or a pair is stored before the swap cycle. A pair stored in the 9,000 cycles after the swap cycle, before ``fit_start``, is timing-dependent too.

Fit unit
^^^^^^^^

The fit unit forms the channel sums from the accumulator words as the dump offers them (``fit_tap_*``), at most one word a cycle, in dump order with all four words of every bin and without back-pressure. ``fit_start`` follows the last word and starts the fit, which ends with a one-cycle pulse on ``fit_done``. It may come in the cycle after the last word, because the fit takes the channels that take part only once the last channel sum has left the tap.

The multiplier and CORDIC steps of the fit are not overlapped. With 16 channels taking part a grid point takes 919 cycles, and fewer channels take fewer. With a calibration pair and 16 channels the rest of the fit took 31,247 to 31,714 cycles in the fit testbench (``tb/fit/run.sh``) at commit e8963a4, and its normalizing shifts can add at most 139 cycles per channel (23 for each tone, 56 for the scale and 37 for the weight) to that, so a fit takes at most (2G + 1) x 919 + 34,000 cycles. For G = 1,023 this is 1.92 million cycles (24 ms at 80 MHz, 1,912,793 cycles in the same testbench in the CI stage of the release run, ``runs/release``). The fit must end before the next ``fit_start``, which comes one period later, so any G up to 1,023 leaves at least 97% of the shortest period unused.

With every word the dump drives ``fit_tap_excluded``, which is set when the word's bin is excluded by the interference mask of the period and is the same for the four words of a bin. The tap gives an excluded bin the weight 0, so it leaves ``V``, ``m``, ``w`` and ``n`` as a ``fit_mask`` bit does.

The per-channel registers (``fit_freq``, ``fit_first``, ``fit_last``, ``fit_comb``, ``fit_tone``) and ``fit_mask`` are held in the fit unit's own memories. The control unit passes every accepted write of one of them to the fit unit one cycle after the write takes effect, and answers reads from its own copy of the configuration words. The memories start with the reset values of the register map and are never cleared, like every other configuration register. The mask is kept as 64 words of 32 bits in one block RAM, addressed by channel and bits 6:5 of the bin as the words arrive, and the other registers in LUT RAM. ``fit_enable``, ``fit_grid_step``, ``fit_grid_half`` and the requantization shifts remain static inputs. The memories and the inputs must hold from the first word to ``fit_done``, which the ``fit`` write rule ensures.

============================  ===  ===========================================================================
Signal                        Dir  Meaning
============================  ===  ===========================================================================
``fit_setting_write``         in   one-cycle write of a per-channel register or a mask word
``fit_setting_address[7:0]``  in   with bit 7 clear, the register in bits 6:4 (0 ``fit_freq``, 1 ``fit_first``, 2 ``fit_last``, 3 ``fit_comb``, 4 ``fit_tone``) and the channel in bits 3:0; with bits 7:6 equal to 10, the word of ``fit_mask``, channel in bits 5:2 and word in bits 1:0
``fit_setting_value[31:0]``   in   the register word as written, bits above the register's width 0
============================  ===  ===========================================================================

The read port gives the word one cycle after its address. The words hold from ``fit_done`` until the next ``fit_start``.

=========  ==================================================================
Address    Word
=========  ==================================================================
0-255      local record of the pair in use, in payload order
256-511    remote record of the pair in use
512-599    fit results, the block of the dump as 32-bit little-endian words
600        bits 6 to 10 of the dump flags word, the other bits 0
601        ``s_cal``
602-1023   0
=========  ==================================================================

The records read 0 with ``cal_none``. The results block reads 0 when the fit stops before the grid.

Delay error
^^^^^^^^^^^

Each channel sum with signal-to-noise ratio SNR has a phase error of 1/SNR radians. For channel frequencies ``f_i`` and equal SNR, the least-squares slope of phase against 2 pi f gives the Cramer-Rao bound

::

   sigma_tau = 1 / (2 pi SNR sqrt(sum (f_i - f_mean)^2))

SNR 20 is defined for an ideal flat 8 MHz channel with the 2-bit loss of 0.88 for a quasar, and as the phase SNR of the tone bin for a DOR tone. The RMS delay error of the model must stay within 1.10 times this bound at zero fringe rate and at 18 kHz, and in the masked interference case within 1.10 times its own bound, over the trial counts given below. The trials run the design's chain, with the bin weights of the fit and the 64-step fringe table of the feeder.

Interference case
"""""""""""""""""

Each station adds its own interferer, drawn independently of the other station's, so the two never correlate. The interferer is complex Gaussian noise, flat at the droop compensator input from the centre of bin kk = 24 to the centre of bin kk = 31 of every quasar channel, and it holds the share p = 0.5 of the expected power at the quantizer input. It lies between the comb bins kk = 20 and 36, and because the filter bank rejects by at least 50 dB from one bin on, bins 23 and 32 see no measurable part of it. The trials are those of the zero-rate quasar case, with the same seeds, plus the interferer.

The masked case sets bins 24 to 31 of every channel in the interference mask, so those bins add nothing to the accumulators and leave the fit's sums. The unmasked case runs the same trials without the mask and has no target. The bound of both cases is the Cramer-Rao bound over the 120 bins left in, with the 2-bit efficiency ``e`` of those bins in place of 0.88:

::

   e     = 0.88 (1 - p) / (0.88 (1 - p) + 0.12) = 0.7857
   SNR_m = 20 (e / 0.88) sqrt(120 / 128)        = 17.29

which gives 49.9 ps against the 43.2 ps of the quasar cases. The formula counts the quantizer's noise as white, so the bins left in keep their share 0.88 (1 - p) of its output as a scaled copy of the input and all of the 0.12 of quantization noise.

Before the trials, ``e`` is checked against a noise-only run of the model. Two stations of white complex Gaussian noise at the trial correlation (0.0888), each with its own interferer of share p in the same bins, are quantized by the model's quantizer with its threshold at 32% outer samples. The SNR of their cross spectrum summed over the bins left in, over that of the same draws unquantized, is measured on 51,200 estimates of 32,768 samples, and its standard error is taken by a jackknife over 64 blocks. When the measured efficiency and ``e`` differ by more than two standard errors, the statistics fail and give no verdict on the interference cases.

Trial counts
""""""""""""

The RMS over N trials scatters by about 1/sqrt(2N) of itself, so a case with the expected figure E has the standard error E / sqrt(2N). 1.10 lies two standard errors above E when N = 2 E^2 / (1.10 - E)^2. Each count below follows that rule, rounded up to whole chunks of 250 trials, and is at least 10,000 for a quasar case and the masked case and 1,000 for the other cases.

=============================  ========  =====================  ========  ==============  ==========
Case                           E         N by the rule          Count     Standard error  E + 2 SE
=============================  ========  =====================  ========  ==============  ==========
quasar, zero rate              1.096     150,152                150,250   0.0020          1.100
quasar, 18 kHz                 1.087     13,984                 14,000    0.0065          1.100
interference, masked           1.102     none, E above 1.10     10,000    0.0078          1.118
interference, unmasked                   no target              1,000
DOR tones, zero rate           0.991                            1,000     0.022           1.035
DOR tones, 18 kHz              0.955                            1,000     0.021           0.998
=============================  ========  =====================  ========  ==============  ==========

The expected figures of the quasar and DOR-tone cases are those of 10,000 and 1,000 trials of the design's chain, whose seeds are the first trials of each case. The masked case loses 0.55% more than its bound allows, because the eight bins it leaves out carry the full alias share while the bound scales the SNR by sqrt(120/128) as if they were average bins, so its expected figure is 1.096 x 1.0055 = 1.102. No count meets the rule for it, and its count stays at 10,000 until a change to the chain lowers E below 1.10.

Dump
----

A dump leaves on port 1 after every period. It holds the counters and flags of the period, the finished banks of both bands, the calibration records used, the fit results and the interference mask of the period, 68,276 bytes in all. Every field is little-endian, and signed fields are two's complement.

================  ======  ============================================================================
Offset            Bytes   Field
================  ======  ============================================================================
0                 4       identifier 0x524F4444 (the bytes ``DDOR``)
4                 2       format version, 2
6                 2       ``station_id``
8                 4       dump sequence number, 0 for the first dump after a start
12                4       first second of the period, the second ``s`` with ``s mod P = 0`` that begins it, also for a shortened first period (bits 29:0)
16                4       period length ``P`` in seconds
20                4       flags, below
24                4       ``s_cal`` (bits 29:0), 0 with ``cal_none``
28                8       band 0 spectra ``total`` and ``valid``
36                8       band 1 spectra ``total`` and ``valid``
44                16      band 0 frames lost, late, early and duplicate
60                16      band 1 frames lost, late, early and duplicate
76                4       port 0 frames with a bad FCS
80                65,536  accumulators
65,616            1,024   local calibration record
66,640            1,024   remote calibration record
67,664            352     fit results
68,016            4       generation of the period's interference mask (bits 15:0)
68,020            256     the period's interference mask, 16 bytes per channel ``i``, bin ``k`` in bit ``k mod 8`` of byte ``16i + k / 8``
================  ======  ============================================================================

A frame is counted as lost when the feeder reads it as not accepted and its sample times lie in the period. Late, early, duplicate and bad-FCS frames are counted by the receive path between the previous bank swap and this one, and the flags below cover the same interval unless stated.

=====  =====================  ==========================================================================
Bit    Flag                   Set when
=====  =====================  ==========================================================================
0      ``adc_restart_0``      the crossing FIFO of band 0 restarted
1      ``adc_restart_1``      the crossing FIFO of band 1 restarted
2      ``link_lost``          both bands lost at least 32 consecutive frames within the period
3      ``pps_off``            a PPS edge fell outside its window
4      ``pps_missing``        a second passed without a PPS edge
5      ``segment_late``       a segment that started late was in force for a spectrum of the period
6      ``cal_stale``          the calibration pair is not of the last second of the period
7      ``cal_none``           no calibration pair was available
8      ``cal_invalid``        a record of the pair has its invalid bit
9      ``fit_invalid``        no channel took part, all sums were zero, or ``den`` <= 0
10     ``grid_edge``          the grid peak lies at its first or last point
11     ``phy_setup_0``        the pad skew setup of port 0 had given up (status bit ``eth0_phy_setup_failed``)
12     ``phy_setup_1``        the pad skew setup of port 1 had given up (status bit ``eth1_phy_setup_failed``)
13     ``adc_lost_0``         for a frame of the period the feeder read a local word of band 0 with a matching tag and a clear band valid bit, so samples of the band were lost to a stopped ADC clock, an ``adc0`` reset or a crossing FIFO not yet restarted
14     ``adc_lost_1``         as ``adc_lost_0`` for band 1
=====  =====================  ==========================================================================

The accumulators are 64-bit words, sign-extended from 40 bits, in the order band, channel, natural bin ``k``, word, with the words cross real, cross imaginary, local auto and remote auto. A calibration record is the payload of the phase-calibration VDIF record in the order band, channel, bin, real, imaginary, each 32-bit signed.

The fit results:

================  ======  ============================================================
Offset in block   Bytes   Field
================  ======  ============================================================
0                 8       ``delay``, signed, 2^-32 sample
8                 8       ``Pw(g*)``
16                4       ``g*``, signed
20                4       peak phase ``phi``
24                4       ``s0``
28                4       bit ``i`` set for each channel that took part
32 + 20i          8       ``C_i`` real and imaginary, signed 32-bit each
40 + 20i          4       ``f_i``, signed
44 + 20i          4       ``psi_i``, signed
48 + 20i          4       ``W_i``
================  ======  ============================================================

Channels that did not take part carry zeros.

Segments
^^^^^^^^

The dump is cut into UDP payloads of at most 1,440 bytes. Each starts with an 8-byte segment header and carries the next 1,432 bytes of the dump, so a dump takes 48 segments and the last carries 972 bytes.

======  ======  ==============================
Offset  Bytes   Field
======  ======  ==============================
0       4       dump sequence number
4       2       segment index, from 0
6       2       segment count
======  ======  ==============================

Segments leave in index order.

Control protocol and registers
------------------------------

The host controls a unit with UDP datagrams sent to ``ctrl_ip`` and ``ctrl_port`` on port 1, which has its own addresses ``ctrl_mac`` and ``ctrl_ip``. Every register is a 32-bit word at a 12-bit word address. A register wider than 32 bits takes consecutive words, least significant first, and an array takes one such group per element in index order. Bits above a register's width read as 0 and are ignored on write. The register map is given in the Interface document, section Registers.

Commands
^^^^^^^^

A command datagram is a sequence of 32-bit little-endian words: the sequence number, then operations. An operation word holds the opcode in bits 31:28, a word count in bits 27:16 and the register address in bits 15:0.

======  =============  ============================================================================
Opcode  Operation      Words that follow
======  =============  ============================================================================
1       write          one data word
2       read           none
3       write block    ``count`` data words, written to ``address``, ``address`` + 1 and so on
======  =============  ============================================================================

Operations execute in datagram order, each before the next begins. The response datagram goes to the source MAC, IP address and port of the command. It holds the sequence number, a summary word and, for every executed operation in order, a status word followed for a read by its data word. The summary carries the number of executed operations in bits 15:0 and sets bit 31 when the response was full. A status word carries the status in bits 7:0, the opcode in bits 15:12 and the number of words written or read in bits 31:16. A read of an unmapped address returns the data word 0 with a count of 0.

======  ==============  ========================================================================================
Status  Name            Meaning
======  ==============  ========================================================================================
0       ``ok``          done
1       ``bad_opcode``  unknown opcode; the rest of the datagram is ignored
2       ``unmapped``    no register at the address
3       ``read_only``   write to a status register
4       ``running``     write to an ``idle`` register, or ``start``, after the start bit was set
5       ``busy``        write to a ``fit`` register while the fit is busy, to a locked segment slot, or an action whose unit is busy
6       ``truncated``   the datagram ended inside the operation
7       ``range``       ``period`` outside 1 to 16, or ``thresh_init`` of 0
======  ==============  ========================================================================================

A write block stops writing at its first refused word and reports that status with the count of words written. A response holds at most 360 words (1,440 bytes). An operation whose status and data would not fit is not executed, and neither is any operation after it. A trailing part of a word is ignored, and a datagram of 1 to 3 bytes gets no response and counts in ``cmd_bad``.

The unit remembers the sequence number and response of the latest executed command, through a proc reset too. A command whose sequence number equals it is not executed again and gets the stored response, so a lost response never applies a write twice. Only one command is handled at a time. A datagram that arrives while a response is being built or waits for the transmitter is dropped and counts in ``cmd_dropped``, so the host sends its next command after the response of the previous one.

Write rules
^^^^^^^^^^^

Each register has one rule:

* ``live`` registers take a write at any time.
* ``idle`` registers take a write only while the unit is idle, from a proc reset until the start bit is set. They are read by the units at start or continuously, so they never change under a running unit.
* ``fit`` registers are refused from the first accumulator word that a dump offers to the fit until ``fit_done``.
* ``slot`` registers of segment slot ``s`` are refused while the slot is locked: from the write of its arm bit until the feeder shows it armed, while it is armed, and while it is the slot in force. The feeder copies a slot when it starts, so the other slot can be loaded while one runs.
* ``action`` registers start an action and read as 0.

Configuration registers keep their values through every domain reset, including proc. They take their reset values only when the device is configured. Status registers except ``adc_align_status``, ``adc_align_tap`` and ``mask_active``, counters, the run state, slot arms and pending actions are cleared by a proc reset. ``threshold`` reads ``thresh_init`` while the unit is idle.

Start and domain resets
^^^^^^^^^^^^^^^^^^^^^^^

A write of 1 to ``start`` leaves the idle state. The unit then computes the feeder's first second modulo ``period``, which takes 31 cycles, and asserts the time base ``start`` input, so the unit starts at the first accepted PPS after that. With ``latency`` above 0 the feeder's first second is ``start_second`` - 1.

A write to ``domain_reset`` takes effect 64 cycles after the response of its command has left port 1, for every domain bit, so resets of ``eth_tx``, ``eth1_rx`` and ``proc`` cannot cut it. Port 1 reports the response gone once the proc side sees the read pointer of the transmit FIFO past the end of the response frame, or the FIFO in reset. A port without link discards its queue, so there the response is gone as soon as it is read. The read pointer runs at most two words ahead of the MAC, and a response frame has at least 50 bytes. After the read of its last word the MAC therefore sends at most 18 bytes of data and padding and the 4 FCS bytes, and the output cells add up to 3 cycles. That tail takes at most 25 eth_tx cycles (200 ns) against the 64 proc cycles (800 ns), and the crossing of the read pointer only adds to the margin. Each domain bit then holds its domain in reset for ``reset_hold`` proc cycles (at least one). The proc bit holds proc_rst for 16 cycles. A write of 0 changes nothing.

A later command that writes ``domain_reset`` before the bits of an earlier one have taken effect adds its bits to them, and all of them wait for the later response. A write executed in the last of the 64 cycles is still in time to join. The response of every command that writes ``domain_reset`` therefore leaves whole, within the bound below. A command that writes nothing there can lose its response to a reset written before it.

The bits take effect at the latest 32,768 cycles (409.6 us) and the 64 after the latest write, whether or not the response has left. A response that can leave at all does so within about 8,000 cycles of the write, a quarter of that bound. This allows for the rest of a command of 1,472 bytes, a dump segment handed over first (about 2,200 cycles), room in the transmit FIFO for a whole datagram (about 1,000 cycles), a response of 1,440 bytes (about 1,800 cycles) and the queue ahead of it on the wire (at most 512 words, about 1,400 cycles). The bound is reached only when the response cannot leave, for example while ``eth_tx`` is held in reset, or when a reset of ``eth1_rx`` has cut the command short so that it has no response. A response that has not left by then may be lost in the reset, and a repeat of the command gets the stored response without a second reset.

Dump transmission
^^^^^^^^^^^^^^^^^

When both correlators report their finished banks, the dump of the period starts if ``dump_enable`` is set. Its sequence number counts periods from 0 after a start, including periods whose dump was skipped, so a gap in the sequence marks a missing dump. The dump offers every accumulator word once to the fit, in dump order, then waits for ``fit_done`` and only then sends its segments, because the header carries the fit flags and ``s_cal``. Segments go to ``host_mac``, ``host_ip`` and ``host_port`` from ``ctrl_port``. On a port 1 that carries nothing else, the 48 segments leave within 160,000 proc cycles (2 ms) of ``fit_done``. The dump hands over one word every six cycles, 2,160 cycles a segment. The port starts a datagram only with room for the largest (379 of the 512 words of its transmit FIFO), so each later segment also waits until 238 words of the one before have left at line rate, about 620 cycles. A dump therefore takes about 133,000 cycles. A dump must leave before the correlators open the period after next, because that opening reuses the bank and the mask slot of the dump's period. A dump that has not handed its last segment to the transmitter by the deciding cycle of that opening is cut off in that cycle: the segment being handed over is discarded whole, no later segment is sent, and the dump counts in ``dump_overrun`` instead of ``dump_sent``. Every segment that leaves therefore carries words and mask bits of its own period. The fit of a period ends long before that opening (Fit unit), so a dump is cut off only while it sends its segments and the port 1 transmitter takes none of them for most of a period. A port without link discards what is queued for it (Ethernet encapsulation), so a lost link does not hold a dump back: its segments are lost and it counts as sent. The dump of the period that has just finished then starts as usual.

The period counters of a dump are taken between swap cycles, where the swap cycle is the cycle in which ``feed_frame`` first shows the first frame of a period. An event in the swap cycle belongs to the new period.

A response and a dump segment share the port 1 transmitter datagram by datagram. When both are ready, the response goes first, so a command during a dump is answered between two segments.

Unit interfaces
---------------

Units in the proc domain pass streams as a valid strobe with data and no back-pressure, except the SRAM request ports. Channel-rate streams also carry ``sample_in_second`` (23 bits) and ``second`` (30 bits) of the sample. The table lists the streams that join the units at the top level. Names are from the receiving side.

================================  =======================================================================================================
Stream                            Signals
================================  =======================================================================================================
ADC sample, per band              ``adc_valid``, ``adc_sample[11:0]``, ``adc_band_valid``, ``adc_restart`` (pulse when the FIFO restarts)
channel words, per band           ``chan_valid``, ``chan_word[31:0]``, ``chan_band_valid``, ``chan_sample_in_second[22:0]``, ``chan_second[29:0]``
local ring write                  ``lw_valid``, ``lw_ready``, ``lw_addr[20:0]``, ``lw_data[71:0]``
remote ring write                 ``rw_valid``, ``rw_ready``, ``rw_addr[20:0]``, ``rw_data[71:0]``, ``rw_done`` (pulse per word written to the SRAM, in order)
local ring read                   ``lr_valid``, ``lr_ready``, ``lr_addr[20:0]``, ``lr_rdata_valid``, ``lr_rdata[71:0]`` (in request order)
remote ring read                  ``rr_valid``, ``rr_ready``, ``rr_addr[20:0]``, ``rr_rdata_valid``, ``rr_rdata[71:0]`` (in request order)
frame table write                 ``ft_write``, ``ft_band``, ``ft_slot[7:0]``, ``ft_frame[30:0]``; the feeder exports ``feed_frame[31:0]`` (``F_feed``)
filter bank input, per engine     ``pfb_in_valid``, ``pfb_in_channel[2:0]``, ``pfb_in_frame_start``, ``pfb_in_good``, ``pfb_in_re``, ``pfb_in_im`` (3 bits local, 11 bits remote), ``pfb_in_tag[31:0]``
filter bank output, per engine    ``pfb_out_valid``, ``pfb_out_channel[2:0]``, ``pfb_out_bin[6:0]``, ``pfb_out_re[17:0]``, ``pfb_out_im[17:0]``, ``pfb_out_spectrum_good``, ``pfb_out_tag[31:0]``
================================  =======================================================================================================

Within a sample time a filter bank input carries channels 0 to 7 in eight consecutive proc cycles followed by two idle cycles. ``pfb_in_frame_start`` marks the eight samples with sample time ``128f``. ``pfb_in_tag`` is sampled with channel 0 of the last sample of frame ``f`` and leaves with every bin of spectrum ``f``. The feeder puts ``tau_f`` in bits 15:0, the second of frame ``f`` modulo 2^14 in bits 29:16 and the first-frame-of-second flag in bit 30. The local and remote engines of a band have the same latency, so their bins meet the correlator in the same cycle.
