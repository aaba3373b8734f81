`timescale 1ns / 1ps

// frames as the transmit FIFO takes them: kind (0 datagram or data frame, 1 ARP reply), destination
// MAC and IP address, VDIF thread and the cycle of the commit
module arp_capture (
  input  logic        clk,
  input  logic        fifo_wr_en,
  input  logic [8:0]  fifo_wr_offset,
  input  logic [34:0] fifo_wr_data,
  input  logic        fifo_commit
);

  logic [31:0] words [512];
  int          count = 0;
  int          cycle = 0;
  bit          arp [256];
  logic [47:0] mac [256];
  logic [31:0] ip [256];
  int          thread [256];
  int          committed [256];

  function automatic logic [31:0] swapped(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_wr_en) words[fifo_wr_offset] = fifo_wr_data[31:0];
    if (fifo_commit) begin
      arp[count] = words[3][31:24] == 8'h06;
      mac[count] = {words[0][23:16], words[0][31:24], swapped(words[1])};
      ip[count] = swapped(arp[count] ? words[10] : words[8]);
      thread[count] = int'(words[14][25:16]);
      committed[count] = cycle;
      count = count + 1;
    end
  end

endmodule

module tb_arp;

  import eth_pkg::*;

  localparam logic [47:0] OWN_MAC = 48'h02_00_00_00_00_A1;
  localparam logic [31:0] OWN_IP = 32'h0A_00_00_A1;
  localparam logic [47:0] PEER_MAC = 48'h02_00_00_00_00_B2;
  localparam logic [31:0] PEER_IP = 32'h0A_00_00_B2;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_C3;
  localparam logic [31:0] HOST_IP = 32'h0A_00_00_C3;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  int count = 0;

  always @(posedge clk) count <= count + 1;

  // requester n asks with MAC 02:00:00:00:10:n and IP 10.0.16.n
  function automatic logic [47:0] requester_mac(input int n);
    return 48'h02_00_00_00_10_00 | 48'(n);
  endfunction

  function automatic logic [31:0] requester_ip(input int n);
    return 32'h0A_00_10_00 | 32'(n);
  endfunction

  // port 1 transmitter
  logic        tx_valid = 1'b0;
  logic [7:0]  tx_data = '0;
  logic        tx_last = 1'b0;
  logic        tx_ready;
  logic        arp_request [2] = '{1'b0, 1'b0};
  logic [47:0] arp_mac [2];
  logic [31:0] arp_ip [2];
  logic        udp_wr_en;
  logic [8:0]  udp_wr_offset;
  logic [34:0] udp_wr_data;
  logic        udp_commit;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_udp_tx #(.ADDR_WIDTH(9)) port1 (
    .clk, .rst, .own_mac(OWN_MAC), .own_ip(OWN_IP), .source_port(16'd50000),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort(1'b0),
    .tx_destination_mac(HOST_MAC), .tx_destination_ip(HOST_IP), .tx_destination_port(16'd40000),
    .arp_request(arp_request[1]), .arp_mac(arp_mac[1]), .arp_ip(arp_ip[1]),
    .fifo_ready(1'b1), .fifo_free_next(10'd512), .fifo_wr_en(udp_wr_en), .fifo_wr_offset(udp_wr_offset),
    .fifo_wr_data(udp_wr_data), .fifo_commit(udp_commit), .fifo_commit_words(),
    .sent_udp(), .sent_arp(), .truncated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  arp_capture capture1 (.clk, .fifo_wr_en(udp_wr_en), .fifo_wr_offset(udp_wr_offset), .fifo_wr_data(udp_wr_data),
                        .fifo_commit(udp_commit));

  // port 0 framer, with both bands fed a frame at a time
  logic        chan_valid [2] = '{1'b0, 1'b0};
  logic [22:0] chan_index [2] = '{23'd0, 23'd0};
  logic        vdif_wr_en;
  logic [8:0]  vdif_wr_offset;
  logic [34:0] vdif_wr_data;
  logic        vdif_commit;

  /* verilator lint_off PINCONNECTEMPTY */
  vdif_framer #(.ADDR_WIDTH(9)) port0 (
    .clk, .rst, .station_id(16'h5151), .vdif_epoch(6'd50), .own_mac(OWN_MAC), .peer_mac(PEER_MAC), .own_ip(OWN_IP),
    .peer_ip(PEER_IP), .vdif_port(16'd10001),
    .chan0_valid(chan_valid[0]), .chan0_word({9'd0, chan_index[0]}), .chan0_band_valid(1'b1),
    .chan0_sample_in_second(chan_index[0]), .chan0_second(30'd1000),
    .chan1_valid(chan_valid[1]), .chan1_word({9'd1, chan_index[1]}), .chan1_band_valid(1'b1),
    .chan1_sample_in_second(chan_index[1]), .chan1_second(30'd1000),
    .pcal0_rd_addr(), .pcal0_rd_data('0), .pcal0_second('0), .pcal0_ready(1'b0), .pcal0_invalid(1'b0),
    .pcal1_rd_addr(), .pcal1_rd_data('0), .pcal1_second('0), .pcal1_ready(1'b0), .pcal1_invalid(1'b0),
    .arp_request(arp_request[0]), .arp_mac(arp_mac[0]), .arp_ip(arp_ip[0]),
    .fifo_ready(1'b1), .fifo_free_next(10'd512), .fifo_wr_en(vdif_wr_en), .fifo_wr_offset(vdif_wr_offset),
    .fifo_wr_data(vdif_wr_data), .fifo_commit(vdif_commit), .fifo_commit_words(),
    .sent_data(), .sent_pcal(), .sent_arp(), .skipped()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  arp_capture capture0 (.clk, .fifo_wr_en(vdif_wr_en), .fifo_wr_offset(vdif_wr_offset), .fifo_wr_data(vdif_wr_data),
                        .fifo_commit(vdif_commit));

  // ARP requests as the receive parser delivers them, one cycle each with the sender's addresses,
  // at the cycles listed per port. Each port has its own parser, so two requests of one port
  // never arrive in the same cycle.
  int request_cycle [4] = '{-1, -1, -1, -1};
  int request_sender [4];

  task automatic schedule(input int port, input int first_cycle, input int first_sender, input int second_cycle,
                          input int second_sender);
    request_cycle[2 * port] = first_cycle;
    request_sender[2 * port] = first_sender;
    request_cycle[2 * port + 1] = second_cycle;
    request_sender[2 * port + 1] = second_sender;
  endtask

  always @(posedge clk) begin
    #1;
    for (int port = 0; port < 2; port++) begin
      arp_request[port] = 1'b0;
      for (int j = 2 * port; j < 2 * port + 2; j++)
        if (count == request_cycle[j]) begin
          arp_request[port] = 1'b1;
          arp_mac[port] = requester_mac(request_sender[j]);
          arp_ip[port] = requester_ip(request_sender[j]);
        end
    end
  end

  // port 1 datagram of a given length, offered from the next cycle on
  task automatic datagram(input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      tx_valid = 1'b1;
      tx_data = 8'(i);
      tx_last = i == length - 1;
      @(posedge clk);
      while (!tx_ready) @(posedge clk);
    end
    @(negedge clk);
    tx_valid = 1'b0;
    tx_last = 1'b0;
  endtask

  // a band frame of 256 channel words, one a cycle
  int frame_number [2] = '{0, 0};

  task automatic band_frame(input int band);
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      chan_valid[band] = 1'b1;
      chan_index[band] = 23'(256 * frame_number[band] + i);
    end
    @(negedge clk);
    chan_valid[band] = 1'b0;
    frame_number[band]++;
  endtask

  function automatic int frames(input int port);
    return port == 0 ? capture0.count : capture1.count;
  endfunction

  // replies sent on a port to requester n, and the place of the last among the port's frames
  function automatic bit reply_to(input int port, input int i, input int n);
    return (port == 0 ? capture0.arp[i] : capture1.arp[i])
           && (port == 0 ? capture0.mac[i] : capture1.mac[i]) == requester_mac(n)
           && (port == 0 ? capture0.ip[i] : capture1.ip[i]) == requester_ip(n);
  endfunction

  function automatic int replies(input int port, input int n);
    int found;
    found = 0;
    for (int i = 0; i < frames(port); i++) if (reply_to(port, i, n)) found++;
    return found;
  endfunction

  function automatic int reply_position(input int port, input int n);
    int position;
    position = -1;
    for (int i = 0; i < frames(port); i++) if (reply_to(port, i, n)) position = i;
    return position;
  endfunction

  // frame kinds of a port from position first on: d for a datagram or data frame, a for a reply
  function automatic string order(input int port, input int first);
    string text;
    text = "";
    for (int i = first; i < frames(port); i++)
      text = {text, (port == 0 ? capture0.arp[i] : capture1.arp[i]) ? "a" : "d"};
    return text;
  endfunction

  // One frame with a request that arrives while it is built, so the reply waits behind it, and
  // a second request at a given distance from the cycle in which that reply is committed.
  // Returns the commit cycle of the reply, counted from the start of the frame.
  task automatic held_reply(input int port, input int first_sender, input int second_sender, input int second_at,
                            output int reply_commit);
    int base;
    int earlier;
    string sent;
    @(negedge clk);
    base = count + 1;
    earlier = frames(port);
    schedule(port, base + (port == 1 ? 20 : 280), first_sender, second_sender < 0 ? -1 : base + second_at, second_sender);
    if (port == 1) datagram(200);
    else band_frame(0);
    repeat (400) @(negedge clk);
    schedule(port, -1, 0, -1, 0);
    reply_commit = frames(port) > earlier + 1 ? (port == 0 ? capture0.committed[earlier + 1]
                                                          : capture1.committed[earlier + 1]) - base : -1;
    sent = order(port, earlier);
    check(sent.substr(0, 1) == "da", $sformatf("port %0d: frame then reply, %s sent", port, sent));
  endtask

  int first;
  int position;
  int found;

  initial begin
    int calibrated;
    int reply_commit;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // port 1: two requests while a datagram is built, another datagram waiting behind them
    first = frames(1);
    schedule(1, count + 100, 1, count + 300, 2);
    datagram(600);
    datagram(100);
    repeat (40) @(negedge clk);
    check(order(1, first) == "dad", $sformatf("port 1: datagram, reply, datagram expected, %s sent", order(1, first)));
    found = replies(1, 1);
    position = reply_position(1, 1);
    check(found == 1 && position == first + 1, $sformatf("port 1: %0d replies to the first request, at %0d", found,
                                                           position - first));
    found = replies(1, 2);
    check(found == 0, $sformatf("port 1: %0d replies to a request that came while a reply was pending", found));

    // port 0: two requests while a band 0 frame is built, a band 1 frame waiting behind them
    first = frames(0);
    schedule(0, count + 300, 4, count + 400, 5);
    fork
      band_frame(0);
      begin
        repeat (260) @(negedge clk);
        band_frame(1);
      end
    join
    repeat (600) @(negedge clk);
    check(order(0, first) == "dad", $sformatf("port 0: data frame, reply, data frame expected, %s sent", order(0, first)));
    check(capture0.thread[first] == 0 && capture0.thread[first + 2] == 1, "port 0: band 0 frame, then band 1 frame");
    found = replies(0, 4);
    position = reply_position(0, 4);
    check(found == 1 && position == first + 1, $sformatf("port 0: %0d replies to the first request, at %0d", found,
                                                           position - first));
    found = replies(0, 5);
    check(found == 0, $sformatf("port 0: %0d replies to a request that came while a reply was pending", found));

    // a second request in each cycle around the commit of the held reply
    for (int port = 0; port < 2; port++) begin
      int answered_before;
      held_reply(port, 10 + port, -1, 0, calibrated);
      check(calibrated > 0, $sformatf("port %0d: held reply committed %0d cycles after its frame began", port, calibrated));
      answered_before = 0;
      for (int offset = -14; offset <= 3; offset++) begin
        int second;
        int answered;
        second = 100 + 40 * port + offset + 14;
        held_reply(port, 20 + 40 * port + offset + 14, second, calibrated + offset, reply_commit);
        check(reply_commit == calibrated, $sformatf("port %0d: held reply committed at %0d, %0d without the second request",
                                                    port, reply_commit, calibrated));
        answered = replies(port, second);
        check(answered <= 1, $sformatf("port %0d: %0d replies to one request", port, answered));
        if (offset <= -4) check(answered == 0, $sformatf("port %0d: request %0d cycles before the held reply's commit answered",
                                                         port, -offset));
        if (offset >= 1) check(answered == 1, $sformatf("port %0d: request %0d cycles after the held reply's commit not answered",
                                                        port, offset));
        check(answered >= answered_before, $sformatf("port %0d: request at %0d unanswered after one answered earlier", port,
                                                     offset));
        if (answered != answered_before)
          $display("- port %0d: requests answered from %0d cycles after the commit of a held reply on", port, offset);
        answered_before = answered;
      end
    end

    // every reply went to a request that arrived with no reply pending
    found = replies(1, 2) + replies(0, 5);
    check(found == 0, "no late reply to a request that came while a reply was pending");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_arp failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_arp timed out");
  end

endmodule
