  // expected VDIF frames, found by thread, second and frame number
  logic [7:0] tx_store [MAX_BYTES];
  int         tx_offset [$];
  int         tx_length [$];
  bit         tx_whole [$];
  bit         tx_required [$];
  bit         tx_seen [$];
  longint     tx_key [$];
  int         tx_lookup [longint];

  function automatic longint frame_key(input int thread, input int second, input int frame);
    return (longint'(thread) << 56) | (longint'(second) << 24) | longint'(frame);
  endfunction

  function automatic string key_name(input longint key);
    return $sformatf("thread %0d second %0d frame %0d", key >> 56, (key >> 24) & 32'h3FFF_FFFF, key & 24'hFF_FFFF);
  endfunction

  initial begin
    int file;
    int thread;
    int second;
    int frame;
    int invalid;
    int whole;
    int required;
    int length;
    int offset;
    offset = 0;
    file = open_index($sformatf("%s/u%0d_tx.idx", run, UNIT));
    while ($fscanf(file, "%d %d %d %d %d %d %d", thread, second, frame, invalid, whole, required, length) == 7) begin
      tx_lookup[frame_key(thread, second, frame)] = tx_offset.size();
      tx_key.push_back(frame_key(thread, second, frame));
      tx_offset.push_back(offset);
      tx_length.push_back(length);
      tx_whole.push_back(whole != 0);
      tx_required.push_back(required != 0);
      tx_seen.push_back(1'b0);
      offset += length;
    end
    $fclose(file);
    if (offset > MAX_BYTES) $fatal(1, "expected frames of %0d bytes", offset);
    if (offset > 0) $readmemh($sformatf("%s/u%0d_tx.hex", vectors, UNIT), tx_store, 0, offset - 1);
  end

  // port 0 encapsulation
  logic [47:0] own_mac;
  logic [47:0] peer_mac;
  logic [31:0] own_ip;
  logic [31:0] peer_ip;
  logic [15:0] vdif_port;

  initial begin
    int file;
    file = open_index($sformatf("%s/u%0d_port0.txt", run, UNIT));
    if ($fscanf(file, "%h %h %h %h %h", own_mac, peer_mac, own_ip, peer_ip, vdif_port) != 5)
      $fatal(1, "unreadable port 0 addresses");
    $fclose(file);
  end

  // expected dumps
  logic [7:0] dump_store [MAX_DUMP_BYTES];
  int         dump_sequence [$];
  int         dump_second [$];
  int         dump_offset [$];
  int         dump_length [$];
  bit         dump_with_fit [$];
  int         dump_kind [$];
  bit         dump_seen [$];

  initial begin
    int     file;
    int     sequence_number;
    int     second;
    longint swap;
    int     length;
    int     with_fit;
    int     kind;
    int     offset;
    offset = 0;
    file = open_index($sformatf("%s/u%0d_dumps.idx", run, UNIT));
    while ($fscanf(file, "%d %d %d %d %d %d", sequence_number, second, swap, length, with_fit, kind) == 6) begin
      dump_sequence.push_back(sequence_number);
      dump_second.push_back(second);
      dump_offset.push_back(offset);
      dump_length.push_back(length);
      dump_with_fit.push_back(with_fit != 0);
      dump_kind.push_back(kind);
      dump_seen.push_back(1'b0);
      offset += length;
    end
    $fclose(file);
    if (offset > MAX_DUMP_BYTES) $fatal(1, "expected dumps of %0d bytes", offset);
    if (offset > 0) $readmemh($sformatf("%s/u%0d_dumps.hex", vectors, UNIT), dump_store, 0, offset - 1);
  end

  // flag rules of the case, checked on the header of every dump whose first segment arrives
  int          flag_second [$];
  int          flag_bit [$];
  int          flag_least [$];
  int          flag_most [$];
  int          flag_dumps [$];
  int          header_second [$];
  logic [31:0] header_flags [$];

  initial begin
    int file;
    int second;
    int bit_index;
    int least;
    int most;
    int dumps;
    file = open_index($sformatf("%s/u%0d_flags.txt", run, UNIT));
    while ($fscanf(file, "%d %d %d %d %d", second, bit_index, least, most, dumps) == 5) begin
      flag_second.push_back(second);
      flag_bit.push_back(bit_index);
      flag_least.push_back(least);
      flag_most.push_back(most);
      flag_dumps.push_back(dumps);
    end
    $fclose(file);
  end

  function automatic void check_flags();
    int    received;
    int    flagged;
    string words;
    string which;
    for (int i = 0; i < flag_bit.size(); i++) begin
      received = 0;
      flagged = 0;
      words = "";
      for (int j = 0; j < header_second.size(); j++)
        if (flag_second[i] < 0 || header_second[j] == flag_second[i]) begin
          received++;
          flagged += int'(header_flags[j][flag_bit[i]]);
          words = {words, $sformatf(" %08x", header_flags[j])};
        end
      which = flag_second[i] < 0 ? "every dump" : $sformatf("the dumps of second %0d", flag_second[i]);
      if (received < flag_dumps[i])
        fail($sformatf("flag %0d of %s unchecked, %0d of %0d dumps received", flag_bit[i], which, received,
                       flag_dumps[i]));
      else if (flagged < flag_least[i])
        fail($sformatf("flag %0d set in %0d of %s (flags%s), expected at least %0d", flag_bit[i], flagged, which,
                       words, flag_least[i]));
      else if (flag_most[i] >= 0 && flagged > flag_most[i])
        fail($sformatf("flag %0d set in %0d of %s (flags%s), expected at most %0d", flag_bit[i], flagged, which,
                       words, flag_most[i]));
      else pass();
    end
  endfunction

  function automatic logic [31:0] crc32(ref logic [7:0] bytes [$], input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < last; i++) begin
      crc = crc ^ 32'(bytes[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] word_le(ref logic [7:0] bytes [$], input int at);
    return {bytes[at + 3], bytes[at + 2], bytes[at + 1], bytes[at]};
  endfunction

  function automatic logic [15:0] half_be(ref logic [7:0] bytes [$], input int at);
    return {bytes[at], bytes[at + 1]};
  endfunction

  function automatic bit ip_checksum_good(ref logic [7:0] bytes [$], input int at);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += 32'(half_be(bytes, at + i));
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return sum[15:0] == 16'hFFFF;
  endfunction

  // IPv4 identification per port, from 0 after each eth_tx or proc reset
  int next_identification [2] = '{0, 0};

  always @(posedge dut.proc_clk)
    if (tx_reset_seen != 2'b00) begin
      next_identification[0] = 0;
      next_identification[1] = 0;
      tx_reset_seen = '0;
    end

  int     frames_checked = 0;
  longint thread_last [3] = '{-1, -1, -1};
  int     dumps_checked = 0;

  function automatic void transmitted(input int port, ref logic [7:0] wire_bytes [$], input bit transmit_error);
    logic [7:0] frame [$];
    int         length;
    bit         near_reset;

    near_reset = 1'b0;
    for (int i = 0; i < event_domain.size(); i++)
      if (event_domain[i] >= 5 && started() && count >= cycle_of(event_first[i]) && count < cycle_of(event_end[i]) + 4_000)
        near_reset = 1'b1;
    for (int i = 0; i < 7; i++)
      if (wire_bytes.size() <= 8 || wire_bytes[i] != 8'h55) begin
        if (!near_reset) fail($sformatf("port %0d frame without its preamble", port));
        return;
      end
    if (wire_bytes[7] != 8'hD5) begin
      if (!near_reset) fail($sformatf("port %0d frame without its start delimiter", port));
      return;
    end
    for (int i = 8; i < wire_bytes.size(); i++) frame.push_back(wire_bytes[i]);
    length = frame.size();
    if (length < 64 || transmit_error || crc32(frame, 0, length - 4) != word_le(frame, length - 4)) begin
      if (!near_reset) fail($sformatf("port %0d sent a frame of %0d bytes with a bad FCS or TX_ER", port, length));
      return;
    end
    if (half_be(frame, 12) != 16'h0800) return;

    if (half_be(frame, 18) != 16'(next_identification[port]))
      fail($sformatf("port %0d IPv4 identification %0d, expected %0d", port, half_be(frame, 18),
                     next_identification[port]));
    next_identification[port] = int'(half_be(frame, 18)) + 1;
    if (!ip_checksum_good(frame, 14)) fail($sformatf("port %0d IPv4 header checksum", port));

    if (port == 1) host_frame(frame);
    else vdif_frame(frame);
  endfunction

  // port 0: encapsulation, then the VDIF frame against the model
  function automatic void vdif_frame(ref logic [7:0] frame [$]);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word3;
    longint      key;
    longint      order;
    int          index;
    int          thread;
    string       problem;

    problem = "";
    if (frame.size() != 1_102) problem = $sformatf("length %0d", frame.size());
    else if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != peer_mac) problem = "destination MAC";
    else if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != own_mac) problem = "source MAC";
    else if (frame[14] != 8'h45 || frame[15] != 8'h00 || half_be(frame, 16) != 16'd1084) problem = "IPv4 length";
    else if (half_be(frame, 20) != 16'h4000 || frame[22] != 8'd64 || frame[23] != 8'd17) problem = "IPv4 fields";
    else if ({frame[26], frame[27], frame[28], frame[29]} != own_ip) problem = "source IP";
    else if ({frame[30], frame[31], frame[32], frame[33]} != peer_ip) problem = "destination IP";
    else if (half_be(frame, 34) != vdif_port || half_be(frame, 36) != vdif_port) problem = "UDP ports";
    else if (half_be(frame, 38) != 16'd1064 || half_be(frame, 40) != 16'd0) problem = "UDP length or checksum";
    if (problem != "") begin
      fail($sformatf("port 0 frame: %s", problem));
      return;
    end

    word0 = word_le(frame, 42);
    word1 = word_le(frame, 46);
    word3 = word_le(frame, 54);
    thread = int'(word3[25:16]);
    key = frame_key(thread, int'(word0[29:0]), int'(word1[23:0]));
    if (thread > 2 || !tx_lookup.exists(key)) begin
      fail($sformatf("unexpected VDIF frame, %s", key_name(key)));
      return;
    end
    index = tx_lookup[key];
    if (tx_seen[index]) begin
      fail($sformatf("VDIF frame sent twice, %s", key_name(key)));
      return;
    end
    tx_seen[index] = 1'b1;

    order = (longint'(word0[29:0]) << 24) | longint'(word1[23:0]);
    if (order <= thread_last[thread])
      fail($sformatf("VDIF frame out of order in its thread, %s", key_name(key)));
    thread_last[thread] = order;

    for (int i = 0; i < (tx_whole[index] ? tx_length[index] : 32); i++)
      if (frame[42 + i] != tx_store[tx_offset[index] + i]) begin
        fail($sformatf("VDIF %s byte %0d: expected %02x, got %02x", key_name(key), i,
                       tx_store[tx_offset[index] + i], frame[42 + i]));
        return;
      end
    frames_checked++;
    pass();
  endfunction

  // port 1: command responses and dump segments
  logic [7:0] dump_buffer [$];
  int         segment_sequence = -1;
  int         segment_next = 0;
  longint     cut_sequence = -1;

  function automatic void host_frame(ref logic [7:0] frame [$]);
    int payload_length;
    int destination;
    int index;
    int total;

    if (frame.size() < 42) return;
    destination = int'(half_be(frame, 36));
    payload_length = int'(half_be(frame, 38)) - 8;
    if (payload_length < 0 || 42 + payload_length > frame.size() - 4) begin
      fail("port 1 datagram longer than its frame");
      return;
    end

    if (destination == COMMAND_PORT) begin
      response_words.delete();
      for (int i = 0; i + 3 < payload_length; i += 4) response_words.push_back(word_le(frame, 42 + i));
      response_seen = 1'b1;
    end else if (destination == DUMP_PORT) begin
      if (payload_length < 8) begin
        fail("dump segment without its header");
        return;
      end
      index = int'({frame[47], frame[46]});
      total = int'({frame[49], frame[48]});
      if (index == 0 && payload_length >= 32) begin
        header_second.push_back(int'(word_le(frame, 62) & 32'h3FFF_FFFF));
        header_flags.push_back(word_le(frame, 70));
      end
      if (index == 0) begin
        dump_unfinished();
        dump_buffer.delete();
        segment_sequence = int'(word_le(frame, 42));
        segment_next = 0;
        cut_sequence = -1;
        dump_cut_allowed = 1'b0;
      end
      if (longint'(word_le(frame, 42)) == cut_sequence) return;
      // segments lost in an eth_tx or proc reset leave the rest of their dump unchecked
      if ((index != segment_next || int'(word_le(frame, 42)) != segment_sequence) && dump_cut_allowed) begin
        cut_sequence = longint'(word_le(frame, 42));
        dump_cut_allowed = 1'b0;
        segment_next = -1;
        return;
      end
      if (index != segment_next || int'(word_le(frame, 42)) != segment_sequence) begin
        fail($sformatf("dump segment %0d of sequence %0d out of order", index, word_le(frame, 42)));
        segment_next = -1;
        return;
      end
      for (int i = 8; i < payload_length; i++) dump_buffer.push_back(frame[42 + i]);
      segment_next++;
      if (index == total - 1) dump_done();
    end else begin
      fail($sformatf("port 1 datagram to UDP port %0d", destination));
    end
  endfunction

  function automatic string dump_field(input int at);
    int slot;
    if (at < 80) return "header";
    if (at < 65_616) begin
      slot = (at - 80) / 8;
      return $sformatf("accumulator band %0d channel %0d bin %0d word %0d", slot / 4096, (slot / 512) % 8,
                       (slot / 4) % 128, slot % 4);
    end
    if (at < 66_640) return "local calibration record";
    if (at < 67_664) return "remote calibration record";
    if (at < MASK_OFFSET) return "fit results";
    if (at < MASK_OFFSET + 4) return "mask generation";
    return $sformatf("mask bits of channel %0d", (at - MASK_OFFSET - 4) / 16);
  endfunction

  // Compares the first count bytes of a dump. Without a fit the fit results are left out, and a record
  // with its invalid bit holds the bins of a second with an outage, whose edge cycles are free.
  function automatic bit dump_matches(input int found, input int count);
    int sequence_number;
    int limit;
    sequence_number = int'(word_le(dump_buffer, 8));
    limit = dump_with_fit[found] ? dump_length[found] : FIT_OFFSET;
    if (!dump_with_fit[found] && dump_store[dump_offset[found] + 21][0]) limit = 65_616;
    for (int i = 0; i < count; i++)
      if ((i < limit || i >= MASK_OFFSET) && dump_buffer[i] != dump_store[dump_offset[found] + i]) begin
        fail($sformatf("dump %0d (second %0d) byte %0d, %s: expected %02x, got %02x", sequence_number,
                       dump_second[found], i, dump_field(i), dump_store[dump_offset[found] + i], dump_buffer[i]));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic int dump_entry(input int sequence_number, input int second);
    for (int i = 0; i < dump_sequence.size(); i++)
      if (!dump_seen[i] && dump_sequence[i] == sequence_number && dump_second[i] == second) return i;
    return -1;
  endfunction

  // A dump whose last segment never came. One that the model cuts off must show a prefix of its own
  // whole segments; one that may be lost in a reset goes unchecked.
  int cut_dumps_checked = 0;

  function automatic void dump_unfinished();
    int sequence_number;
    int second;
    int found;
    if (segment_next <= 0 || dump_buffer.size() < 16) return;
    sequence_number = int'(word_le(dump_buffer, 8));
    second = int'(word_le(dump_buffer, 12) & 32'h3FFF_FFFF);
    found = dump_entry(sequence_number, second);
    if (found < 0) begin
      fail($sformatf("unexpected dump, sequence %0d second %0d, ended after %0d segments", sequence_number, second,
                     segment_next));
      return;
    end
    dump_seen[found] = 1'b1;
    if (dump_kind[found] == DUMP_REQUIRED) begin
      fail($sformatf("dump %0d (second %0d) ended after %0d segments", sequence_number, second, segment_next));
      return;
    end
    if (dump_kind[found] != DUMP_CUT) return;
    if (!dump_matches(found, dump_buffer.size())) return;
    $display("unit %0d: dump %0d (second %0d) cut off after %0d whole segments, each as the model has it", UNIT,
             sequence_number, second, segment_next);
    cut_dumps_checked++;
    pass();
  endfunction

  function automatic void dump_done();
    int sequence_number;
    int second;
    int found;

    sequence_number = int'(word_le(dump_buffer, 8));
    second = int'(word_le(dump_buffer, 12) & 32'h3FFF_FFFF);
    found = dump_entry(sequence_number, second);
    segment_next = -1;
    if (found < 0) begin
      fail($sformatf("unexpected dump, sequence %0d second %0d", sequence_number, second));
      return;
    end
    dump_seen[found] = 1'b1;
    if (dump_kind[found] == DUMP_CUT) begin
      fail($sformatf("dump %0d (second %0d) sent whole, where the model cuts it off", sequence_number, second));
      return;
    end
    if (dump_buffer.size() != dump_length[found]) begin
      fail($sformatf("dump %0d of %0d bytes, expected %0d", sequence_number, dump_buffer.size(), dump_length[found]));
      return;
    end
    if (!dump_matches(found, dump_length[found])) return;
    dumps_checked++;
    pass();
  endfunction

  // deciding cycles of the correlators, each in the cycle that the model gives
  longint deciding_cycles [$];
  bit     deciding_listed [longint];
  bit     deciding_seen [longint];

  initial begin
    int     file;
    longint cycle;
    file = open_index($sformatf("%s/u%0d_deciding.txt", vectors, UNIT));
    while ($fscanf(file, "%d", cycle) == 1) begin
      deciding_cycles.push_back(cycle);
      deciding_listed[cycle] = 1'b1;
    end
    $fclose(file);
  end

  always @(negedge dut.proc_clk)
    if (started() && dut.mask_open) begin
      if (!deciding_listed.exists(count - start_count)) begin
        fail($sformatf("opening decided in cycle %0d, which the model does not have", count - start_count));
      end else begin
        deciding_seen[count - start_count] = 1'b1;
        pass();
      end
    end

  // time base at cycle 0 in the period chosen for the start PPS
  always @(posedge dut.proc_clk)
    if (started() && count == start_count && !(dut.time_base.running && dut.time_base.cycle == 0))
      fail($sformatf("time base at cycle %0d (running %0d) in the start period", dut.time_base.cycle, dut.time_base.running));

  // each RXC runs at the offset of its schedule entries, within 1 ppm
  task automatic check_rxc(input int port, input real measured_time [$], input longint measured_edges [$]);
    real ppm;
    for (int i = 0; i < rxc_port.size(); i++)
      if (rxc_port[i] == port) begin
        if (measured_edges[i] < 1_000) begin
          fail($sformatf("RXC %0d: %0d edges at %.1f ppm, too few to measure", port, measured_edges[i], rxc_ppm[i]));
          continue;
        end
        ppm = (8.0 * real'(measured_edges[i]) / measured_time[i] - 1.0) * 1.0e6;
        $display("unit %0d RXC %0d: %.1f ppm from cycle %0d, measured %.2f ppm over %0d edges", UNIT, port,
                 rxc_ppm[i], rxc_first[i], ppm, measured_edges[i]);
        if (ppm - rxc_ppm[i] > 1.0 || rxc_ppm[i] - ppm > 1.0)
          fail($sformatf("RXC %0d: measured %.2f ppm, scheduled %.1f", port, ppm, rxc_ppm[i]));
        else pass();
      end
  endtask

  // closing checks at the end of the run
  initial begin
    int missing;
    int optional_seen;
    finished = 1'b0;
    while (!started() || count < cycle_of(run_cycles)) @(posedge dut.proc_clk);

    missing = 0;
    optional_seen = 0;
    for (int i = 0; i < tx_key.size(); i++)
      if (!tx_seen[i] && tx_required[i]) begin
        if (missing < PRINT_LIMIT) fail($sformatf("VDIF frame never sent, %s", key_name(tx_key[i])));
        else failed++;
        missing++;
      end
    dump_unfinished();
    for (int i = 0; i < dump_sequence.size(); i++)
      if (!dump_seen[i] && dump_kind[i] == DUMP_REQUIRED)
        fail($sformatf("dump %0d (second %0d) never sent", dump_sequence[i], dump_second[i]));
    for (int i = 0; i < deciding_cycles.size(); i++)
      if (deciding_cycles[i] < run_cycles && !deciding_seen.exists(deciding_cycles[i]))
        fail($sformatf("no opening decided in cycle %0d", deciding_cycles[i]));
    for (int band = 0; band < 2; band++)
      if (capture_errors[band] != 0)
        fail($sformatf("ADC %0d: %0d samples captured wrongly", band, capture_errors[band]));
      else pass();
    if (sram_timing[0] + sram_timing[1] != 0)
      fail($sformatf("SRAM address or control setup or hold missed %0d times", sram_timing[0] + sram_timing[1]));
    if (sram_two_drivers[0] + sram_two_drivers[1] != 0)
      fail($sformatf("FPGA and SRAM drove DQ together %0d times", sram_two_drivers[0] + sram_two_drivers[1]));
    for (int port = 0; port < 2; port++)
      if (rx_window_misses[port] != 0)
        fail($sformatf("port %0d: %0d receive edges of frames outside the FPGA's window", port, rx_window_misses[port]));
    if (!host_done) fail("host commands still pending at the end of the run");
    check_flags();
    check_rxc(0, phy[0].measured_time, phy[0].measured_edges);
    check_rxc(1, phy[1].measured_time, phy[1].measured_edges);

    $display("unit %0d: %0d openings decided as the model has them, %0d cut dumps checked, %0d mask commits executed",
             UNIT, deciding_seen.num(), cut_dumps_checked, commit_count);
    $display("unit %0d: %0d frames and %0d dumps checked, %0d of %0d port 0 frames delivered (%0d lost to a stopped RXC, largest slip %0d byte times), ADC calibrations %0d and %0d",
             UNIT, frames_checked, dumps_checked, deliveries_sent - deliveries_lost, delivery_commit.size(),
             deliveries_lost, delivery_slip, calibrations[0], calibrations[1]);
    $display("unit %0d: DQ driven by both sides %0d times, receive edges outside the window %0d and %0d", UNIT,
             sram_two_drivers[0] + sram_two_drivers[1], rx_window_misses[0], rx_window_misses[1]);
    finished = 1'b1;
  end
