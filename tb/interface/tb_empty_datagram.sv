`timescale 1ns / 1ps

module tb_empty_datagram;

  `include "port1_bench.svh"

  localparam int FRAMES_PER_SECOND = 100;
  localparam int LOCAL_RING_WORDS = 15872;
  localparam int REMOTE_RING_SAMPLES = 4096;
  localparam int SLOTS = REMOTE_RING_SAMPLES / 256;
  localparam logic [47:0] OWN_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] PEER_MAC = 48'h02_00_00_00_00_02;
  localparam logic [31:0] OWN_IP = 32'h0A_00_00_01;
  localparam logic [31:0] PEER_IP = 32'h0A_00_00_02;
  localparam logic [15:0] VDIF_PORT = 16'd10001;
  localparam logic [15:0] PEER_STATION = 16'h4243;
  localparam logic [29:0] SECOND = 30'd1000;
  localparam int FEED_NUMBER = 10;
  localparam logic [31:0] FEED_FRAME = 32'(SECOND) * FRAMES_PER_SECOND + FEED_NUMBER;

  // port 0 with its own receive clock and reset
  logic       eth0_rxc = 1'b0;
  logic [3:0] eth0_rxd = '0;
  logic       eth0_rx_ctl = 1'b0;
  logic       eth0_rx_rst;
  logic       port0_rst;

  reset_fanout port0_copy (.clk(proc_clk), .async_rst(proc_async_rst), .rst_in(proc_rst_root), .rst_out(port0_rst));
  reset_sync eth0_rx_reset (.clk(eth0_rxc), .async_rst(por || host_reset[3]), .rst(eth0_rx_rst));

  logic        tb_running = 1'b0;
  logic        rw_valid;
  logic        rw_ready;
  logic [20:0] rw_addr;
  logic [71:0] rw_data;
  logic        rw_done = 1'b0;
  logic        ft_write;
  logic        ft_band;
  logic [7:0]  ft_slot;
  logic [30:0] ft_frame;
  logic        frame_bad_fcs;
  logic        frame_other;
  logic [3:0]  port0_counter_index = '0;
  logic [31:0] port0_counter_value;
  logic        port0_link_up;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_port0 #(
    .FRAMES_PER_SECOND(FRAMES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES), .MDIO_HALF_PERIOD(4), .PHY_WAIT(4_000_000)
  ) port0 (
    .proc_clk, .proc_rst(port0_rst), .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk(eth0_rxc), .rx_rst(eth0_rx_rst),
    .rgmii_txc(), .rgmii_tx_ctl(), .rgmii_txd(), .rgmii_rx_ctl(eth0_rx_ctl), .rgmii_rxd(eth0_rxd),
    .mdc(), .mdio(), .phy_rst_n(), .phy_int_n(1'b1),
    .own_mac(OWN_MAC), .peer_mac(PEER_MAC), .own_ip(OWN_IP), .peer_ip(PEER_IP), .vdif_port(VDIF_PORT),
    .station_id(16'h4142), .peer_station(PEER_STATION), .vdif_epoch(6'd42),
    .chan0_valid(1'b0), .chan0_word('0), .chan0_band_valid(1'b0), .chan0_sample_in_second('0), .chan0_second('0),
    .chan1_valid(1'b0), .chan1_word('0), .chan1_band_valid(1'b0), .chan1_sample_in_second('0), .chan1_second('0),
    .pcal0_rd_addr(), .pcal0_rd_data('0), .pcal0_second('0), .pcal0_ready(1'b0), .pcal0_invalid(1'b0),
    .pcal1_rd_addr(), .pcal1_rd_data('0), .pcal1_second('0), .pcal1_ready(1'b0), .pcal1_invalid(1'b0),
    .tb_running, .feed_frame(FEED_FRAME), .rw_abort(1'b0),
    .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done, .ft_write, .ft_band, .ft_slot, .ft_frame,
    .rpcal_rd_addr('0), .rpcal_rd_data(), .rpcal_present(), .rpcal_valid(), .rpcal_second0(), .rpcal_second1(),
    .frame_bad_fcs, .frame_other, .frame_late(), .frame_early(), .frame_duplicate(),
    .link_up(port0_link_up), .link_speed(), .link_full_duplex(), .counter_index(port0_counter_index),
    .counter_value(port0_counter_value),
    .mdio_start(1'b0), .mdio_write(1'b0), .mdio_phy_address(5'd0), .mdio_register(5'd0), .mdio_write_data(16'd0),
    .mdio_read_data(), .mdio_busy(), .phy_reset(1'b0), .phy_interrupt(), .phy_setup_failed()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial begin : port0_line
    logic [9:0] entry;
    #2.1;
    forever begin
      entry = line0.size() != 0 ? line0.pop_front() : 10'h0DD;
      eth0_rxd = entry[3:0];
      eth0_rx_ctl = entry[8];
      #(RX_QUARTER);
      eth0_rxc = 1'b1;
      #(RX_QUARTER);
      eth0_rxd = entry[7:4];
      #(RX_QUARTER);
      eth0_rxc = 1'b0;
      #(RX_QUARTER);
      if (entry[9]) commit0.push_back($realtime);
    end
  end

  // Remote ring writes and table entries expected in order. The SRAM takes a write in seven cycles
  // of ten and returns rw_done twelve cycles later.
  logic [92:0] ring_expected [$];
  logic [39:0] table_expected [$];
  int          table_commit [$];
  int          ring_writes = 0;
  int          ring_wrong = 0;
  int          frames_queued = 0;
  int          done_at [$];
  logic        ready_draw = 1'b0;

  assign rw_ready = ready_draw;

  always @(posedge proc_clk) begin
    ready_draw <= ($urandom % 10) < 7;
    rw_done <= 1'b0;
    if (rw_valid && rw_ready) begin
      if (ring_expected.size() == 0) begin
        ring_wrong++;
        check(1'b0, $sformatf("ring write to %h beyond the frames stored", rw_addr));
      end else begin
        if ({rw_addr, rw_data} != ring_expected[0]) begin
          ring_wrong++;
          if (ring_wrong <= 4)
            $display("  ring write %0d: %h %h, %h expected", ring_writes, rw_addr, rw_data, ring_expected[0]);
        end
        void'(ring_expected.pop_front());
      end
      ring_writes++;
      done_at.push_back(count + 12);
    end
    if (done_at.size() != 0 && done_at[0] <= count) begin
      void'(done_at.pop_front());
      rw_done <= 1'b1;
    end
    if (ft_write) begin
      if (table_expected.size() == 0)
        check(1'b0, $sformatf("table entry of frame %0d beyond the frames stored", ft_frame));
      else begin : entry
        realtime latency;
        check({ft_band, ft_slot, ft_frame} == table_expected[0],
              $sformatf("table entry band %0d slot %0d frame %0d, %h expected", ft_band, ft_slot, ft_frame,
                        table_expected[0]));
        latency = ($realtime - commit0[table_commit[0]]) / 12.5;
        check(latency <= 700.0, $sformatf("table entry %0.0f cycles after the last FCS byte of its frame", latency));
        void'(table_expected.pop_front());
        void'(table_commit.pop_front());
      end
    end
  end

  // A data frame of band 0 inside the window, with its 128 ring words and its entry expected. Frame
  // F = second * FRAMES_PER_SECOND + number goes to slot F mod S with tag (F / S) mod 128.
  task automatic queue_data_frame(input int number, input int gap);
    logic [31:0] words [264];
    logic [31:0] frame_index;
    logic [20:0] base;
    frame_index = 32'(SECOND) * FRAMES_PER_SECOND + 32'(number);
    words[0] = {2'b00, SECOND};
    words[1] = {2'b00, 6'd42, 24'(number)};
    words[2] = {3'd0, 5'd3, 24'd132};
    words[3] = {1'b1, 5'd1, 10'd0, PEER_STATION};
    for (int i = 4; i < 8; i++) words[i] = '0;
    for (int i = 8; i < 264; i++) words[i] = $urandom;
    payload_length = 0;
    for (int i = 0; i < 264; i++) put_payload_word(words[i]);
    build_udp(OWN_MAC, PEER_MAC, PEER_IP, OWN_IP, VDIF_PORT, VDIF_PORT, 16'(frames_queued), 16'd1064);
    queue_frame(0, gap);
    base = 21'(LOCAL_RING_WORDS) + 21'((frame_index % SLOTS) * 128);
    for (int j = 0; j < 128; j++)
      ring_expected.push_back({base + 21'(j), 7'((frame_index / SLOTS) % 128), 1'b1, words[9 + 2 * j], words[8 + 2 * j]});
    table_expected.push_back({1'b0, 8'(frame_index % SLOTS), frame_index[30:0]});
    table_commit.push_back(frames_queued);
    frames_queued++;
  endtask

  // a short datagram to vdif_port on port 0 or to ctrl_port on port 1, its payload as long as its UDP length says
  task automatic queue_short_datagram(input int port, input logic [15:0] udp_length, input int gap);
    payload_length = 0;
    for (int i = 8; i < udp_length; i++) begin
      payload[payload_length] = 8'(i);
      payload_length++;
    end
    if (port == 0) begin
      build_udp(OWN_MAC, PEER_MAC, PEER_IP, OWN_IP, VDIF_PORT, VDIF_PORT, 16'(frames_queued), udp_length);
      frames_queued++;
    end else
      build_udp(CTRL_MAC, HOST_MAC, HOST_IP, CTRL_IP, HOST_PORT, CTRL_PORT, 16'(command_identification), udp_length);
    queue_frame(port, gap);
  endtask

  task automatic read_port0_counter(input logic [3:0] index, output logic [31:0] value);
    @(negedge proc_clk);
    port0_counter_index = index;
    repeat (2) @(negedge proc_clk);
    value = port0_counter_value;
  endtask

  task automatic wait_line0();
    for (int i = 0; i < 100_000 && line0.size() != 0; i++) @(negedge proc_clk);
    repeat (1500) @(negedge proc_clk);
  endtask

  task automatic port0_cases();
    logic [31:0] other_before;
    logic [31:0] other_after;
    logic [31:0] stored_before;
    logic [31:0] stored_after;
    logic [31:0] bad_fcs;
    int          writes_before;

    // a data frame alone
    read_port0_counter(4'd8, stored_before);
    queue_data_frame(FEED_NUMBER + 1, 200);
    wait_line0();
    read_port0_counter(4'd8, stored_after);
    check(stored_after == stored_before + 1, $sformatf("data frame alone: stored frames of band 0 %0d, %0d expected",
                                                       stored_after, stored_before + 1));
    check(ring_expected.size() == 0 && table_expected.size() == 0, "data frame alone: ring words and table entry");

    // an empty datagram back to back with a data frame
    read_port0_counter(4'd1, other_before);
    writes_before = ring_writes;
    queue_short_datagram(0, 16'd8, 12);
    queue_data_frame(FEED_NUMBER + 2, 200);
    wait_line0();
    read_port0_counter(4'd1, other_after);
    read_port0_counter(4'd8, stored_after);
    check(other_after == other_before + 1, $sformatf("empty datagram then data frame: frames_other up by %0d, 1 expected",
                                                     other_after - other_before));
    check(stored_after == stored_before + 2, $sformatf("empty datagram then data frame: %0d stored frames, %0d expected",
                                                       stored_after, stored_before + 2));
    check(ring_writes - writes_before == 128 && ring_expected.size() == 0,
          $sformatf("empty datagram then data frame: %0d ring words written, 128 expected", ring_writes - writes_before));
    check(table_expected.size() == 0, "empty datagram then data frame: table entry written");

    // 60 datagrams alternating 64 bytes (UDP length 8) and 76 bytes (UDP length 38) at the least gap
    read_port0_counter(4'd1, other_before);
    for (int i = 0; i < 60; i++) queue_short_datagram(0, i % 2 == 0 ? 16'd8 : 16'd38, 12);
    wait_line0();
    read_port0_counter(4'd1, other_after);
    check(other_after == other_before + 60, $sformatf("60 short datagrams: frames_other up by %0d, 60 expected",
                                                      other_after - other_before));

    // the receive path takes the next data frame as usual
    writes_before = ring_writes;
    queue_data_frame(FEED_NUMBER + 3, 200);
    wait_line0();
    read_port0_counter(4'd8, stored_after);
    check(stored_after == stored_before + 3, "data frame after the short datagrams stored");
    check(ring_writes - writes_before == 128 && ring_expected.size() == 0 && table_expected.size() == 0,
          $sformatf("data frame after the short datagrams: %0d ring words written, 128 expected", ring_writes - writes_before));

    read_port0_counter(4'd0, bad_fcs);
    check(bad_fcs == 0, $sformatf("frames_bad_fcs %0d", bad_fcs));
    check(ring_wrong == 0, $sformatf("%0d ring words differ from the frames sent", ring_wrong));
  endtask

  // port 1: reads of the port's counters and the command counters
  localparam int COUNTER_READS = 9;

  logic [11:0] counter_address [COUNTER_READS] = '{A_ETH1_COUNTER + 12'd0, A_ETH1_COUNTER + 12'd1, A_ETH1_COUNTER + 12'd4,
                                                  A_ETH1_COUNTER + 12'd5, A_ETH1_COUNTER + 12'd6, A_CMD_EXECUTED,
                                                  A_CMD_REPEATED, A_CMD_DROPPED, A_CMD_BAD};
  string       counter_name [COUNTER_READS] = '{"frames with a bad FCS", "frames over 1,522 bytes",
                                               "frames for another address or port", "malformed IPv4 or UDP headers",
                                               "datagrams delivered", "cmd_executed", "cmd_repeated", "cmd_dropped",
                                               "cmd_bad"};

  int          counter_increase [COUNTER_READS] = '{0, 0, 0, 0, 2, 2, 0, 0, 0};
  logic [31:0] counter_reading [COUNTER_READS];
  logic [31:0] counter_before [COUNTER_READS];

  task automatic read_counters(input logic [31:0] sequence_number);
    int index;
    begin_command(sequence_number);
    for (int i = 0; i < COUNTER_READS; i++) op_read(counter_address[i]);
    index = wire_frames;
    queue_command();
    await_response(index, 20_000, index);
    check(index >= 0, $sformatf("response to the counter read %0d", sequence_number));
    if (index < 0) return;
    check(wire_whole[index % WIRE_FRAMES] && wire_word(index, 0) == sequence_number
          && wire_word(index, 1) == COUNTER_READS, $sformatf("counter read %0d answered", sequence_number));
    for (int i = 0; i < COUNTER_READS; i++) begin
      check(wire_word(index, 2 + 2 * i) == {16'd1, OP_READ, 4'd0, STATUS_OK}, "counter read status");
      counter_reading[i] = wire_word(index, 3 + 2 * i);
    end
  endtask

  task automatic port1_cases();
    int first;
    int index;

    read_counters(32'h0000_0E01);
    for (int i = 0; i < COUNTER_READS; i++) counter_before[i] = counter_reading[i];

    // an empty datagram back to back with a command, which must get its own response
    first = wire_frames;
    queue_short_datagram(1, 16'd8, 12);
    begin_command(32'h0000_0E02);
    op_write(A_SCRATCH, 32'h5A5A_1234);
    op_read(A_SCRATCH);
    queue_command();
    await_response(first, 20_000, index);
    check(index >= 0, "empty datagram then command: response");
    if (index >= 0) begin
      expected[0] = 32'h0000_0E02;
      expected[1] = 32'd2;
      expected[2] = {16'd1, OP_WRITE, 4'd0, STATUS_OK};
      expected[3] = {16'd1, OP_READ, 4'd0, STATUS_OK};
      expected[4] = 32'h5A5A_1234;
      expected_words = 5;
      check_response(index, "empty datagram then command");
    end
    repeat (2000) @(negedge proc_clk);
    check(wire_frames - first == 1, $sformatf("empty datagram then command: %0d frames sent, the response alone expected",
                                              wire_frames - first));

    // the counters see the command and the first read, and nothing of the empty datagram
    read_counters(32'h0000_0E03);
    for (int i = 0; i < COUNTER_READS; i++)
      check(counter_reading[i] - counter_before[i] == 32'(counter_increase[i]),
            $sformatf("port 1 %s up by %0d, %0d expected", counter_name[i], counter_reading[i] - counter_before[i],
                      counter_increase[i]));
  endtask

  initial begin
    power_up();
    @(negedge proc_clk);
    tb_running = 1'b1;
    repeat (100) @(negedge proc_clk);
    check(port0_link_up && link_up[1], "both ports report their link");
    port0_cases();
    port1_cases();
    check(stray_errors == 0, $sformatf("%0d TX_ER outside a frame on port 1", stray_errors));
    if (failed == 0) $display("PASS tb_empty_datagram");
    else $display("FAIL tb_empty_datagram");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_empty_datagram failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_empty_datagram time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_empty_datagram timed out");
  end

endmodule
