`timescale 1ns / 1ps

module tb_port0;

  import eth_pkg::*;

  localparam int FRAMES_PER_SECOND = 100;
  localparam int SAMPLES_PER_SECOND = 25600;
  localparam int LOCAL_RING_WORDS = 15872;
  localparam int REMOTE_RING_SAMPLES = 4096;
  localparam logic [47:0] OWN_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] PEER_MAC = 48'h02_00_00_00_00_02;
  localparam logic [31:0] OWN_IP = 32'h0A_00_00_01;
  localparam logic [31:0] PEER_IP = 32'h0A_00_00_02;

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

  // clocks: receive runs slightly slow of transmit, so the two drift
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

  // device
  logic [3:0] rgmii_rxd = '0;
  logic rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic rgmii_txc;
  logic mdc;
  wire mdio;
  logic phy_rst_n;

  logic chan_valid = 1'b0;
  logic [31:0] chan0_word = '0;
  logic [31:0] chan1_word = '0;
  logic chan0_band_valid = 1'b0;
  logic chan1_band_valid = 1'b0;
  logic [22:0] chan_sample_in_second = '0;
  logic [29:0] chan_second = '0;
  logic [6:0] pcal0_rd_addr;
  logic [6:0] pcal1_rd_addr;
  logic [31:0] pcal0_rd_data;
  logic [31:0] pcal1_rd_data;
  logic [29:0] pcal_second = '0;
  logic pcal_ready = 1'b0;

  logic tb_running = 1'b0;
  logic [31:0] feed_frame = '0;
  logic rw_valid;
  logic rw_ready;
  logic [20:0] rw_addr;
  logic [71:0] rw_data;
  logic rw_done = 1'b0;
  logic rw_abort = 1'b0;
  logic ft_write;
  logic ft_band;
  logic [7:0] ft_slot;
  logic [30:0] ft_frame;
  logic [8:0] rpcal_rd_addr = '0;
  logic [31:0] rpcal_rd_data;
  logic [1:0] rpcal_present;
  logic [1:0] rpcal_valid;
  logic [29:0] rpcal_second0;
  logic [29:0] rpcal_second1;
  logic frame_bad_fcs;
  logic frame_other;
  logic [1:0] frame_late;
  logic [1:0] frame_early;
  logic [1:0] frame_duplicate;
  logic link_up;
  logic [1:0] link_speed;
  logic link_full_duplex;
  logic [3:0] counter_index = '0;
  logic [31:0] counter_value;
  logic [15:0] mdio_read_data;
  logic mdio_busy;
  logic phy_interrupt;

  eth_port0 #(
    .FRAMES_PER_SECOND(FRAMES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES), .MDIO_HALF_PERIOD(4)
  ) dut (
    .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk, .rx_rst,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd, .mdc, .mdio, .phy_rst_n, .phy_int_n(1'b1),
    .own_mac(OWN_MAC), .peer_mac(PEER_MAC), .own_ip(OWN_IP), .peer_ip(PEER_IP), .vdif_port(16'h3000),
    .station_id(16'h4142), .peer_station(16'h4243), .vdif_epoch(6'd42),
    .chan0_valid(chan_valid), .chan0_word, .chan0_band_valid, .chan0_sample_in_second(chan_sample_in_second),
    .chan0_second(chan_second),
    .chan1_valid(chan_valid), .chan1_word, .chan1_band_valid, .chan1_sample_in_second(chan_sample_in_second),
    .chan1_second(chan_second),
    .pcal0_rd_addr, .pcal0_rd_data, .pcal0_second(pcal_second), .pcal0_ready(pcal_ready), .pcal0_invalid(1'b0),
    .pcal1_rd_addr, .pcal1_rd_data, .pcal1_second(pcal_second), .pcal1_ready(pcal_ready), .pcal1_invalid(1'b0),
    .tb_running, .feed_frame, .rw_abort,
    .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done, .ft_write, .ft_band, .ft_slot, .ft_frame,
    .rpcal_rd_addr, .rpcal_rd_data, .rpcal_present, .rpcal_valid, .rpcal_second0, .rpcal_second1,
    .frame_bad_fcs, .frame_other, .frame_late, .frame_early, .frame_duplicate,
    .link_up, .link_speed, .link_full_duplex, .counter_index, .counter_value,
    .mdio_start(1'b0), .mdio_write(1'b0), .mdio_phy_address(5'd0), .mdio_register(5'd0), .mdio_write_data(16'd0),
    .mdio_read_data, .mdio_busy, .phy_reset(1'b0), .phy_interrupt
  );

  // vectors
  string folder;
  logic [31:0] rx_stream [200000];
  logic [95:0] ring_expected [8192];
  logic [39:0] table_expected [256];
  logic [31:0] counters_expected [24];
  logic [31:0] rpcal_expected [512];
  logic [31:0] rpcal_meta [2];
  logic [66:0] chan_stream [8192];
  logic [31:0] pcal_bins [256];
  logic [11:0] tx_expected [40000];
  logic [11:0] arp_expected [1024];
  int rx_count;
  int ring_count;
  int table_count;
  int tx_count;
  int arp_count;
  logic [31:0] tx_meta [4];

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
      folder = "build/eth/vdif";
    rx_count = lines({folder, "/rx_stream.hex"});
    ring_count = lines({folder, "/ring_expected.hex"});
    table_count = lines({folder, "/table_expected.hex"});
    tx_count = lines({folder, "/tx_expected.hex"});
    arp_count = lines({folder, "/arp_expected.hex"});
    $readmemh({folder, "/rx_stream.hex"}, rx_stream);
    $readmemh({folder, "/ring_expected.hex"}, ring_expected);
    $readmemh({folder, "/table_expected.hex"}, table_expected);
    $readmemh({folder, "/counters_expected.hex"}, counters_expected);
    $readmemh({folder, "/rpcal_expected.hex"}, rpcal_expected);
    $readmemh({folder, "/rpcal_meta.hex"}, rpcal_meta);
    $readmemh({folder, "/chan_stream.hex"}, chan_stream);
    $readmemh({folder, "/pcal_bins.hex"}, pcal_bins);
    $readmemh({folder, "/tx_expected.hex"}, tx_expected);
    $readmemh({folder, "/arp_expected.hex"}, arp_expected);
    $readmemh({folder, "/tx_meta.hex"}, tx_meta);
  end

  // receive side: the phy drives each nibble 2 ns ahead of its rxc edge
  localparam real RX_QUARTER = 2.0005;
  bit rx_done = 1'b0;
  bit tx_reset_request = 1'b0;
  int tx_reset_cycles = 0;
  int tx_resets = 0;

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
  int done_latency = 12;
  int abort_length = 0;
  int stall_length = 0;
  int checkpoint_writes = 0;

  task automatic proc_reset();
    proc_rst = 1'b1;
    repeat (proc_reset_length) @(negedge proc_clk);
    proc_rst = 1'b0;
  endtask

  initial begin : receive_driver
    logic [31:0] word;
    #1;
    repeat (20) rx_byte(1'b0, 1'b0, 8'h0D);
    rx_rst = 1'b0;
    #1;
    for (int i = 0; i < rx_count; i++) begin
      word = rx_stream[i];
      case (word[31:28])
        4'd0: rx_byte(1'b0, 1'b0, {4'h0, word[3:0]});
        4'd1: rx_byte(1'b1, 1'b0, word[7:0]);
        4'd2: rx_byte(1'b1, 1'b1, word[7:0]);
        4'd3: begin
          @(negedge proc_clk);
          feed_frame = {5'd0, word[26:0]};
          tb_running = word[27];
        end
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
          // clock loss resets the domain until the clock has run again
          rx_rst = 1'b1;
          #(8.0 * word[15:0]);
          repeat (4) rx_byte(1'b0, 1'b0, 8'h0D);
          rx_rst = 1'b0;
        end
        4'd7: begin
          tx_reset_cycles = word[15:0];
          tx_reset_request = 1'b1;
        end
        4'd8: stored_ends.push_back($realtime);
        4'd10: begin
          abort_length = word[15:0];
          fork
            sram_abort();
          join_none
        end
        4'd11: done_latency = word[15:0];
        4'd12: begin
          stall_length = word[15:0];
          fork
            sram_stall();
          join_none
        end
        4'd9: begin
          checkpoint_writes = word[27:0];
          fork
            checkpoint();
          join_none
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
    check(known({rw_valid, ft_write, frame_bad_fcs, frame_other, frame_late, frame_early, frame_duplicate,
                       rpcal_present, link_up, mdc, mdio_busy, phy_rst_n, pcal0_rd_addr, pcal1_rd_addr}),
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
        tx_resets++;
        eth_tx_rst <= 1'b1;
        repeat (tx_reset_cycles) @(posedge eth_tx_clk);
        eth_tx_rst <= 1'b0;
      end
    end
  end

  // every table write must follow the last fcs byte of its frame within 700 proc cycles
  real stored_ends [$];
  real latency;
  real worst_latency = 0.0;

  always @(posedge proc_clk)
    if (ft_write && stored_ends.size() != 0) begin
      latency = ($realtime - stored_ends.pop_front()) / 12.5;
      if (latency > worst_latency)
        worst_latency = latency;
      if (done_latency <= 100)
        check(latency <= 700.0, $sformatf("table write %0.0f cycles after the frame", latency));
    end

  // sram model: random ready, rw_done in order after a fixed latency; a crossing reset refuses writes and
  // loses the rw_done of words in flight
  int ring_index = 0;
  int words_cut = 0;
  int table_index = 0;
  int done_queue [$];
  int cycle = 0;
  logic ready_draw = 1'b0;

  // ready falls in the first cycle of rw_abort, as the controller's does; a stall holds it low with
  // the crossing up, as a full queue does
  logic stalled = 1'b0;

  assign rw_ready = ready_draw && !rw_abort && !stalled;

  task automatic sram_abort();
    @(negedge proc_clk);
    rw_abort = 1'b1;
    repeat (abort_length) @(negedge proc_clk);
    rw_abort = 1'b0;
  endtask

  task automatic sram_stall();
    @(negedge proc_clk);
    stalled = 1'b1;
    repeat (stall_length) @(negedge proc_clk);
    stalled = 1'b0;
  endtask

  // frame of a ring word from its slot and tag, modulo 128 ring lengths
  localparam int SLOTS = REMOTE_RING_SAMPLES / 256;
  localparam int TAG_FRAMES = 128 * SLOTS;

  function automatic int ring_frame(input logic [20:0] address, input logic [6:0] tag);
    int offset;
    offset = (int'(address) - LOCAL_RING_WORDS) % (REMOTE_RING_SAMPLES / 2);
    return int'(tag) * SLOTS + offset / 128;
  endfunction

  // frame F must lie ahead of feed_frame as the receive path saw it, two cycles earlier
  function automatic bit ahead_of_feed(input int frame, input logic [31:0] feed);
    int lead;
    lead = (frame - int'(feed % TAG_FRAMES) + TAG_FRAMES) % TAG_FRAMES;
    return lead >= 1 && lead < SLOTS;
  endfunction

  // the entry follows the receive path's decision by one more cycle
  logic [31:0] feed_last = '0;
  logic [31:0] feed_before = '0;
  logic [31:0] feed_before_entry = '0;

  always @(posedge proc_clk) begin
    feed_last <= feed_frame;
    feed_before <= feed_last;
    feed_before_entry <= feed_before;
  end

  always @(posedge proc_clk) begin
    cycle <= cycle + 1;
    ready_draw <= ($urandom % 10) < 7;
    rw_done <= 1'b0;
    if (rw_abort)
      done_queue.delete();
    if (rw_valid && rw_ready) begin
      check(ahead_of_feed(ring_frame(rw_addr, rw_data[71:65]), feed_before),
            $sformatf("ring write to %h of frame %0d with feed_frame at %0d", rw_addr,
                      ring_frame(rw_addr, rw_data[71:65]), feed_before));
      // words of a cut frame after the cut are never written
      while (ring_index < ring_count && ring_expected[ring_index][95]
             && {3'b000, rw_addr, rw_data} != {3'b000, ring_expected[ring_index][92:0]}) begin
        ring_index = ring_index + 1;
        words_cut++;
      end
      if (ring_index < ring_count)
        check({rw_addr, rw_data} == ring_expected[ring_index][92:0],
              $sformatf("ring write %0d: %h %h, expected %h", ring_index, rw_addr, rw_data, ring_expected[ring_index]));
      else
        check(1'b0, "ring write beyond the expected list");
      ring_index = ring_index + 1;
      done_queue.push_back(cycle + done_latency);
    end
    if (done_queue.size() != 0 && done_queue[0] <= cycle && !rw_abort) begin
      void'(done_queue.pop_front());
      rw_done <= 1'b1;
    end
    if (ft_write) begin
      check(ahead_of_feed(int'(ft_frame % 31'(TAG_FRAMES)), feed_before_entry),
            $sformatf("table entry of frame %0d with feed_frame at %0d", ft_frame, feed_before_entry));
      if (table_index < table_count)
        check({ft_band, ft_slot, ft_frame} == table_expected[table_index],
              $sformatf("table write %0d: %0d %0d %0d", table_index, ft_band, ft_slot, ft_frame));
      else
        check(1'b0, "table write beyond the expected list");
      table_index <= table_index + 1;
    end
  end

  // channel words of both bands, one sample time every ten cycles, and the phase-cal port
  bit chan_done = 1'b0;
  logic [31:0] pcal_stage0;
  logic [31:0] pcal_stage1;

  always @(posedge proc_clk) begin
    pcal_stage0 <= pcal_bins[{1'b0, pcal0_rd_addr}];
    pcal_stage1 <= pcal_bins[{1'b1, pcal1_rd_addr}];
    pcal0_rd_data <= pcal_stage0;
    pcal1_rd_data <= pcal_stage1;
  end

  int finished_second = 0;

  task automatic pcal_pulse();
    repeat (60) @(negedge proc_clk);
    pcal_second = 30'(finished_second);
    pcal_ready = 1'b1;
    @(negedge proc_clk);
    pcal_ready = 1'b0;
  endtask

  initial begin : channel_driver
    int index;
    repeat (400) @(posedge proc_clk);
    index = tx_meta[0];
    for (int k = 0; k < tx_meta[2]; k++) begin
      @(negedge proc_clk);
      chan_valid = !chan_stream[k][66];
      chan0_word = chan_stream[k][31:0];
      chan1_word = chan_stream[k][63:32];
      chan0_band_valid = chan_stream[k][64];
      chan1_band_valid = chan_stream[k][65];
      chan_sample_in_second = 23'(index % SAMPLES_PER_SECOND);
      chan_second = 30'(tx_meta[1] + index / SAMPLES_PER_SECOND);
      @(negedge proc_clk);
      chan_valid = 1'b0;
      if (index % SAMPLES_PER_SECOND == SAMPLES_PER_SECOND - 1) begin
        finished_second = tx_meta[1] + index / SAMPLES_PER_SECOND;
        fork
          pcal_pulse();
        join_none
      end
      repeat (8) @(posedge proc_clk);
      // a transmit reset while both bands hold a finished frame
      if (k == 256 * 8 + 255) begin
        tx_reset_cycles = 40;
        tx_reset_request = 1'b1;
      end
      index++;
    end
    chan_done = 1'b1;
  end

  // transmit monitor on the rgmii pins, sampled on txc
  logic [7:0] tx_frame [$];
  logic [7:0] body [$];
  logic [3:0] low_nibble;
  logic tx_en_seen;
  int idle_bytes = 100;
  int tx_index = 0;
  int tx_position = 0;
  int arp_position = 0;
  int frames_seen = 0;
  int frames_matched = 0;
  int frames_skipped = 0;
  int arp_matched = 0;
  int reset_seen = 0;

  always @(posedge rgmii_txc) begin
    low_nibble <= rgmii_txd;
    tx_en_seen <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    if (!eth_tx_rst) begin
      if (tx_en_seen) begin
        check(rgmii_tx_ctl, "tx error signalled");
        if (tx_frame.size() == 0)
          check(idle_bytes >= 12, $sformatf("inter-frame gap of %0d bytes", idle_bytes));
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

  function automatic bit masked(input int position);
    return position == 18 || position == 19 || position == 24 || position == 25 || position >= 1098;
  endfunction

  // ids and checksums restart after a transmit reset, so they are checked for consistency and masked in the compare
  task automatic frame_done();
    logic [31:0] crc;
    logic [19:0] sum;
    int start;
    bit match;
    frames_seen++;
    check(tx_frame.size() > 8, "short transmit frame");
    for (int i = 0; i < 7; i++)
      check(tx_frame[i] == 8'h55, "preamble");
    check(tx_frame[7] == 8'hD5, "start of frame delimiter");
    body.delete();
    for (int i = 8; i < tx_frame.size(); i++)
      body.push_back(tx_frame[i]);
    crc = '1;
    foreach (body[i])
      crc = crc32_byte(crc, body[i]);
    check(crc == CRC_RESIDUE, "transmit fcs");
    if (body.size() >= 16 && body[12] == 8'h08 && body[13] == 8'h06) begin
      match = 1'b1;
      for (int i = 0; i < 60; i++)
        match &= arp_position + i < arp_count && arp_expected[arp_position + i][7:0] == body[i];
      check(match && arp_expected[arp_position][8], "arp reply matches the model");
      arp_position += 64;
      arp_matched++;
      return;
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += {body[i], body[i + 1]};
    sum = sum[15:0] + sum[19:16];
    check(sum[15:0] == 16'hFFFF, "ip header checksum");
    // find the expected frame, skipping only frames lost to a reset
    forever begin
      if (tx_position >= tx_count || tx_expected[tx_position] == 12'hFFF) begin
        check(1'b0, $sformatf("transmit frame %0d beyond the expected list", frames_seen));
        return;
      end
      match = body.size() == 1102;
      for (int i = 0; i < 1102 && match; i++)
        if (!masked(i))
          match = tx_expected[tx_position + i][7:0] == body[i];
      if (match || reset_seen == 0)
        break;
      tx_position += 1102;
      frames_skipped++;
    end
    if (!match)
      for (int i = 0; i < body.size() && i < 1102; i++)
        if (!masked(i) && tx_expected[tx_position + i][7:0] != body[i]) begin
          $display("transmit frame %0d differs first at byte %0d: %h, expected %h", frames_seen, i, body[i],
                   tx_expected[tx_position + i][7:0]);
          break;
        end
    check(match, $sformatf("transmit frame %0d matches the model", frames_seen));
    if (match) begin
      frames_matched++;
      reset_seen = 0;
    end
    tx_position += 1102;
  endtask

  always @(posedge eth_tx_rst or posedge proc_rst)
    reset_seen++;

  task automatic check_counters(input int first);
    for (int i = 0; i < 12; i++) begin
      @(negedge proc_clk);
      counter_index = 4'(i);
      repeat (2) @(posedge proc_clk);
      check(counter_value == counters_expected[first + i],
            $sformatf("counter %0d is %0d, expected %0d", i, counter_value, counters_expected[first + i]));
    end
  endtask

  // state before the proc reset
  task automatic checkpoint();
    check(ring_index == checkpoint_writes,
          $sformatf("ring writes %0d of %0d at the checkpoint", ring_index, checkpoint_writes));
    check_counters(0);
    check(rpcal_present == 2'b11, "both phase-cal entries present");
    check({rpcal_valid[0], rpcal_second0} == {rpcal_meta[0][30], rpcal_meta[0][29:0]}, "phase-cal entry 0 second");
    check({rpcal_valid[1], rpcal_second1} == {rpcal_meta[1][30], rpcal_meta[1][29:0]}, "phase-cal entry 1 second");
    for (int i = 0; i < 512; i++) begin
      @(negedge proc_clk);
      rpcal_rd_addr = 9'(i);
      repeat (2) @(posedge proc_clk);
      check(rpcal_rd_data == rpcal_expected[i], $sformatf("phase-cal word %0d", i));
    end
  endtask

  // finish
  initial begin
    wait (rx_done && chan_done);
    #60us;
    check(ring_index == ring_count, $sformatf("ring writes %0d of %0d", ring_index, ring_count));
    check(table_index == table_count, $sformatf("table writes %0d of %0d", table_index, table_count));
    check_counters(12);
    check(rpcal_present == 2'b00, "phase-cal store cleared by the proc reset");
    check(link_up && link_speed == 2'b10 && link_full_duplex, "link status decoded");
    $display("longest frame to table write: %0.0f proc cycles, %0d words of cut frames not written", worst_latency,
             words_cut);
    check(arp_matched == 1, $sformatf("%0d arp replies", arp_matched));
    check(frames_matched + frames_skipped == tx_meta[3], $sformatf("transmit frames %0d matched, %0d lost to resets, %0d expected",
                                                                   frames_matched, frames_skipped, tx_meta[3]));
    check(frames_skipped <= 4 * tx_resets, "frames lost only around a reset");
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
