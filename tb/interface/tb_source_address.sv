`timescale 1ns / 1ps

module tb_source_address;

  localparam logic [47:0] MAC_OLD = 48'h02_44_44_4F_52_00;
  localparam logic [47:0] MAC_NEW = 48'h02_44_44_4F_52_7E;
  localparam logic [31:0] IP_OLD = 32'hC0A8_0A02;
  localparam logic [31:0] IP_NEW = 32'hC0A8_F17E;
  localparam logic [31:0] DESTINATION_OLD = 32'hC0A8_0A01;
  localparam logic [31:0] DESTINATION_NEW = 32'h0A01_0203;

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

  // the unit addresses and the destination, as the control unit's registers drive them
  logic [47:0] own_mac = MAC_OLD;
  logic [31:0] own_ip = IP_OLD;
  logic [31:0] destination_ip = DESTINATION_OLD;
  logic        tx_valid = 1'b0;
  logic [7:0]  tx_data = '0;
  logic        tx_last = 1'b0;
  logic        tx_ready;
  logic        fifo_wr_en;
  logic [8:0]  fifo_wr_offset;
  logic [34:0] fifo_wr_data;
  logic        fifo_commit;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_udp_tx #(.ADDR_WIDTH(9)) dut (
    .clk, .rst, .own_mac, .own_ip, .source_port(16'd50000),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort(1'b0),
    .tx_destination_mac(48'h02_11_22_33_44_55), .tx_destination_ip(destination_ip), .tx_destination_port(16'd40000),
    .arp_request(1'b0), .arp_mac('0), .arp_ip('0),
    .fifo_ready(1'b1), .fifo_free_next(10'd512), .fifo_wr_en, .fifo_wr_offset, .fifo_wr_data, .fifo_commit,
    .fifo_commit_words(), .sent_udp(), .sent_arp(), .truncated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the header of the latest datagram
  logic [31:0] header [11];
  int          committed = 0;

  always @(posedge clk) begin
    if (fifo_wr_en && fifo_wr_offset < 9'd11) header[fifo_wr_offset] = fifo_wr_data[31:0];
    if (fifo_commit) committed++;
  end

  function automatic logic [31:0] swapped(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  function automatic bit checksum_good();
    logic [19:0] sum;
    sum = '0;
    for (int w = 4; w <= 8; w++) sum = sum + {header[w][7:0], header[w][15:8]} + {header[w][23:16], header[w][31:24]};
    sum = 20'(sum[15:0]) + 20'(sum[19:16]);
    sum = 20'(sum[15:0]) + 20'(sum[19:16]);
    return sum[15:0] == 16'hFFFF;
  endfunction

  // A datagram whose first byte is offered in a given cycle, while the registers change at the
  // clock edge that begins the cycle offset cycles from it. The transmitter is idle before it,
  // so the first byte is taken in the cycle in which it is offered.
  int first_byte = -1;
  int change_at = -1;

  always @(posedge clk) begin
    #1;
    if (count == change_at) begin
      own_mac = MAC_NEW;
      own_ip = IP_NEW;
      destination_ip = DESTINATION_NEW;
    end
  end

  task automatic datagram_with_change(input int offset, input int length, output int source, output int destination);
    int committed_before;
    logic [47:0] mac;
    logic [31:0] ip;
    own_mac = MAC_OLD;
    own_ip = IP_OLD;
    destination_ip = DESTINATION_OLD;
    repeat (10) @(negedge clk);
    committed_before = committed;
    first_byte = count + 6;
    change_at = first_byte + offset;
    for (int i = 0; i < length; i++) begin
      while (count < first_byte + i) @(negedge clk);
      tx_valid = 1'b1;
      tx_data = 8'(i);
      tx_last = i == length - 1;
      if (i == 0) check(tx_ready, $sformatf("first byte taken when offered, change at %0d", offset));
    end
    @(negedge clk);
    tx_valid = 1'b0;
    tx_last = 1'b0;
    for (int i = 0; i < 100 && committed == committed_before; i++) @(negedge clk);
    check(committed == committed_before + 1, "datagram committed");
    mac = {swapped(header[2]), header[3][7:0], header[3][15:8]};
    ip = swapped(header[7]);
    source = mac == MAC_OLD && ip == IP_OLD ? 0 : mac == MAC_NEW && ip == IP_NEW ? 1 : -1;
    destination = swapped(header[8]) == DESTINATION_OLD ? 0 : swapped(header[8]) == DESTINATION_NEW ? 1 : -1;
    check(source >= 0, $sformatf("change %0d cycles from the first byte: source MAC %h and IP %h from one write", offset, mac,
                                 ip));
    check(checksum_good(), $sformatf("change %0d cycles from the first byte: header checksum matches the source %h", offset,
                                     ip));
  endtask

  initial begin
    int source;
    int destination;
    int previous;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    previous = 1;
    for (int offset = -4; offset <= 40; offset++) begin
      datagram_with_change(offset, 30, source, destination);
      check(source == destination, $sformatf("change %0d cycles from the first byte: source %0d and destination %0d taken together",
                                             offset, source, destination));
      check(source <= previous, $sformatf("change %0d cycles from the first byte: new source after an old one", offset));
      if (offset <= -2) check(source == 1, $sformatf("change %0d cycles before the first byte: new source expected", -offset));
      if (offset >= 1) check(source == 0, $sformatf("change %0d cycles after the first byte: the datagram keeps its source",
                                                    offset));
      if (source != previous) $display("- a change %0d cycles from the first byte is the first one the datagram does not take",
                                       offset);
      previous = source;
    end

    // the next datagram leaves from the new addresses
    change_at = -1;
    repeat (10) @(negedge clk);
    first_byte = count + 6;
    for (int i = 0; i < 30; i++) begin
      while (count < first_byte + i) @(negedge clk);
      tx_valid = 1'b1;
      tx_data = 8'(i);
      tx_last = i == 29;
      @(negedge clk);
    end
    tx_valid = 1'b0;
    tx_last = 1'b0;
    repeat (40) @(negedge clk);
    check(swapped(header[7]) == IP_NEW && checksum_good(), "the next datagram leaves from the new address");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_source_address failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_source_address timed out");
  end

endmodule
