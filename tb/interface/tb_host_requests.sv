`timescale 1ns / 1ps

module tb_host_requests;
  import regmap_pkg::*;

  localparam int CPS = 256_000;
  localparam logic [47:0] COMMAND_MAC = 48'h02_11_22_33_44_55;
  localparam logic [31:0] COMMAND_IP = 32'hC0A8_0A01;
  localparam logic [15:0] COMMAND_PORT = 16'd40000;

  // dump destinations, the second changing one word at a time
  localparam logic [47:0] DUMP_MAC_A = 48'h02_AA_AA_AA_AA_01;
  localparam logic [47:0] DUMP_MAC_B = 48'h02_BB_BB_BB_BB_02;
  localparam logic [31:0] DUMP_IP_A = 32'hC0A8_0A11;
  localparam logic [31:0] DUMP_IP_B = 32'hC0A8_0A22;
  localparam logic [15:0] DUMP_PORT_A = 16'd41001;
  localparam logic [15:0] DUMP_PORT_B = 16'd41002;

  // unit addresses: the configuration values, then the ones written during a dump
  localparam logic [47:0] CTRL_MAC_A = 48'h02_44_44_4F_52_00;
  localparam logic [31:0] CTRL_IP_A = 32'hC0A8_0A02;
  localparam logic [15:0] CTRL_PORT_A = 16'd50000;
  localparam logic [47:0] CTRL_MAC_B = 48'h02_44_44_4F_52_7E;
  localparam logic [31:0] CTRL_IP_B = 32'hC0A8_0A7E;
  localparam logic [15:0] CTRL_PORT_B = 16'd50077;

  int passed = 0;
  int failed = 0;
  int misses = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // an outcome of the interface that the RTL is known not to give; it fails the run once it passes
  task automatic known_miss(input bit condition, input string what);
    if (condition) begin
      failed++;
      $display("FAIL known miss now passes: %s (t=%0t)", what, $time);
    end else begin
      misses++;
      $display("MISS (known) %s (t=%0t)", what, $time);
    end
  endtask

  logic proc_clk = 1'b0;
  logic proc_rst = 1'b1;

  always #6.25 proc_clk = !proc_clk;

  int count = 0;

  always @(posedge proc_clk) count <= count + 1;

  // unit side
  logic        rx_valid = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_start = 1'b0;
  logic        rx_end = 1'b0;
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready;
  logic [47:0] tx_destination_mac;
  logic [31:0] tx_destination_ip;
  logic [15:0] tx_destination_port;
  logic [47:0] ctrl_mac, own_mac, peer_mac;
  logic [31:0] ctrl_ip, own_ip, peer_ip;
  logic [15:0] ctrl_port, vdif_port, station_id, peer_station;
  logic [5:0]  vdif_epoch;
  logic [1:0][3:0] counter_index;
  logic [1:0][31:0] counter_value;
  logic [1:0]  mdio_start, mdio_write;
  logic [1:0][4:0] mdio_phy_address, mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0]  phy_reset;
  logic        start;
  logic [29:0] start_second;
  logic [29:0] second = 30'd1000;
  logic        pps_accept = 1'b0;
  logic [1:0][7:0][31:0] freq_word, phase_word, pcal_word;
  logic [1:0][7:0][15:0] thresh_init;
  logic [1:0]  align_start;
  logic [1:0][41:0] align_tap = '0;
  logic [1:0]  adc_spi_sclk, adc_spi_csn, adc_spi_sdio_out, adc_spi_sdio_enable, adc_pdwn;
  logic [6:0]  host_reset;
  logic [22:0] latency;
  logic [1:0]  slot_arm;
  logic [1:0][29:0] slot_start_second;
  logic [1:0][15:0] slot_start_frame;
  logic [1:0][63:0] slot_delay, slot_delay_rate, slot_delay_accel;
  logic [1:0][47:0] slot_phase, slot_phase_rate, slot_phase_accel;
  logic        segment_late;
  logic [1:0]  frame_lost;
  logic [4:0]  period;
  logic [1:0][3:0] local_shift, remote_shift;
  logic [11:0] dump_rd_addr;
  logic [1:0][39:0] dump_rd_data;
  logic [1:0]  dump_ready = '0;
  logic [15:0] fit_enable;
  logic        fit_setting_write;
  logic [7:0]  fit_setting_address;
  logic [31:0] fit_setting_value;
  logic [31:0] fit_grid_step;
  logic [9:0]  fit_grid_half;
  logic [1:0][4:0] fit_shift_sum;
  logic        fit_tap_valid, fit_tap_band;
  logic [2:0]  fit_tap_channel;
  logic [6:0]  fit_tap_bin;
  logic [1:0]  fit_tap_word;
  logic [39:0] fit_tap_data;
  logic        fit_start;
  logic [29:0] fit_period_last_second;
  logic        fit_done = 1'b0;
  logic        tx_abort;
  logic [9:0]  fit_rd_addr;
  logic [31:0] fit_rd_data;
  logic [3:0]  led;

  control_unit #(.CYCLES_PER_SECOND(CPS), .SPI_HALF_PERIOD(2), .LED_FLASH_CYCLES(100)) dut (
    .proc_clk, .proc_rst,
    .rx_valid, .rx_data, .rx_start, .rx_end, .rx_source_mac(COMMAND_MAC), .rx_source_ip(COMMAND_IP),
    .rx_source_port(COMMAND_PORT),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_destination_mac, .tx_destination_ip, .tx_destination_port,
    .tx_watch(), .tx_watch_busy(1'b0),
    .ctrl_mac, .ctrl_ip, .ctrl_port,
    .own_mac, .peer_mac, .own_ip, .peer_ip, .vdif_port, .station_id, .peer_station, .vdif_epoch,
    .frame_bad_fcs(1'b0), .frame_late(2'b00), .frame_early(2'b00), .frame_duplicate(2'b00),
    .link_up(2'b11), .link_speed('0), .link_full_duplex(2'b00), .counter_index, .counter_value,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data, .mdio_read_data('0),
    .mdio_busy(2'b00), .phy_reset, .phy_interrupt(2'b00),
    .start, .start_second, .running(1'b0), .second, .pps_accept, .pps_off(1'b0), .pps_missing(1'b0),
    .freq_word, .phase_word, .pcal_word, .thresh_init, .threshold('0),
    .align_start, .align_busy(2'b00), .align_tap, .align_fail('0), .adc_band_valid(2'b11), .adc_restart(2'b00),
    .fifo_slip(2'b00),
    .adc_spi_sclk, .adc_spi_csn, .adc_spi_sdio_out, .adc_spi_sdio_enable, .adc_spi_sdio_in(2'b00), .adc_pdwn,
    .clock_lost(4'd0), .clock_restart(4'd0), .host_reset,
    .latency, .slot_arm, .slot_start_second, .slot_start_frame, .slot_delay, .slot_delay_rate, .slot_delay_accel,
    .slot_channel(4'd0), .slot_phase, .slot_phase_rate, .slot_phase_accel, .slot_armed(2'b00), .current_slot(1'b0),
    .segment_late(1'b0), .late_segment_frame(1'b0), .feed_frame(32'd0), .frame_lost(2'b00), .adc_lost(2'b00),
    .read_miss(1'b0), .local_hole_valid(1'b0),
    .local_hole('0), .write_drop(1'b0), .sram_up(1'b1),
    .period, .local_shift, .remote_shift, .dump_rd_addr, .dump_rd_data, .dump_ready, .dump_spectra('0),
    .dump_valid_spectra('0),
    .fit_enable, .fit_setting_write, .fit_setting_address, .fit_setting_value, .fit_grid_step, .fit_grid_half,
    .fit_shift_sum, .fit_tap_valid, .fit_tap_band, .fit_tap_channel, .fit_tap_bin, .fit_tap_word, .fit_tap_data,
    .fit_start, .fit_period_last_second, .fit_done, .fit_rd_addr, .fit_rd_data,
    .mask_open(1'b0), .phy_setup_failed(2'b00), .tx_abort,
    .led
  );

  // port 1 counters behind counter_index[1], as eth_port1 has them; port 0 answers with its index
  logic [9:0] port1_events = '0;

  eth_counters #(.COUNT(10)) port1_counters (
    .clk(proc_clk), .rst(proc_rst), .event_pulse(port1_events), .read_index(counter_index[1]),
    .read_value(counter_value[1])
  );

  always_ff @(posedge proc_clk) counter_value[0] <= {28'h0E0, counter_index[0]};

  // correlator and fit read ports, with words that need not mean anything here
  always_ff @(posedge proc_clk) begin
    dump_rd_data[0] <= {28'd0, dump_rd_addr};
    dump_rd_data[1] <= {28'd1, dump_rd_addr};
    fit_rd_data     <= {22'd0, fit_rd_addr};
  end

  // port 1 transmitter, as eth_port1 builds its datagrams, into a FIFO that always has room
  logic        fifo_wr_en;
  logic [8:0]  fifo_wr_offset;
  logic [34:0] fifo_wr_data;
  logic        fifo_commit;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_udp_tx #(.ADDR_WIDTH(9)) transmit (
    .clk(proc_clk), .rst(proc_rst), .own_mac(ctrl_mac), .own_ip(ctrl_ip), .source_port(ctrl_port),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort, .tx_destination_mac, .tx_destination_ip, .tx_destination_port,
    .arp_request(1'b0), .arp_mac('0), .arp_ip('0),
    .fifo_ready(1'b1), .fifo_free_next(10'd512), .fifo_wr_en, .fifo_wr_offset, .fifo_wr_data, .fifo_commit,
    .fifo_commit_words(), .sent_udp(), .sent_arp(), .truncated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Datagrams as they leave the FIFO: addresses, a check of the IP header checksum, the cycle in
  // which the control unit handed over the first byte, and the payload of responses.
  logic [34:0] fifo_words [512];
  logic [47:0] sent_destination_mac [512];
  logic [31:0] sent_destination_ip [512];
  logic [15:0] sent_destination_port [512];
  logic [47:0] sent_source_mac [512];
  logic [31:0] sent_source_ip [512];
  logic [15:0] sent_source_port [512];
  bit          sent_checksum_good [512];
  int          sent_first_byte [512];
  int          sent = 0;
  int          taken = 0;
  bit          in_datagram = 1'b0;
  logic [7:0]  response [2048];
  int          response_length = 0;
  int          response_count = 0;

  function automatic logic [31:0] swapped(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  always @(posedge proc_clk)
    if (tx_valid && tx_ready) begin
      if (!in_datagram) begin
        sent_first_byte[taken % 512] = count;
        taken++;
      end
      in_datagram = !tx_last;
    end

  always @(posedge proc_clk) begin
    if (fifo_wr_en) fifo_words[fifo_wr_offset] = fifo_wr_data;
    if (fifo_commit) begin : parse
      logic [19:0] sum;
      int i;
      i = sent % 512;
      sent_destination_mac[i] = {fifo_words[0][23:16], fifo_words[0][31:24], swapped(fifo_words[1][31:0])};
      sent_source_mac[i] = {swapped(fifo_words[2][31:0]), fifo_words[3][7:0], fifo_words[3][15:8]};
      sent_source_ip[i] = swapped(fifo_words[7][31:0]);
      sent_destination_ip[i] = swapped(fifo_words[8][31:0]);
      sent_source_port[i] = {fifo_words[9][7:0], fifo_words[9][15:8]};
      sent_destination_port[i] = {fifo_words[9][23:16], fifo_words[9][31:24]};
      sum = '0;
      for (int w = 4; w <= 8; w++)
        sum = sum + {fifo_words[w][7:0], fifo_words[w][15:8]} + {fifo_words[w][23:16], fifo_words[w][31:24]};
      sum = 20'(sum[15:0]) + 20'(sum[19:16]);
      sum = 20'(sum[15:0]) + 20'(sum[19:16]);
      sent_checksum_good[i] = sum[15:0] == 16'hFFFF;
      if (sent_destination_port[i] == COMMAND_PORT) begin
        response_length = 0;
        for (int w = 11; w < 512; w++) begin
          for (int b = 0; b < 4; b++)
            if (!fifo_words[w][34] || b <= int'(fifo_words[w][33:32])) begin
              response[response_length] = fifo_words[w][8 * b +: 8];
              response_length++;
            end
          if (fifo_words[w][34]) break;
        end
        response_count++;
      end
      sent++;
    end
  end

  // host model
  logic [7:0]  command [512];
  int          command_length;
  logic [31:0] words [512];
  logic [7:0]  result_status [128];
  logic [31:0] result_data [128];
  int          result_count;
  logic [31:0] next_sequence = 32'd1;
  int          delivered;

  task automatic put(input logic [31:0] word);
    for (int i = 0; i < 4; i++) begin
      command[command_length] = word[8 * i +: 8];
      command_length++;
    end
  endtask

  task automatic begin_command();
    command_length = 0;
    put(next_sequence);
    next_sequence++;
  endtask

  task automatic op_write(input logic [11:0] address, input logic [31:0] value);
    put({OP_WRITE, 12'd1, 4'd0, address});
    put(value);
  endtask

  task automatic op_read(input logic [11:0] address);
    put({OP_READ, 12'd1, 4'd0, address});
  endtask

  // the datagram's bytes, one a cycle; delivered is the cycle of the last byte
  task automatic send_datagram();
    for (int i = 0; i < command_length; i++) begin
      @(negedge proc_clk);
      rx_valid = 1'b1;
      rx_data = command[i];
      rx_start = i == 0;
      rx_end = i == command_length - 1;
      if (rx_end) delivered = count;
    end
    @(negedge proc_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
  endtask

  task automatic wait_response(input int responses_before, input string what);
    int position;
    for (int i = 0; i < 400_000 && response_count == responses_before; i++) @(negedge proc_clk);
    check(response_count == responses_before + 1, $sformatf("%s: one response", what));
    for (int i = 0; i < response_length / 4; i++)
      words[i] = {response[4 * i + 3], response[4 * i + 2], response[4 * i + 1], response[4 * i]};
    result_count = int'(words[1][15:0]);
    position = 2;
    for (int i = 0; i < result_count; i++) begin
      result_status[i] = words[position][7:0];
      position++;
      if (words[position - 1][15:12] == OP_READ) begin
        result_data[i] = words[position];
        position++;
      end
    end
  endtask

  task automatic exchange(input string what);
    int responses_before;
    responses_before = response_count;
    send_datagram();
    wait_response(responses_before, what);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input string what);
    begin_command();
    op_write(address, value);
    exchange(what);
    check(result_count == 1 && result_status[0] == STATUS_OK, $sformatf("%s: status %0d", what, result_status[0]));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input string what);
    begin_command();
    op_read(address);
    exchange(what);
    check(result_count == 1 && result_status[0] == STATUS_OK, $sformatf("%s: read status", what));
    value = result_data[0];
  endtask

  // an event in a given cycle: pps_accept, a port 1 delivered datagram, the next second, or new ADC 1 taps
  int event_at = -1;
  int event_kind = 0;

  always @(posedge proc_clk) begin
    #1;
    pps_accept = 1'b0;
    port1_events = '0;
    if (count == event_at) begin
      case (event_kind)
        0: pps_accept = 1'b1;
        1: port1_events[6] = 1'b1;
        2: second = second + 1'b1;
        default: align_tap[1] = align_tap[1] ^ {42{1'b1}};
      endcase
      event_at = -1;
    end
  end

  // a command whose last byte arrives offset cycles before its event
  task automatic exchange_with_event(input int kind, input int offset, input string what);
    @(negedge proc_clk);
    event_kind = kind;
    event_at = count + 2 + command_length - 1 + offset;
    @(negedge proc_clk);
    exchange(what);
  endtask

  // One read of a counter or status register with its event placed offset cycles after the
  // command's last byte. The value must be the one from before or after the event, and a read
  // after it the one after.
  task automatic read_at_event(input int kind, input logic [11:0] address, input int offset,
                               input logic [31:0] before_value, input logic [31:0] after_value, output int outcome);
    logic [31:0] value;
    string tag;
    string name;
    name = "second";
    if (kind == 0) name = "pps_accepted";
    if (kind == 1) name = "port 1 datagrams delivered";
    tag = $sformatf("%s read with its event %0d cycles after the command", name, offset);
    begin_command();
    op_read(address);
    exchange_with_event(kind, offset, tag);
    value = result_data[0];
    outcome = value == before_value ? 0 : value == after_value ? 1 : -1;
    check(outcome >= 0, $sformatf("%s: %0d, before %0d, after %0d", tag, value, before_value, after_value));
    read_register(address, value, tag);
    check(value == after_value, $sformatf("%s: %0d on the next read, %0d expected", tag, value, after_value));
  endtask

  // segment destinations and sources
  task automatic dump_period();
    @(negedge proc_clk);
    dump_ready = 2'b11;
    @(negedge proc_clk);
    dump_ready = 2'b00;
    wait (fit_start);
    repeat (20) @(negedge proc_clk);
    fit_done = 1'b1;
    @(negedge proc_clk);
    fit_done = 1'b0;
  endtask

  function automatic bit is_segment(input int i);
    return sent_destination_port[i % 512] != COMMAND_PORT;
  endfunction

  initial begin
    logic [31:0] counted;
    int outcome;
    int previous;
    int first_segment;
    int written;
    int segments;
    int mixed;
    int port_changed;
    int errors;
    int rise [7];
    int fall [7];

    repeat (5) @(negedge proc_clk);
    proc_rst = 1'b0;
    repeat (40) @(negedge proc_clk);

    // counter and status reads against an event in every cycle around them
    for (int kind = 0; kind < 3; kind++) begin
      logic [11:0] address;
      address = kind == 0 ? A_PPS_ACCEPTED : kind == 1 ? A_ETH1_COUNTER + 12'd6 : A_SECOND;
      previous = 1;
      for (int offset = -8; offset <= 8; offset++) begin
        read_register(address, counted, "value before the event");
        read_at_event(kind, address, offset, counted, counted + 1, outcome);
        if (offset == -8) check(outcome == 1, $sformatf("register %03h: an event 8 cycles before the command is read after",
                                                        address));
        check(outcome <= previous, $sformatf("register %03h: event %0d cycles after the command seen, one earlier not",
                                             address, offset));
        if (outcome != previous)
          $display("- register %03h: an event %0d cycles after the command's last byte is the first read as before", address,
                   offset);
        previous = outcome;
      end
      check(previous == 0, $sformatf("register %03h: an event 8 cycles after the command is read before", address));
    end

    // adc_align_tap read as two words in one command, the taps changing between them
    mixed = 0;
    for (int offset = -8; offset <= 12; offset++) begin
      logic [41:0] old_tap;
      logic [41:0] new_tap;
      logic [41:0] read_tap;
      old_tap = 42'h155_5555_5555 ^ 42'(offset);
      align_tap[1] = old_tap;
      new_tap = old_tap ^ {42{1'b1}};
      begin_command();
      op_read(A_ADC_ALIGN_TAP + 12'd2);
      op_read(A_ADC_ALIGN_TAP + 12'd3);
      exchange_with_event(3, offset, "adc_align_tap of ADC 1 in two words");
      read_tap = {result_data[1][9:0], result_data[0]};
      outcome = read_tap == old_tap ? 0 : read_tap == new_tap ? 2
                : read_tap == {old_tap[41:32], new_tap[31:0]} ? 3 : read_tap == {new_tap[41:32], old_tap[31:0]} ? 1 : -1;
      check(outcome >= 0 && outcome != 3, $sformatf("adc_align_tap with the taps changing %0d cycles after the command: %h, old %h",
                                                    offset, read_tap, old_tap));
      if (outcome == 1) mixed++;
      if (offset == -8) check(outcome == 2, "adc_align_tap changed well before its reads reads new");
      if (offset == 12) check(outcome == 0, "adc_align_tap changed well after its reads reads old");
    end
    check(mixed > 0, "adc_align_tap is read one word at a time, so a change between its words mixes them");
    $display("- adc_align_tap read mixed for %0d of 21 change cycles", mixed);

    // two domain_reset writes, the second within the wait of the first, and a third while both are held
    write_register(A_RESET_HOLD, 32'd300, "reset_hold");
    for (int b = 0; b < 7; b++) begin
      rise[b] = -1;
      fall[b] = -1;
    end
    fork
      begin
        write_register(A_DOMAIN_RESET, 32'b000_0001, "adc0 reset");
        write_register(A_DOMAIN_RESET, 32'b000_0100, "sram reset within the wait of adc0");
        for (int i = 0; i < 200 && !host_reset[0]; i++) @(negedge proc_clk);
        check(host_reset[0], "adc0 held after the wait of its write");
        repeat (100) @(negedge proc_clk);
        write_register(A_DOMAIN_RESET, 32'b000_1000, "eth0_rx reset while adc0 and sram are held");
      end
      begin
        errors = 0;
        for (int i = 0; i < 3000; i++) begin
          @(negedge proc_clk);
          for (int b = 0; b < 7; b++) begin
            if (host_reset[b] && rise[b] < 0) rise[b] = count;
            if (!host_reset[b] && rise[b] >= 0 && fall[b] < 0) fall[b] = count;
            if (host_reset[b] && fall[b] >= 0) errors++;
          end
        end
      end
    join
    check(rise[0] > 0 && rise[0] == rise[2], $sformatf("adc0 and sram held from one cycle, %0d and %0d", rise[0], rise[2]));
    check(rise[3] > rise[0], $sformatf("eth0_rx held %0d cycles after the first two", rise[3] - rise[0]));
    check(fall[0] == fall[2] && fall[2] == fall[3], $sformatf("all three released together, %0d %0d %0d", fall[0] - rise[3],
                                                              fall[2] - rise[3], fall[3] - rise[3]));
    check(fall[3] - rise[3] == 300, $sformatf("held %0d cycles after the third write took effect, reset_hold 300",
                                              fall[3] - rise[3]));
    check(errors == 0 && host_reset == '0 && rise[1] < 0 && rise[4] < 0 && rise[5] < 0 && rise[6] < 0,
          "no other domain reset, none asserted again");

    // a dump to the first destination
    begin_command();
    op_write(A_HOST_MAC, DUMP_MAC_A[31:0]);
    op_write(A_HOST_MAC + 12'd1, 32'(DUMP_MAC_A[47:32]));
    op_write(A_HOST_IP, DUMP_IP_A);
    op_write(A_HOST_PORT, 32'(DUMP_PORT_A));
    op_write(A_DUMP_ENABLE, 32'd1);
    exchange("dump destination");
    first_segment = sent;
    dump_period();

    // host_ip and host_port written in one command during segment 4, host_mac one word in
    // segment 12 and the other in segment 20
    fork
      begin
        wait (taken == first_segment + 4);
        repeat (300) @(negedge proc_clk);
        begin_command();
        op_write(A_HOST_IP, DUMP_IP_B);
        op_write(A_HOST_PORT, 32'(DUMP_PORT_B));
        exchange("host_ip and host_port during a dump");
        wait (taken >= first_segment + 14);
        repeat (300) @(negedge proc_clk);
        write_register(A_HOST_MAC, DUMP_MAC_B[31:0], "host_mac low word during a dump");
        wait (taken >= first_segment + 24);
        repeat (300) @(negedge proc_clk);
        write_register(A_HOST_MAC + 12'd1, 32'(DUMP_MAC_B[47:32]), "host_mac high word during a dump");
      end
    join
    for (int i = 0; i < 400_000 && sent < first_segment + 48 + 3; i++) @(negedge proc_clk);
    segments = 0;
    errors = 0;
    written = 0;
    for (int i = first_segment; i < sent; i++) begin
      logic [47:0] mac;
      logic [31:0] ip;
      logic [15:0] port;
      if (!is_segment(i)) begin
        // a response leaves from its own command's source and changes the phase of the segments after it
        check(sent_destination_mac[i] == COMMAND_MAC && sent_destination_ip[i] == COMMAND_IP,
              "response to the command's source during a dump");
        written++;
        continue;
      end
      segments++;
      mac = written >= 3 ? DUMP_MAC_B : written == 2 ? {DUMP_MAC_A[47:32], DUMP_MAC_B[31:0]} : DUMP_MAC_A;
      ip = written >= 1 ? DUMP_IP_B : DUMP_IP_A;
      port = written >= 1 ? DUMP_PORT_B : DUMP_PORT_A;
      if (sent_destination_mac[i] != mac || sent_destination_ip[i] != ip || sent_destination_port[i] != port) begin
        errors++;
        $display("  segment %0d after %0d writes to %h %h %0d, %h %h %0d expected", segments - 1, written,
                 sent_destination_mac[i], sent_destination_ip[i], sent_destination_port[i], mac, ip, port);
      end
    end
    check(segments == 48 && written == 3, $sformatf("48 segments and 3 responses, %0d and %0d", segments, written));
    check(errors == 0, $sformatf("%0d segments not to the destination of the writes before them", errors));

    // a response between segments, so a write executed during segment k reaches segment k + 1 first
    errors = 0;
    for (int i = first_segment + 1; i < sent - 1; i++)
      if (!is_segment(i) && !(is_segment(i - 1) && is_segment(i + 1))) errors++;
    check(errors == 0, "each response between two segments");

    // ctrl_ip, ctrl_mac and ctrl_port written during a dump: the datagram being built keeps its source,
    // the response and the later segments leave from the new one, each with a good header checksum
    first_segment = sent;
    dump_period();
    fork
      begin
        wait (taken == first_segment + 6);
        repeat (500) @(negedge proc_clk);
        begin_command();
        op_write(A_CTRL_IP, CTRL_IP_B);
        op_write(A_CTRL_MAC, CTRL_MAC_B[31:0]);
        op_write(A_CTRL_MAC + 12'd1, 32'(CTRL_MAC_B[47:32]));
        op_write(A_CTRL_PORT, 32'(CTRL_PORT_B));
        exchange("unit addresses written during a dump");
      end
    join
    for (int i = 0; i < 400_000 && sent < first_segment + 49; i++) @(negedge proc_clk);
    errors = 0;
    written = 0;
    segments = 0;
    port_changed = 0;
    for (int i = first_segment; i < sent; i++) begin
      bit changed;
      changed = written > 0 || !is_segment(i);
      if (!is_segment(i)) written++;
      else segments++;
      if (sent_source_ip[i] != (changed ? CTRL_IP_B : CTRL_IP_A) || sent_source_mac[i] != (changed ? CTRL_MAC_B : CTRL_MAC_A)
          || !sent_checksum_good[i]) begin
        errors++;
        $display("  datagram %0d, %0d responses before it, from %h %h, checksum good %0d", i - first_segment, written,
                 sent_source_mac[i], sent_source_ip[i], sent_checksum_good[i]);
      end
      if (sent_source_port[i] != (changed ? CTRL_PORT_B : CTRL_PORT_A)) begin
        if (i == first_segment + 5) port_changed++;
        else errors++;
      end
    end
    check(segments == 48 && written == 1, $sformatf("48 segments and the response, %0d and %0d", segments, written));
    check(errors == 0, $sformatf("%0d datagrams not from the source in force at their first byte", errors));
    check(sent_first_byte[(first_segment + 5) % 512] < delivered && !is_segment(first_segment + 6),
          "unit addresses written while segment 5 was built, its response next");
    check(port_changed == 0, $sformatf("ctrl_port written while a segment is built stays off that segment: source port %0d, %0d before",
                                sent_source_port[(first_segment + 5) % 512], CTRL_PORT_A));

    // the time base start input follows the start write by the period arithmetic
    begin
      int started;
      started = -1;
      fork
        write_register(A_START, 32'd1, "start");
        for (int i = 0; i < 400 && started < 0; i++) begin
          @(negedge proc_clk);
          if (start) started = count;
        end
      join
      check(started - delivered >= 31 && started - delivered <= 36,
            $sformatf("start input %0d cycles after the last byte of the start write", started - delivered));
      $display("- start input %0d cycles after the last byte of the start write", started - delivered);
    end

    $display("%0d known misses", misses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_host_requests failed");
    $finish;
  end

  initial begin
    #40ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_host_requests timed out");
  end

endmodule
