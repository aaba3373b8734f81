`timescale 1ns / 1ps

module tb_port1;

  import eth_pkg::*;

  localparam logic [47:0] OWN_MAC = 48'h02_00_00_00_00_11;
  localparam logic [31:0] OWN_IP = 32'h0A_00_01_01;
  localparam logic [15:0] CTRL_PORT = 16'h4000;
  localparam int PHY_WAIT = 300;

  int passed = 0;
  int failed = 0;

  // an x or z bit makes the xor of all bits unknown
  function automatic bit known(input logic [127:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  logic proc_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic eth_txc_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic proc_rst = 1'b1;
  logic eth_tx_rst = 1'b1;
  logic rx_rst = 1'b1;

  always #6.25 proc_clk = !proc_clk;
  always #4.0 eth_tx_clk = !eth_tx_clk;
  always @(eth_tx_clk) eth_txc_clk <= #2.0 eth_tx_clk;

  logic [3:0] rgmii_rxd = '0;
  logic rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic rgmii_txc;
  logic mdc;
  wire mdio;
  logic phy_rst_n;
  logic rx_valid;
  logic [7:0] rx_data;
  logic rx_start;
  logic rx_end;
  logic [47:0] rx_source_mac;
  logic [31:0] rx_source_ip;
  logic [15:0] rx_source_port;
  logic tx_valid = 1'b0;
  logic [7:0] tx_data = '0;
  logic tx_last = 1'b0;
  logic tx_ready;
  logic tx_abort = 1'b0;
  logic [47:0] tx_destination_mac = '0;
  logic [31:0] tx_destination_ip = '0;
  logic [15:0] tx_destination_port = '0;
  logic link_up;
  logic [1:0] link_speed;
  logic link_full_duplex;
  logic [3:0] counter_index = '0;
  logic [31:0] counter_value;
  logic mdio_start = 1'b0;
  logic mdio_write = 1'b0;
  logic [15:0] mdio_write_data = '0;
  logic [15:0] mdio_read_data;
  logic mdio_busy;
  logic phy_reset = 1'b0;
  logic phy_interrupt;
  logic phy_int_n = 1'b1;
  logic phy_setup_failed;

  eth_port1 #(.MDIO_HALF_PERIOD(4), .PHY_WAIT(PHY_WAIT)) dut (
    .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk, .rx_rst,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd, .mdc, .mdio, .phy_rst_n, .phy_int_n,
    .own_mac(OWN_MAC), .own_ip(OWN_IP), .ctrl_port(CTRL_PORT),
    .rx_valid, .rx_data, .rx_start, .rx_end, .rx_source_mac, .rx_source_ip, .rx_source_port,
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort, .tx_destination_mac, .tx_destination_ip,
    .tx_destination_port, .tx_watch(1'b0), .tx_watch_busy(), .link_up, .link_speed, .link_full_duplex, .counter_index, .counter_value,
    .mdio_start, .mdio_write, .mdio_phy_address(5'd3), .mdio_register(5'd9), .mdio_write_data,
    .mdio_read_data, .mdio_busy, .phy_reset, .phy_interrupt, .phy_setup_failed
  );

  // vectors
  string folder;
  logic [31:0] rx_stream [100000];
  logic [9:0] rx_expected [8192];
  logic [95:0] rx_sources [64];
  logic [31:0] counters_expected [7];
  logic [8:0] tx_bytes [8192];
  logic [95:0] tx_destinations [64];
  logic [11:0] tx_expected [16384];
  logic [11:0] arp_expected [256];
  logic [31:0] meta [3];
  int rx_count;
  int expected_bytes;

  function automatic int lines(input string path);
    int handle;
    int count;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    count = 0;
    while ($fgets(text, handle) > 0)
      count++;
    $fclose(handle);
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/eth/port1";
    rx_count = lines({folder, "/rx_stream.hex"});
    expected_bytes = lines({folder, "/rx_expected.hex"});
    $readmemh({folder, "/rx_stream.hex"}, rx_stream);
    $readmemh({folder, "/rx_expected.hex"}, rx_expected);
    $readmemh({folder, "/rx_sources.hex"}, rx_sources);
    $readmemh({folder, "/counters_expected.hex"}, counters_expected);
    $readmemh({folder, "/tx_bytes.hex"}, tx_bytes);
    $readmemh({folder, "/tx_destinations.hex"}, tx_destinations);
    $readmemh({folder, "/tx_expected.hex"}, tx_expected);
    $readmemh({folder, "/arp_expected.hex"}, arp_expected);
    $readmemh({folder, "/meta.hex"}, meta);
  end

  // receive pins
  localparam real RX_QUARTER = 2.0005;
  bit rx_done = 1'b0;
  bit tx_reset_request = 1'b0;
  int tx_reset_cycles = 0;
  int resets = 0;
  int down_bytes = 0;
  bit link_was_down = 1'b0;

  task automatic rx_byte(input logic dv, input logic er, input logic [7:0] data);
    rgmii_rxd = data[3:0];
    rgmii_rx_ctl = dv;
    #(RX_QUARTER);
    rx_clk = 1'b1;
    #(RX_QUARTER);
    rgmii_rxd = data[7:4];
    rgmii_rx_ctl = dv ^ er;
    #(RX_QUARTER);
    rx_clk = 1'b0;
    #(RX_QUARTER);
  endtask

  // forked tasks take their values from variables, because a forked call reads its arguments late
  int proc_reset_length = 0;

  task automatic proc_reset();
    proc_rst = 1'b1;
    repeat (proc_reset_length) @(negedge proc_clk);
    proc_rst = 1'b0;
  endtask

  initial begin : receive_driver
    logic [31:0] word;
    #2;
    repeat (20) rx_byte(1'b0, 1'b0, 8'h0D);
    rx_rst = 1'b0;
    for (int i = 0; i < rx_count; i++) begin
      word = rx_stream[i];
      if (word[31:28] == 4'd0 && word[3:0] != 4'hD) begin
        down_bytes++;
        link_was_down = 1'b1;
        if (down_bytes == 200)
          check(!link_up, "link reported down");
      end else
        down_bytes = 0;
      case (word[31:28])
        4'd0: rx_byte(1'b0, 1'b0, {4'h0, word[3:0]});
        4'd1: rx_byte(1'b1, 1'b0, word[7:0]);
        4'd2: rx_byte(1'b1, 1'b1, word[7:0]);
        4'd4: begin
          rx_rst = 1'b1;
          repeat (word[15:0]) rx_byte(1'b0, 1'b0, 8'h0D);
          rx_rst = 1'b0;
        end
        4'd5: begin
          proc_reset_length = word[15:0];
          fork
            proc_reset();
          join_none
        end
        4'd6: begin
          rx_rst = 1'b1;
          #(8.0 * word[15:0]);
          repeat (4) rx_byte(1'b0, 1'b0, 8'h0D);
          rx_rst = 1'b0;
        end
        4'd7: begin
          tx_reset_cycles = word[15:0];
          tx_reset_request = 1'b1;
        end
        default: ;
      endcase
    end
    rx_done = 1'b1;
    forever rx_byte(1'b0, 1'b0, 8'h0D);
  end

  initial begin
    repeat (10) @(negedge proc_clk);
    proc_rst = 1'b0;
    repeat (40) @(negedge proc_clk);
    check(known({rx_valid, rx_start, rx_end, tx_ready, link_up, mdc, mdio_busy, phy_rst_n}),
          "proc control outputs known after reset");
    check(known({rgmii_txd, rgmii_tx_ctl}), "transmit pins known after reset");
  end

  initial begin : transmit_reset
    repeat (12) @(posedge eth_tx_clk);
    eth_tx_rst <= 1'b0;
    forever begin
      @(posedge eth_tx_clk);
      if (tx_reset_request) begin
        tx_reset_request = 1'b0;
        eth_tx_rst <= 1'b1;
        repeat (tx_reset_cycles) @(posedge eth_tx_clk);
        eth_tx_rst <= 1'b0;
      end
    end
  end

  always @(posedge eth_tx_rst or posedge proc_rst or posedge rx_rst)
    resets++;

  // delivered datagrams
  int byte_index = 0;
  int datagram_index = 0;

  always @(posedge proc_clk)
    if (rx_valid) begin
      if (byte_index < expected_bytes) begin
        check({rx_start, rx_end, rx_data} == rx_expected[byte_index],
              $sformatf("delivered byte %0d: %b %b %h, expected %h", byte_index, rx_start, rx_end, rx_data, rx_expected[byte_index]));
        if (rx_start) begin
          check({rx_source_mac, rx_source_ip, rx_source_port} == rx_sources[datagram_index],
                $sformatf("source of datagram %0d", datagram_index));
          datagram_index <= datagram_index + 1;
        end
      end else
        check(1'b0, "delivered byte beyond the expected list");
      byte_index <= byte_index + 1;
    end

  // control path sends datagrams with stalls and starts a datagram again after a proc reset
  bit tx_done = 1'b0;
  bit tx_reset_in_datagram = 1'b0;
  int aborted_taken = 0;

  initial begin : transmit_driver
    int position;
    int first;
    bit scramble;
    wait (!proc_rst);
    repeat (3000) @(negedge proc_clk);
    position = 0;
    for (int number = 0; number < meta[0]; number++) begin
      // ahead of the last datagram one is aborted after 150 bytes, so it must never leave and the
      // last must leave whole
      if (number == meta[0] - 1) begin
        while (aborted_taken < 150) begin
          @(negedge proc_clk);
          tx_valid = 1'b1;
          tx_data = 8'(aborted_taken);
          tx_last = 1'b0;
          @(posedge proc_clk);
          if (tx_ready && !proc_rst) aborted_taken++;
        end
        @(negedge proc_clk);
        tx_valid = 1'b0;
        tx_abort = 1'b1;
        @(negedge proc_clk);
        tx_abort = 1'b0;
        repeat (20) @(negedge proc_clk);
      end
      first = position;
      scramble = 1'b0;
      tx_destination_mac = tx_destinations[number][95:48];
      tx_destination_ip = tx_destinations[number][47:16];
      tx_destination_port = tx_destinations[number][15:0];
      forever begin
        if (proc_rst) begin
          position = first;
          tx_valid = 1'b0;
          scramble = 1'b0;
          tx_destination_mac = tx_destinations[number][95:48];
          tx_destination_ip = tx_destinations[number][47:16];
          tx_destination_port = tx_destinations[number][15:0];
          wait (!proc_rst);
        end
        @(negedge proc_clk);

        // the destination is taken with the first byte, so later changes reach only the next datagram
        if (scramble) begin
          scramble = 1'b0;
          tx_destination_mac = ~tx_destination_mac;
          tx_destination_ip = ~tx_destination_ip;
          tx_destination_port = ~tx_destination_port;
        end
        tx_valid = ($urandom % 4) != 0;
        tx_data = tx_bytes[position][7:0];
        tx_last = tx_bytes[position][8];
        @(posedge proc_clk);
        if (tx_valid && tx_ready && !proc_rst) begin
          // a transmit reset while the datagram is being handed over
          if (tx_reset_in_datagram && position == first + 200) begin
            tx_reset_in_datagram = 1'b0;
            tx_reset_cycles = 30;
            tx_reset_request = 1'b1;
          end
          position++;
          scramble = position == first + 1;
          if (tx_bytes[position - 1][8]) begin
            tx_valid = 1'b0;
            break;
          end
        end
      end
      repeat (200 + $urandom % 2000) @(negedge proc_clk);
      if (number == 7)
        tx_reset_in_datagram = 1'b1;
    end
    tx_valid = 1'b0;
    tx_done = 1'b1;
  end

  // transmit pins
  logic [7:0] tx_frame [$];
  logic [7:0] body [$];
  logic [3:0] low_nibble;
  logic tx_en_seen;
  int idle_bytes = 100;
  int tx_position = 0;
  int arp_position = 0;
  int frames_seen = 0;
  int frames_matched = 0;
  int frames_skipped = 0;
  int arp_matched = 0;
  int reset_seen = 0;
  bit deadline_phase = 1'b0;
  int deadline_frames = 0;

  always @(posedge rgmii_txc) begin
    low_nibble <= rgmii_txd;
    tx_en_seen <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    if (!eth_tx_rst) begin
      if (tx_en_seen) begin
        check(rgmii_tx_ctl, "tx error signalled");
        if (tx_frame.size() == 0) begin
          check(idle_bytes >= 12, $sformatf("inter-frame gap of %0d bytes", idle_bytes));
          check(down_bytes < 20, "frame started while the link is down");
        end
        tx_frame.push_back({rgmii_txd, low_nibble});
        idle_bytes = 0;
      end else begin
        if (tx_frame.size() != 0)
          frame_done();
        tx_frame.delete();
        idle_bytes++;
      end
    end else
      tx_frame.delete();

  always @(posedge eth_tx_rst or posedge proc_rst)
    reset_seen++;

  // frames handed over while the link is down are dropped by the transmitter
  always @(posedge rx_clk)
    if (down_bytes != 0)
      reset_seen++;

  function automatic bit masked(input int position, input int length);
    return position == 18 || position == 19 || position == 24 || position == 25 || position >= length - 4;
  endfunction

  function automatic int expected_length(input int position);
    int length = 0;
    while (tx_expected[position + length] != 12'h200 && tx_expected[position + length] != 12'hFFF)
      length++;
    return length;
  endfunction

  task automatic frame_done();
    logic [31:0] crc;
    logic [19:0] sum;
    int length;
    bit match;
    frames_seen++;
    for (int i = 0; i < 7; i++)
      check(tx_frame[i] == 8'h55, "preamble");
    check(tx_frame[7] == 8'hD5, "start of frame delimiter");
    body.delete();
    for (int i = 8; i < tx_frame.size(); i++)
      body.push_back(tx_frame[i]);
    check(body.size() >= 64, "transmit frame padded to 64 bytes");
    crc = '1;
    foreach (body[i])
      crc = crc32_byte(crc, body[i]);
    check(crc == CRC_RESIDUE, "transmit fcs");
    if (deadline_phase) begin
      deadline_frames++;
      check(body.size() == 1518, $sformatf("datagram of 1,472 bytes sent as a frame of %0d bytes", body.size()));
      return;
    end
    if (body.size() >= 16 && body[12] == 8'h08 && body[13] == 8'h06) begin
      match = body.size() == 64;
      for (int i = 0; i < 64 && match; i++)
        match = arp_expected[arp_position + i][7:0] == body[i];
      check(match, "arp reply matches the model");
      arp_position += 64;
      arp_matched++;
      return;
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += {body[i], body[i + 1]};
    sum = sum[15:0] + sum[19:16];
    check(sum[15:0] == 16'hFFFF, "ip header checksum");
    forever begin
      if (tx_expected[tx_position] == 12'hFFF) begin
        check(1'b0, $sformatf("transmit frame %0d beyond the expected list", frames_seen));
        return;
      end
      length = expected_length(tx_position);
      match = body.size() == length;
      for (int i = 0; i < length && match; i++)
        if (!masked(i, length))
          match = tx_expected[tx_position + i][7:0] == body[i];
      if (match || reset_seen == 0)
        break;
      tx_position += length + 1;
      frames_skipped++;
    end
    if (!match)
      for (int i = 0; i < body.size() && i < length; i++)
        if (!masked(i, length) && tx_expected[tx_position + i][7:0] != body[i]) begin
          $display("transmit frame %0d differs first at byte %0d: %h, expected %h", frames_seen, i, body[i],
                   tx_expected[tx_position + i][7:0]);
          break;
        end
    check(match, $sformatf("transmit frame %0d of %0d bytes matches the model", frames_seen, body.size()));
    if (match) begin
      frames_matched++;
      reset_seen = 0;
    end
    tx_position += length + 1;
  endtask

  // phy management: register 14 reads back the pad skew, as zero the first time and always while
  // the phy is broken, and any other read returns a fixed value
  localparam logic [31:0] SKEW_WRITE = {2'b01, 2'b01, 5'd1, 5'd14, 2'b10, 16'h01F9};

  logic [63:0] mdio_bits;
  logic [31:0] frame_bits;
  logic [31:0] last_write = '0;
  logic [15:0] answer;
  int          frame_bit = -1;
  int          preamble = 0;
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b0;
  int          skew_writes = 0;
  int          skew_reads = 0;
  int          host_frames = 0;
  int          early_frames = 0;
  realtime     released = 0;
  bit          awaiting_first = 1'b0;
  bit          management_done = 1'b0;
  bit          phy_broken = 1'b0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  // the setup may start PHY_WAIT cycles after a proc reset or a PHY reset ends
  always @(negedge proc_rst or posedge phy_rst_n) begin
    released = $realtime;
    awaiting_first = 1'b1;
  end

  always @(posedge mdc) begin
    if (awaiting_first) begin
      if ($realtime - released < (PHY_WAIT - 2) * 12.5) early_frames++;
      awaiting_first = 1'b0;
    end

    if (frame_bit < 0) begin
      if (mdio === 1'b0 && preamble >= 32) frame_bit = 0;
      preamble = mdio === 1'b1 ? preamble + 1 : 0;
    end else
      frame_bit++;

    if (frame_bit >= 0) begin
      frame_bits[31 - frame_bit] = mdio;
      if (frame_bit == 13 && frame_bits[29:28] == 2'b10) begin
        answer = 16'hBEEF;
        if (frame_bits[22:18] == 5'd14) begin
          answer = skew_reads == 0 || phy_broken ? 16'h0000 : 16'h01F9;
          skew_reads++;
        end
      end
      if (frame_bits[29:28] == 2'b10 && frame_bit >= 14 && frame_bit < 31) begin
        mdio_drive <= #20 1'b1;
        mdio_value <= #20 frame_bit == 14 ? 1'b0 : answer[30 - frame_bit];
      end else
        mdio_drive <= #20 1'b0;
      if (frame_bit == 31) begin
        mdio_bits = {32'hFFFF_FFFF, frame_bits};
        if (frame_bits[29:28] == 2'b01) last_write = frame_bits;
        if (frame_bits == SKEW_WRITE) skew_writes++;
        if (frame_bits[27:23] == 5'd3) host_frames++;
        frame_bit = -1;
        preamble = 0;
      end
    end
  end

  initial begin : management
    int writes_before;
    int reads_before;
    int frames_before;
    wait (!proc_rst);
    repeat (100) @(negedge proc_clk);

    // the port's own pad skew setup comes first, waits PHY_WAIT, and runs again after a wrong read-back
    check(mdio_busy, "mdio not busy with the pad skew setup after reset");
    wait (!mdio_busy);
    repeat (4) @(negedge proc_clk);
    check(last_write == SKEW_WRITE, $sformatf("pad skew write frame %h", last_write));
    check(skew_reads >= 2 && skew_writes >= 2,
          $sformatf("pad skew not written again after a wrong read-back (%0d writes, %0d reads)", skew_writes, skew_reads));

    mdio_write = 1'b1;
    mdio_write_data = 16'h1234;
    mdio_start = 1'b1;
    @(negedge proc_clk);
    mdio_start = 1'b0;
    wait (!mdio_busy);
    repeat (4) @(negedge proc_clk);
    check(mdio_bits == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234}, $sformatf("mdio write frame %h", mdio_bits));
    mdio_write = 1'b0;
    mdio_start = 1'b1;
    @(negedge proc_clk);
    mdio_start = 1'b0;
    wait (!mdio_busy);
    check(mdio_read_data == 16'hBEEF, $sformatf("mdio read %h", mdio_read_data));

    writes_before = skew_writes;
    phy_reset = 1'b1;
    repeat (3) @(negedge proc_clk);
    check(!phy_rst_n, "phy reset asserted");
    phy_reset = 1'b0;
    phy_int_n = 1'b0;
    repeat (4) @(negedge proc_clk);
    check(phy_rst_n && phy_interrupt, "phy reset released and interrupt seen");
    phy_int_n = 1'b1;

    // the setup runs again after a host PHY reset
    check(mdio_busy, "mdio not busy with the pad skew setup after a phy reset");
    wait (!mdio_busy);
    check(skew_writes > writes_before, "pad skew not written after a phy reset");
    check(early_frames == 0, $sformatf("%0d pad skew setups started before PHY_WAIT", early_frames));

    // a host start while the setup holds the master starts nothing
    writes_before = skew_writes;
    frames_before = host_frames;
    phy_reset = 1'b1;
    repeat (3) @(negedge proc_clk);
    phy_reset = 1'b0;
    repeat (10) @(negedge proc_clk);
    mdio_write = 1'b1;
    mdio_write_data = 16'h5678;
    mdio_start = 1'b1;
    @(negedge proc_clk);
    mdio_start = 1'b0;
    wait (!mdio_busy);
    repeat (4) @(negedge proc_clk);
    check(host_frames == frames_before, "host frame started while the setup held the master");
    check(skew_writes > writes_before, "pad skew not written after the refused host start");

    // a host read under way at a PHY reset ends first, and the setup's read-back replaces its data
    writes_before = skew_writes;
    mdio_write = 1'b0;
    mdio_start = 1'b1;
    @(negedge proc_clk);
    mdio_start = 1'b0;
    repeat (40) @(negedge proc_clk);
    phy_reset = 1'b1;
    repeat (3) @(negedge proc_clk);
    phy_reset = 1'b0;
    wait (!mdio_busy);
    repeat (4) @(negedge proc_clk);
    check(host_frames == frames_before + 1 && mdio_bits[15:0] == 16'h01F9 && skew_writes > writes_before,
          $sformatf("host read and setup on one master: %0d host frames, last frame %h", host_frames - frames_before, mdio_bits));
    check(mdio_read_data == 16'h01F9, $sformatf("status data %h after the setup, its read-back expected", mdio_read_data));
    check(!phy_setup_failed, "setup failure reported although every setup matched");

    // a phy that never reads back the pad skew: the setup gives up after eight sequences and
    // reports it until the next setup starts; the receive stream is over, so no proc reset interferes
    wait (rx_done);
    phy_broken = 1'b1;
    for (int round = 0; round < 2; round++) begin
      writes_before = skew_writes;
      reads_before = skew_reads;
      phy_reset = 1'b1;
      @(negedge proc_clk);
      check(!phy_setup_failed, $sformatf("setup failure still reported as setup %0d starts", round));
      repeat (2) @(negedge proc_clk);
      phy_reset = 1'b0;
      wait (!mdio_busy);
      repeat (4) @(negedge proc_clk);
      check(phy_setup_failed, $sformatf("setup %0d gave up without reporting it", round));
      check(skew_writes - writes_before == 8 && skew_reads - reads_before == 8,
            $sformatf("setup gave up after %0d writes and %0d read-backs, 8 expected",
                      skew_writes - writes_before, skew_reads - reads_before));
    end
    management_done = 1'b1;
  end

  initial begin
    wait (rx_done && tx_done && management_done);
    #40us;
    check(byte_index == expected_bytes, $sformatf("delivered %0d bytes of %0d", byte_index, expected_bytes));
    for (int i = 0; i < 7; i++) begin
      @(negedge proc_clk);
      counter_index = 4'(i);
      repeat (2) @(negedge proc_clk);
      check(counter_value == counters_expected[i], $sformatf("counter %0d is %0d, expected %0d", i, counter_value, counters_expected[i]));
    end
    check(link_up && link_speed == 2'b10 && link_full_duplex, "link status decoded");
    check(arp_matched == 1, $sformatf("%0d arp replies", arp_matched));
    check(frames_matched + frames_skipped == meta[1], $sformatf("transmit frames %0d matched, %0d lost to resets, %0d expected",
                                                                frames_matched, frames_skipped, meta[1]));
    check(frames_skipped <= 4, "frames lost only around a reset");

    // Three datagrams of 1,472 bytes are offered back to back. Each takes 379 of the 512 words of the
    // transmit FIFO, so the second and the third wait for room. The port takes the first byte in the
    // first cycle in which the sender is idle with no ARP reply pending and the FIFO's registered free
    // count shows room for the largest datagram, and a byte a cycle after it. The driver aborts a
    // datagram whose last byte is not taken by then, as the control unit cuts a dump segment in its
    // deciding cycle, so a take one cycle late loses the frame and its count.
    begin
      logic [31:0] sent_before;
      int waits [3];
      int aborted;

      counter_index = 4'd7;
      repeat (3) @(negedge proc_clk);
      sent_before = counter_value;
      deadline_phase = 1'b1;
      aborted = 0;
      tx_destination_mac = 48'h02_AA_BB_CC_DD_EE;
      tx_destination_ip = 32'h0A_00_01_63;
      tx_destination_port = 16'd40001;
      for (int number = 0; number < 3; number++) begin
        int position;
        int room_cycle;
        int cycle;
        position = 0;
        room_cycle = -1;
        cycle = 0;
        forever begin
          @(negedge proc_clk);
          if (room_cycle < 0 && dut.send.state == 3'd0 && !dut.send.arp_pending
              && dut.unused_fifo_free >= 10'd379)
            room_cycle = cycle;
          if (room_cycle >= 0 && cycle > room_cycle + 1471) begin
            tx_valid = 1'b0;
            tx_abort = 1'b1;
            @(negedge proc_clk);
            tx_abort = 1'b0;
            aborted++;
            break;
          end
          tx_valid = 1'b1;
          tx_data = 8'(position + number);
          tx_last = position == 1471;
          @(posedge proc_clk);
          if (tx_ready) begin
            position++;
            if (position == 1472) break;
          end
          cycle++;
        end
        @(negedge proc_clk);
        tx_valid = 1'b0;
        tx_last = 1'b0;
        waits[number] = room_cycle;
      end
      repeat (12_000) @(negedge proc_clk);
      counter_index = 4'd7;
      repeat (3) @(negedge proc_clk);
      check(waits[0] == 0 && waits[1] > 0 && waits[2] > 0,
            $sformatf("datagrams waited %0d, %0d and %0d cycles for room", waits[0], waits[1], waits[2]));
      check(aborted == 0, $sformatf("%0d datagrams missed the cycle their room gives", aborted));
      check(deadline_frames == 3, $sformatf("%0d frames of 1,518 bytes on the wire, 3 expected", deadline_frames));
      check(counter_value == sent_before + 3, $sformatf("datagrams sent counted %0d, 3 expected", counter_value - sent_before));
      deadline_phase = 1'b0;
    end

    // a proc reset starts the next setup, which clears the report
    check(phy_setup_failed, "setup failure not held until the next setup");
    proc_reset_length = 3;
    proc_reset();
    check(!phy_setup_failed, "setup failure kept through a proc reset");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
