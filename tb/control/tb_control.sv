`timescale 1ns / 1ps

module tb_control;
  import regmap_pkg::*;

  localparam int CPS = 256_000;
  localparam logic [47:0] HOST_MAC = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] DUMP_PORT = 16'd40001;

  logic proc_clk = 1'b0;
  logic tb_rst = 1'b1;
  logic proc_rst;
  logic [1:0] rst_stage;

  always #6.25 proc_clk = !proc_clk;

  // reset generator with the host proc bit as one of its sources
  logic [6:0] host_reset;

  always_ff @(posedge proc_clk or posedge tb_rst or posedge host_reset[6])
    if (tb_rst || host_reset[6]) rst_stage <= 2'b11;
    else                         rst_stage <= {rst_stage[0], 1'b0};

  assign proc_rst = rst_stage[1];

  // unit side
  logic        rx_valid = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_start = 1'b0;
  logic        rx_end = 1'b0;
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready = 1'b1;
  logic        tx_abort;
  logic [47:0] tx_destination_mac;
  logic [31:0] tx_destination_ip;
  logic [15:0] tx_destination_port;
  logic        tx_watch;
  logic        tx_watch_busy = 1'b0;
  logic [47:0] ctrl_mac, own_mac, peer_mac;
  logic [31:0] ctrl_ip, own_ip, peer_ip;
  logic [15:0] ctrl_port, vdif_port, station_id, peer_station;
  logic [5:0]  vdif_epoch;
  logic [14:0] events = '0;
  logic        frame_bad_fcs;
  logic [1:0]  frame_late, frame_early, frame_duplicate;
  logic [1:0]  link_up = 2'b01;
  logic [1:0][1:0] link_speed = '0;
  logic [1:0]  link_full_duplex = '0;
  logic [1:0][3:0] counter_index;
  logic [1:0][31:0] counter_value;
  logic [1:0]  mdio_start, mdio_write;
  logic [1:0][4:0] mdio_phy_address, mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0][15:0] mdio_read_data = '0;
  logic [1:0]  mdio_busy = '0;
  logic [1:0]  phy_reset;
  logic [1:0]  phy_interrupt = '0;
  logic [1:0]  phy_setup_failed = '0;
  logic        start;
  logic [29:0] start_second;
  logic        running = 1'b0;
  logic [29:0] second = '0;
  logic        pps_accept = 1'b0, pps_off, pps_missing;
  logic [1:0][7:0][31:0] freq_word, phase_word, pcal_word;
  logic [1:0][7:0][15:0] thresh_init;
  logic [1:0][7:0][15:0] threshold = '0;
  logic [1:0]  align_start;
  logic [1:0]  align_busy = '0;
  logic [1:0][41:0] align_tap = '0;
  logic [1:0][5:0] align_fail = '0;
  logic [1:0]  adc_band_valid = 2'b11;
  logic [1:0]  adc_restart = '0, fifo_slip = '0;
  logic [1:0]  adc_spi_sclk, adc_spi_csn, adc_spi_sdio_out, adc_spi_sdio_enable, adc_pdwn;
  wire  [1:0]  adc_spi_sdio;
  logic [3:0]  clock_lost = '0, clock_restart = '0;
  logic [22:0] latency;
  logic [1:0]  slot_arm;
  logic [1:0][29:0] slot_start_second;
  logic [1:0][15:0] slot_start_frame;
  logic [1:0][63:0] slot_delay, slot_delay_rate, slot_delay_accel;
  logic [3:0]  slot_channel = '0;
  logic [1:0][47:0] slot_phase, slot_phase_rate, slot_phase_accel;
  logic [1:0]  slot_armed = '0;
  logic        current_slot = 1'b0;
  logic        segment_late;
  logic        late_segment_frame;
  logic [31:0] feed_frame = '0;
  logic [1:0]  frame_lost;
  logic [1:0]  adc_lost;
  logic        read_miss = 1'b0, local_hole_valid = 1'b0, write_drop = 1'b0, sram_up = 1'b1;
  logic [20:0] local_hole = '0;
  logic [4:0]  period;
  logic [1:0][3:0] local_shift, remote_shift;
  logic [11:0] dump_rd_addr;
  logic [1:0][39:0] dump_rd_data;
  logic [1:0]  dump_ready = '0;
  logic [1:0][19:0] dump_spectra = '0, dump_valid_spectra = '0;
  logic        mask_write;
  logic [1:0]  mask_write_slot;
  logic [3:0]  mask_write_channel;
  logic [1:0]  mask_write_word;
  logic [31:0] mask_write_data;
  logic [1:0]  mask_active_slot;
  logic        mask_open = 1'b0;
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
  logic        fit_tap_excluded;
  logic        fit_start;
  logic [29:0] fit_period_last_second;
  logic        fit_done = 1'b0;
  logic [9:0]  fit_rd_addr;
  logic [31:0] fit_rd_data;
  logic [3:0]  led;

  control_unit #(.CYCLES_PER_SECOND(CPS), .SPI_HALF_PERIOD(2), .LED_FLASH_CYCLES(100)) dut (
    .proc_clk, .proc_rst,
    .rx_valid, .rx_data, .rx_start, .rx_end, .rx_source_mac(HOST_MAC), .rx_source_ip(HOST_IP),
    .rx_source_port(HOST_PORT),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort, .tx_destination_mac, .tx_destination_ip,
    .tx_destination_port, .tx_watch, .tx_watch_busy, .ctrl_mac, .ctrl_ip, .ctrl_port,
    .own_mac, .peer_mac, .own_ip, .peer_ip, .vdif_port, .station_id, .peer_station, .vdif_epoch,
    .frame_bad_fcs, .frame_late, .frame_early, .frame_duplicate,
    .link_up, .link_speed, .link_full_duplex, .counter_index, .counter_value,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data, .mdio_read_data, .mdio_busy,
    .phy_reset, .phy_interrupt, .phy_setup_failed,
    .start, .start_second, .running, .second, .pps_accept, .pps_off, .pps_missing,
    .freq_word, .phase_word, .pcal_word, .thresh_init, .threshold,
    .align_start, .align_busy, .align_tap, .align_fail, .adc_band_valid, .adc_restart, .fifo_slip,
    .adc_spi_sclk, .adc_spi_csn, .adc_spi_sdio_out, .adc_spi_sdio_enable, .adc_spi_sdio_in(adc_spi_sdio),
    .adc_pdwn,
    .clock_lost, .clock_restart, .host_reset,
    .latency, .slot_arm, .slot_start_second, .slot_start_frame, .slot_delay, .slot_delay_rate, .slot_delay_accel,
    .slot_channel, .slot_phase, .slot_phase_rate, .slot_phase_accel, .slot_armed, .current_slot, .segment_late,
    .late_segment_frame, .feed_frame, .frame_lost, .adc_lost, .read_miss, .local_hole_valid, .local_hole, .write_drop, .sram_up,
    .period, .local_shift, .remote_shift, .dump_rd_addr, .dump_rd_data, .dump_ready, .dump_spectra,
    .dump_valid_spectra,
    .mask_write, .mask_write_slot, .mask_write_channel, .mask_write_word, .mask_write_data, .mask_active_slot,
    .mask_open,
    .fit_enable, .fit_setting_write, .fit_setting_address, .fit_setting_value, .fit_grid_step, .fit_grid_half,
    .fit_shift_sum, .fit_tap_valid, .fit_tap_band, .fit_tap_channel, .fit_tap_bin, .fit_tap_word, .fit_tap_data,
    .fit_tap_excluded, .fit_start, .fit_period_last_second, .fit_done, .fit_rd_addr, .fit_rd_data,
    .led
  );

  // event pulses of the feeder and the receive path
  assign frame_lost      = events[1:0];
  assign frame_late      = events[3:2];
  assign frame_early     = events[5:4];
  assign frame_duplicate = events[7:6];
  assign frame_bad_fcs   = events[8];
  assign pps_off         = events[9];
  assign pps_missing     = events[10];
  assign segment_late    = events[11];
  assign late_segment_frame = events[12];
  assign adc_lost        = events[14:13];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  int write_latency;
  bit aligned;

  // action starts, counted to see that a refused action starts nothing
  int mdio_starts = 0;
  int align_starts = 0;

  always @(posedge proc_clk) begin
    if (mdio_start[1]) mdio_starts++;
    if (align_start[0]) align_starts++;
  end


  // vectors
  string folder;
  logic [79:0] reg_table [1024];
  logic [31:0] reg_count [1];
  logic [39:0] accumulators [16384];
  logic [31:0] fit_words [602];
  logic [7:0]  dump_expected [3 * 70000];
  logic [31:0] scenario [29];
  logic [31:0] masks [9 * 64];
  logic [31:0] generations [9];
  logic [31:0] mask_checks [2 * 32];
  logic [31:0] mask_active_bits [32 * 64];
  logic [31:0] dump_masks [3 * 64];

  localparam int MASK_A = 0, MASK_B = 1, MASK_C = 2, MASK_D1 = 3, MASK_D2 = 4, MASK_E = 5, MASK_F = 6, MASK_G = 7,
                 MASK_H = 8;

  // port counters, index as value, one cycle after the index as the ports answer
  always_ff @(posedge proc_clk) begin
    counter_value[0] <= {28'h0E0, counter_index[0]};
    counter_value[1] <= {28'h0E1, counter_index[1]};
  end

  // correlator read-out: address to data in two cycles, from the bank that the last opening finished
  logic [11:0] corr_address;
  int          opens = 0;
  logic        finished_bank;

  assign finished_bank = opens[0];

  always_ff @(posedge proc_clk) begin
    if (mask_open) opens <= opens + 1;
    corr_address    <= dump_rd_addr;
    dump_rd_data[0] <= accumulators[{finished_bank, 1'b0, corr_address}];
    dump_rd_data[1] <= accumulators[{finished_bank, 1'b1, corr_address}];
  end

  // a correlator's copy of the mask slots, written from the bus; the bus must never write the
  // slot in force or the finished slot
  logic [31:0] bus_copy [256];
  logic [1:0]  finished_seen = 2'd2;
  int          bus_writes = 0;
  int          bus_errors = 0;

  initial for (int i = 0; i < 256; i++) bus_copy[i] = '0;

  always_ff @(posedge proc_clk) begin
    if (mask_open) finished_seen <= mask_active_slot;
    if (mask_write) begin
      bus_copy[{mask_write_slot, mask_write_channel, mask_write_word}] <= mask_write_data;
      bus_writes <= bus_writes + 1;
      if (mask_write_slot == mask_active_slot || mask_write_slot == finished_seen) bus_errors <= bus_errors + 1;
    end
  end

  // cycles of an executed commit and of a deciding cycle, taken in mid-cycle
  longint cycle = 0;
  longint mid_cycle = 0;
  longint commit_cycle = -100;
  longint open_cycle = -100;

  always @(posedge proc_clk) cycle++;

  always @(negedge proc_clk) begin
    #1;
    mid_cycle = cycle;
    if (dut.write_apply && dut.address == A_MASK_COMMIT) commit_cycle = cycle;
    if (mask_open) open_cycle = cycle;
  end

  // the fit unit's setting memory, written through the control unit's port
  logic [23:0] fit_freq [16];
  logic [6:0]  fit_first [16];
  logic [6:0]  fit_last [16];
  logic [4:0]  fit_comb [16];
  logic [2:0]  fit_tone [16];
  logic [31:0] fit_mask [64];

  always_ff @(posedge proc_clk)
    if (fit_setting_write)
      case (fit_setting_address[7:4])
        4'd0:    fit_freq[fit_setting_address[3:0]]  <= fit_setting_value[23:0];
        4'd1:    fit_first[fit_setting_address[3:0]] <= fit_setting_value[6:0];
        4'd2:    fit_last[fit_setting_address[3:0]]  <= fit_setting_value[6:0];
        4'd3:    fit_comb[fit_setting_address[3:0]]  <= fit_setting_value[4:0];
        4'd4:    fit_tone[fit_setting_address[3:0]]  <= fit_setting_value[2:0];
        4'd8, 4'd9, 4'd10, 4'd11: fit_mask[fit_setting_address[5:0]] <= fit_setting_value;
        default: ;
      endcase

  // fit read port, one cycle
  always_ff @(posedge proc_clk) fit_rd_data <= fit_rd_addr < 10'd602 ? fit_words[fit_rd_addr] : 32'd0;

  // fit tap, checked word by word; the first three dumps also check the excluded bit of the finished mask
  int tap_count = 0;
  int tap_errors = 0;
  int excluded_errors = 0;
  int excluded_count = 0;
  int fit_starts = 0;
  int tap_dump;
  logic [31:0] tap_mask_word;

  assign tap_dump = tap_count / 8192;
  assign tap_mask_word = dump_masks[(tap_dump % 3) * 64 + {fit_tap_band, fit_tap_channel, fit_tap_bin[6:5]}];

  always_ff @(posedge proc_clk) begin
    if (fit_tap_valid) begin
      if ({fit_tap_band, fit_tap_channel, fit_tap_bin, fit_tap_word} != 13'(tap_count)
          || fit_tap_data != accumulators[{finished_bank, 13'(tap_count)}])
        tap_errors <= tap_errors + 1;
      if (tap_dump < 3 && fit_tap_excluded !== tap_mask_word[fit_tap_bin[4:0]]) excluded_errors <= excluded_errors + 1;
      if (tap_dump < 3 && fit_tap_excluded) excluded_count <= excluded_count + 1;
      tap_count <= tap_count + 1;
    end
    if (fit_start) fit_starts <= fit_starts + 1;
  end

  // transmit capture
  logic [7:0] datagram [2048];
  int datagram_length = 0;
  logic [7:0] response [2048];
  int response_length = 0;
  int response_count = 0;
  int segment_count = 0;
  int dump_errors = 0;
  int order_errors = 0;
  int dump_segments [3] = '{0, 0, 0};
  int dump_bytes [3] = '{0, 0, 0};
  int segments_since_response = 0;
  int response_between_segments = 0;
  int aborts = 0;
  int aborted_bytes = 0;
  int last_length = 0;
  longint last_byte_cycle = -1;
  logic [47:0] last_mac;
  logic [31:0] last_ip;
  int gap = 0;
  bit hold_tx = 1'b0;
  int segments_of [64];
  int segment_order_errors = 0;
  int last_dump_index = -1;

  // Dump segments are checked against the expected dump of their sequence number at the offset of
  // their index, and must arrive in index order. An aborted datagram is dropped with its bytes.
  always @(posedge proc_clk) begin
    if (tx_abort) begin
      aborts = aborts + 1;
      aborted_bytes = datagram_length;
      datagram_length = 0;
    end
    if (tx_valid && tx_ready) begin
      datagram[datagram_length] = tx_data;
      datagram_length = datagram_length + 1;
      if (tx_last) begin
        last_mac = tx_destination_mac;
        last_ip = tx_destination_ip;
        last_length = datagram_length;
        last_byte_cycle = mid_cycle;
        if (tx_destination_port == DUMP_PORT) begin
          int dump_index;
          int segment_index;
          dump_index = int'({datagram[3], datagram[2], datagram[1], datagram[0]});
          segment_index = int'({datagram[5], datagram[4]});
          if (dump_index < 3) begin
            if (segment_index != dump_segments[dump_index]) order_errors = order_errors + 1;
            for (int i = 0; i < datagram_length; i++)
              if (segment_index * 1440 + i >= 70000
                  || datagram[i] !== dump_expected[dump_index * 70000 + segment_index * 1440 + i])
                dump_errors = dump_errors + 1;
            dump_segments[dump_index] = dump_segments[dump_index] + 1;
            dump_bytes[dump_index] = dump_bytes[dump_index] + datagram_length;
          end
          // sequence numbers start again after a proc reset, so a segment 0 opens the count anew
          if (segment_index == 0) segments_of[dump_index % 64] = 0;
          if (segment_index != segments_of[dump_index % 64]) segment_order_errors = segment_order_errors + 1;
          segments_of[dump_index % 64] = segments_of[dump_index % 64] + 1;
          last_dump_index = dump_index;
          segment_count = segment_count + 1;
          segments_since_response = segments_since_response + 1;
        end else begin
          for (int i = 0; i < datagram_length; i++) response[i] = datagram[i];
          response_length = datagram_length;
          response_count = response_count + 1;
          if (segment_count > 0 && segment_count < 48) response_between_segments = response_between_segments + 1;
        end
        datagram_length = 0;
        gap = 12;
      end
    end
    // the transmitter takes no new datagram for a few cycles after one ends
    if (gap > 0) gap = gap - 1;
  end

  always @(negedge proc_clk) tx_ready = gap == 0 && !hold_tx;

  // port 1 as the control unit sees it: a watched response leaves queue_cycles after it is handed
  // over, or never while queue_stuck is set
  int  queue_cycles = 0;
  bit  queue_stuck = 1'b0;
  int  queue_count = 0;
  int  watches = 0;

  always @(posedge proc_clk)
    if (tx_watch) begin
      tx_watch_busy <= 1'b1;
      queue_count   <= queue_cycles;
      watches       <= watches + 1;
    end else if (tx_watch_busy && !queue_stuck) begin
      if (queue_count == 0) tx_watch_busy <= 1'b0;
      else                  queue_count   <= queue_count - 1;
    end

  // host model
  logic [7:0]  command [4096];
  int          command_length;
  logic [31:0] words [1024];
  int          word_count;
  logic [7:0]  result_status [512];
  logic [15:0] result_done [512];
  logic [3:0]  result_op [512];
  logic [31:0] result_data [512];
  int          result_count;
  logic [31:0] response_sequence;
  logic        response_incomplete;

  task automatic put(input logic [31:0] word);
    for (int i = 0; i < 4; i++) begin
      command[command_length] = word[8 * i +: 8];
      command_length = command_length + 1;
    end
  endtask

  task automatic begin_command(input logic [31:0] sequence_number);
    command_length = 0;
    put(sequence_number);
  endtask

  task automatic op_write(input logic [11:0] address, input logic [31:0] value);
    put({OP_WRITE, 12'd1, 4'd0, address});
    put(value);
  endtask

  task automatic op_read(input logic [11:0] address);
    put({OP_READ, 12'd1, 4'd0, address});
  endtask

  // with immediate set the first byte goes out in the current cycle
  task automatic send_datagram(input bit immediate = 1'b0, input bit complete = 1'b1);
    for (int i = 0; i < command_length; i++) begin
      if (i > 0 || !immediate) @(negedge proc_clk);
      rx_valid = 1'b1;
      rx_data = command[i];
      rx_start = i == 0;
      rx_end = complete && i == command_length - 1;
    end
    @(negedge proc_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
  endtask

  task automatic parse_response();
    int position;
    word_count = response_length / 4;
    for (int i = 0; i < word_count; i++)
      words[i] = {response[4 * i + 3], response[4 * i + 2], response[4 * i + 1], response[4 * i]};
    response_sequence = words[0];
    response_incomplete = words[1][31];
    result_count = int'(words[1][15:0]);
    position = 2;
    for (int i = 0; i < result_count; i++) begin
      result_status[i] = words[position][7:0];
      result_op[i] = words[position][15:12];
      result_done[i] = words[position][31:16];
      position = position + 1;
      if (result_op[i] == OP_READ) begin
        result_data[i] = words[position];
        position = position + 1;
      end
    end
    check(position == word_count, "response length matches its results");
  endtask

  task automatic exchange(input string what, input bit immediate = 1'b0);
    int count_before;
    int waited;
    count_before = response_count;
    send_datagram(immediate);
    waited = 0;
    while (response_count == count_before && waited < 20000) begin
      @(posedge proc_clk);
      waited++;
    end
    check(response_count == count_before + 1, {what, ": one response"});
    parse_response();
    check(response_sequence == {command[3], command[2], command[1], command[0]}, {what, ": sequence echoed"});
  endtask

  function automatic logic [31:0] pattern(input logic [11:0] address);
    return {address, 8'hA5, address} ^ 32'h5A5A_0F0F;
  endfunction

  // single register access through the protocol
  logic [31:0] next_sequence = 32'd1;

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [7:0] expect_status,
                                input string what);
    begin_command(next_sequence);
    next_sequence = next_sequence + 1;
    op_write(address, value);
    exchange(what);
    check(result_count == 1 && result_status[0] == expect_status, {what, ": write status"});
    if (result_status[0] != expect_status) $display("  status %0d, expected %0d", result_status[0], expect_status);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input string what);
    begin_command(next_sequence);
    next_sequence = next_sequence + 1;
    op_read(address);
    exchange(what);
    check(result_count == 1 && result_status[0] == STATUS_OK, {what, ": read status"});
    value = result_data[0];
  endtask

  // mask commands: the words of a mask (only those of channels 0 to 7 for D2 and H) and its commit
  task automatic load_mask(input int index, input bit commit, input string what);
    int words;
    words = (index == MASK_D2 || index == MASK_H) ? 32 : 64;
    begin_command(next_sequence);
    next_sequence = next_sequence + 1;
    put({OP_WRITE_BLOCK, 12'(words), 4'd0, A_MASK_LOAD});
    for (int i = 0; i < words; i++) put(masks[64 * index + i]);
    if (commit) op_write(A_MASK_COMMIT, generations[index]);
    exchange(what);
    check(result_status[0] == STATUS_OK && result_done[0] == 16'(words)
          && (!commit || (result_count == 2 && result_status[1] == STATUS_OK)), {what, ": mask words and commit taken"});
  endtask

  // registers and the correlators' copy of the mask in force against the model after its step c
  task automatic mask_check(input int c, input string what);
    logic [31:0] active;
    logic [31:0] pending;
    int errors;
    begin_command(next_sequence);
    next_sequence = next_sequence + 1;
    op_read(A_MASK_ACTIVE);
    op_read(A_MASK_PENDING);
    exchange(what);
    active = result_data[0];
    pending = result_data[1];
    check(active == mask_checks[2 * c] && pending == mask_checks[2 * c + 1],
          $sformatf("%s: mask_active %h and mask_pending %h, model %h and %h", what, active, pending,
                    mask_checks[2 * c], mask_checks[2 * c + 1]));
    errors = 0;
    for (int i = 0; i < 64; i++) if (bus_copy[{mask_active_slot, 6'(i)}] != mask_active_bits[64 * c + i]) errors++;
    check(errors == 0, $sformatf("%s: mask in force as the correlators hold it, %0d words differ", what, errors));
  endtask

  task automatic open_period();
    @(negedge proc_clk);
    mask_open = 1'b1;
    @(negedge proc_clk);
    mask_open = 1'b0;
  endtask

  // a commit executed offset cycles after the deciding cycle (-1 or 0), with the slot in force and
  // the generation of mask_active seen in the deciding cycle and in the next
  logic [1:0]  slot_deciding, slot_next;
  logic [15:0] generation_deciding, generation_next;

  task automatic commit_at_open(input int index, input int offset, input string what);
    begin_command(next_sequence);
    next_sequence = next_sequence + 1;
    op_write(A_MASK_COMMIT, generations[index]);
    fork
      exchange(what);
      begin
        do @(negedge proc_clk); while (!(dut.bus_write && dut.bus_address == A_MASK_COMMIT));
        // a write is executed two cycles after its bus request
        repeat (2 - offset) @(negedge proc_clk);
        mask_open = 1'b1;
        #1;
        slot_deciding = mask_active_slot;
        generation_deciding = dut.mask_active_generation;
        @(negedge proc_clk);
        mask_open = 1'b0;
        #1;
        slot_next = mask_active_slot;
        generation_next = dut.mask_active_generation;
      end
    join
    check(open_cycle - commit_cycle == longint'(-offset),
          $sformatf("%s: commit executed %0d cycles before the deciding cycle", what, open_cycle - commit_cycle));
  endtask

  // ADC SPI model: records the frame and answers reads with 0xA5
  logic [23:0] spi_seen [2];
  int          spi_bits [2];
  logic [1:0]  spi_drive = '0;
  logic [1:0]  spi_value = '0;

  // the pad: the master drives while enabled, the ADC model while it answers
  for (genvar b = 0; b < 2; b++) begin : pad
    assign adc_spi_sdio[b] = adc_spi_sdio_enable[b] ? adc_spi_sdio_out[b] : (spi_drive[b] ? spi_value[b] : 1'bz);
  end

  for (genvar b = 0; b < 2; b++) begin : adc_model
    wire sclk = adc_spi_sclk[b];
    wire csn = adc_spi_csn[b];
    wire sdio = adc_spi_sdio[b];

    always @(negedge csn) spi_bits[b] = 0;
    always @(posedge sclk)
      if (!csn) begin
        spi_seen[b] = {spi_seen[b][22:0], sdio};
        spi_bits[b] = spi_bits[b] + 1;
      end
    logic reading;

    always @(negedge sclk)
      if (!csn && spi_bits[b] >= 16 && spi_bits[b] < 24) begin
        if (spi_bits[b] == 16) reading = spi_seen[b][15];
        if (reading) begin
          spi_drive[b] = 1'b1;
          spi_value[b] = 8'hA5 >> (23 - spi_bits[b]);
        end
      end
    always @(posedge csn) spi_drive[b] = 1'b0;
  end

  // feeder model: slot 0 shows armed two cycles after its arm pulse, as the feeder does
  logic follow_arm = 1'b0;

  always @(posedge slot_arm[0])
    if (follow_arm) begin
      @(negedge proc_clk);
      @(negedge proc_clk);
      slot_armed[0] = 1'b1;
    end

  // time base model: running from a PPS shortly after the start pulse
  always @(posedge start) begin
    repeat (3) @(negedge proc_clk);
    running = 1'b1;
    second = scenario[0][29:0];
    @(negedge proc_clk);
    feed_frame = 32'h0100_0000;
  end

  // feeder frame steps
  task automatic step_frame();
    repeat (6) @(negedge proc_clk);
    feed_frame = feed_frame + 1'b1;
  endtask

  task automatic pulse(input int index);
    @(negedge proc_clk);
    events[index] = 1'b1;
    @(negedge proc_clk);
    events[index] = 1'b0;
  endtask

  logic [31:0] value;
  logic [79:0] entry;
  int          errors;
  int          first_response;
  longint      rise [7];
  longint      left;
  int          watched;
  logic [31:0] saved [1024];
  int          saved_length;
  int          held_segments;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    $readmemh({folder, "/reg_table.hex"}, reg_table);
    $readmemh({folder, "/reg_count.hex"}, reg_count);
    $readmemh({folder, "/accumulators.hex"}, accumulators);
    $readmemh({folder, "/fit.hex"}, fit_words);
    for (int i = 0; i < 3; i++) $readmemh($sformatf("%s/dump_expected_%0d.hex", folder, i), dump_expected, i * 70000);
    $readmemh({folder, "/scenario.hex"}, scenario);
    $readmemh({folder, "/masks.hex"}, masks);
    $readmemh({folder, "/generations.hex"}, generations);
    $readmemh({folder, "/mask_checks.hex"}, mask_checks);
    $readmemh({folder, "/mask_active_bits.hex"}, mask_active_bits);
    $readmemh({folder, "/dump_masks.hex"}, dump_masks);

    repeat (5) @(posedge proc_clk);
    tb_rst = 1'b0;
    repeat (5) @(posedge proc_clk);

    // every register: reset value, read-back of a pattern, refusal of read-only words
    errors = 0;
    for (int i = 0; i < int'(reg_count[0]); i++) begin
      entry = reg_table[i];
      read_register(entry[79:68], value, "reset read");
      if (entry[67:64] == 4'd1 && value != entry[63:32]) begin
        errors++;
        $display("  reset of %03h reads %08h, expected %08h", entry[79:68], value, entry[63:32]);
      end
      if (entry[67:64] == 4'd3 && value != 32'd0) errors++;
    end
    check(errors == 0, "reset values of every configuration word");
    read_register(A_IDENT, value, "ident");
    check(value == 32'h524F4444, "ident");
    read_register(A_REGMAP_VERSION, value, "version");
    check(value == VERSION, "version");

    errors = 0;
    for (int i = 0; i < int'(reg_count[0]); i++) begin
      entry = reg_table[i];
      value = pattern(entry[79:68]);
      if (entry[79:68] == A_PERIOD) value = 32'd5;
      if (entry[79:68] >= A_THRESH_INIT && entry[79:68] < A_THRESH_INIT + 16) value[0] = 1'b1;
      if (entry[67:64] == 4'd1) write_register(entry[79:68], value, STATUS_OK, "pattern write");
      if (entry[67:64] == 4'd2) write_register(entry[79:68], value, STATUS_READ_ONLY, "read-only write");
    end
    for (int i = 0; i < int'(reg_count[0]); i++) begin
      entry = reg_table[i];
      if (entry[67:64] == 4'd1) begin
        read_register(entry[79:68], value, "pattern read");
        if (entry[79:68] == A_PERIOD) begin
          if (value != 32'd5) errors++;
        end else if (entry[79:68] >= A_THRESH_INIT && entry[79:68] < A_THRESH_INIT + 16) begin
          if (value != ((pattern(entry[79:68]) | 32'd1) & entry[31:0])) errors++;
        end else if (value != (pattern(entry[79:68]) & entry[31:0])) begin
          errors++;
          $display("  %03h reads %08h", entry[79:68], value);
        end
      end
    end
    check(errors == 0, "pattern read-back of every configuration word");

    // the ports carry what was written
    check(freq_word[1][3] == pattern(A_FREQ_WORD + 12'd11), "freq_word port");
    check(thresh_init[0][7] == 16'(pattern(A_THRESH_INIT + 12'd7) | 32'd1), "thresh_init port");
    check(fit_mask[22] == pattern(A_FIT_MASK + 12'd22), "fit_mask port");
    check(fit_freq[15] == 24'(pattern(A_FIT_FREQ + 12'd15)), "fit_freq port");
    check(fit_first[4] == 7'(pattern(A_FIT_FIRST + 12'd4)) && fit_last[9] == 7'(pattern(A_FIT_LAST + 12'd9))
          && fit_comb[12] == 5'(pattern(A_FIT_COMB + 12'd12)) && fit_tone[1] == 3'(pattern(A_FIT_TONE + 12'd1)),
          "fit_first, fit_last, fit_comb and fit_tone ports");
    check(slot_delay_rate[1] == {pattern(A_SEGMENT_DELAY_RATE + 12'd3), pattern(A_SEGMENT_DELAY_RATE + 12'd2)},
          "slot_delay_rate port");
    check(own_mac == {16'(pattern(A_OWN_MAC + 12'd1)), pattern(A_OWN_MAC)}, "own_mac port");
    check(period == 5'd5, "period port");
    check(local_shift[1] == 4'(pattern(A_REQUANT_SHIFT + 12'd2))
          && fit_shift_sum[1] == 5'(4'(pattern(A_REQUANT_SHIFT + 12'd2))) + 5'(4'(pattern(A_REQUANT_SHIFT + 12'd3))),
          "requantization shifts and their sum");
    @(negedge proc_clk);
    slot_channel = 4'd9;
    @(negedge proc_clk);
    @(negedge proc_clk);
    check(slot_phase_rate[1] == {16'(pattern(A_SEGMENT_PHASE_RATE + 12'd51)), pattern(A_SEGMENT_PHASE_RATE + 12'd50)},
          "slot_phase_rate read by channel");

    // unmapped words and range checks
    write_register(12'h023, 32'd1, STATUS_UNMAPPED, "unmapped write");
    begin_command(next_sequence);
    next_sequence++;
    op_read(12'h3FF);
    put({OP_READ, 12'd1, 16'h8000});
    exchange("unmapped reads");
    check(result_status[0] == STATUS_UNMAPPED && result_data[0] == 0 && result_status[1] == STATUS_UNMAPPED,
          "unmapped reads");
    write_register(A_PERIOD, 32'd17, STATUS_RANGE, "period 17");
    write_register(A_PERIOD, 32'd0, STATUS_RANGE, "period 0");
    write_register(A_THRESH_INIT, 32'd0, STATUS_RANGE, "threshold 0");

    // command format: block write, bad opcode, truncation, a full response, a short datagram
    begin_command(next_sequence);
    next_sequence++;
    put({OP_WRITE_BLOCK, 12'd3, 4'd0, A_FIT_FREQ});
    put(32'h11);
    put(32'h22);
    put(32'h33);
    put({4'd7, 12'd1, 4'd0, A_SCRATCH});
    op_read(A_SCRATCH);
    exchange("block and bad opcode");
    check(result_count == 2 && result_done[0] == 3 && result_status[0] == STATUS_OK
          && result_status[1] == STATUS_BAD_OPCODE && fit_freq[2] == 24'h33, "block write, then parsing stops");

    begin_command(next_sequence);
    next_sequence++;
    op_read(A_SCRATCH);
    put({OP_WRITE, 12'd1, 4'd0, A_SCRATCH});
    exchange("truncated write");
    check(result_count == 2 && result_status[1] == STATUS_TRUNCATED, "truncated write");

    begin_command(next_sequence);
    next_sequence++;
    for (int i = 0; i < 200; i++) op_read(A_IDENT);
    exchange("full response");
    check(result_count == 179 && response_incomplete && response_length == 360 * 4, "response stops at 360 words");

    command_length = 0;
    command[0] = 8'h55;
    command[1] = 8'h66;
    command_length = 2;
    send_datagram();
    repeat (40) @(posedge proc_clk);
    read_register(A_CMD_BAD, value, "bad count");
    check(value == 1, "short datagram counted");

    // pipeline hazards: a read right behind a write of the same word, a block followed by a
    // read of its middle word, port counters read back to back, and a block cut by a refusal
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_SCRATCH, 32'h0BAD_F00D);
    op_read(A_SCRATCH);
    put({OP_WRITE_BLOCK, 12'd3, 4'd0, A_FREQ_WORD + 12'd4});
    put(32'h4444);
    put(32'h5555);
    put(32'h6666);
    op_read(A_FREQ_WORD + 12'd5);
    op_read(A_ETH0_COUNTER + 12'd3);
    op_read(A_ETH1_COUNTER + 12'd9);
    op_read(A_CMD_BAD);
    exchange("write then read");
    check(result_count == 7 && result_status[0] == STATUS_OK && result_data[1] == 32'h0BAD_F00D,
          "read sees the write just before it");
    check(result_done[2] == 3 && result_data[3] == 32'h5555 && freq_word[0][6] == 32'h6666,
          "read sees the block just before it");
    check(result_data[4] == 32'h0E03 && result_data[5] == 32'h0E19 && result_data[6] == 32'd1,
          "counters read back to back");

    begin_command(next_sequence);
    next_sequence++;
    put({OP_WRITE_BLOCK, 12'd3, 4'd0, A_LATENCY});
    put(32'd77);
    put(32'd0);
    put(32'd0);
    op_read(A_LATENCY);
    op_read(A_DUMP_ENABLE);
    exchange("block cut by a range error");
    check(result_count == 3 && result_status[0] == STATUS_RANGE && result_done[0] == 1
          && result_data[1] == 32'd77 && result_data[2] == 32'd1, "block stops at its first refused word");
    if (result_data[2] != 32'd1)
      $display("  status %0d done %0d, reads %0d %0d", result_status[0], result_done[0], result_data[1], result_data[2]);

    // back to back: each command starts in the cycle after the previous response ends
    for (int i = 0; i < 3; i++) begin
      begin_command(next_sequence);
      next_sequence++;
      op_write(A_SCRATCH, 32'h100 + i);
      op_read(A_SCRATCH);
      exchange("back to back", 1'b1);
      check(result_count == 2 && result_data[1] == 32'h100 + i, "back-to-back command");
    end

    // a repeated sequence number gets the stored response and changes nothing
    write_register(A_SCRATCH, 32'h1111_1111, STATUS_OK, "scratch");
    begin_command(32'hF000_0500);
    op_write(A_SCRATCH, 32'h2222_2222);
    op_read(A_SCRATCH);
    exchange("sequence 500");
    saved_length = response_length;
    for (int i = 0; i < response_length; i++) saved[i] = response[i];
    begin_command(32'hF000_0500);
    op_write(A_SCRATCH, 32'h3333_3333);
    op_read(A_SCRATCH);
    exchange("sequence 500 again");
    errors = response_length == saved_length ? 0 : 1;
    for (int i = 0; i < saved_length; i++) if (response[i] != saved[i][7:0]) errors++;
    check(errors == 0, "repeat answered with the stored response");
    read_register(A_SCRATCH, value, "scratch after repeat");
    check(value == 32'h2222_2222, "repeat not executed again");
    read_register(A_CMD_REPEATED, value, "repeat count");
    check(value == 1, "repeat counted");

    // a command that arrives while a response is pending is dropped
    first_response = response_count;
    begin_command(32'hF000_0600);
    op_write(A_SCRATCH, 32'h6);
    send_datagram();
    begin_command(32'hF000_0601);
    op_write(A_SCRATCH, 32'h7);
    send_datagram();
    repeat (300) @(posedge proc_clk);
    check(response_count == first_response + 1, "second command dropped");
    read_register(A_CMD_DROPPED, value, "dropped count");
    check(value == 1, "dropped command counted");
    read_register(A_SCRATCH, value, "scratch after drop");
    check(value == 32'h6, "dropped command not executed");

    // SPI: a write frame to ADC 0 and a read from ADC 1, with a busy refusal
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_ADC_SPI, 32'h00_1234);
    op_write(A_ADC_SPI + 12'd1, 32'h80_1200);
    op_write(A_ADC_SPI + 12'd1, 32'h80_0013);
    exchange("spi");
    check(result_status[0] == STATUS_OK && result_status[1] == STATUS_OK && result_status[2] == STATUS_BUSY,
          "spi start and busy");
    repeat (200) @(posedge proc_clk);
    read_register(A_ADC_SPI_STATUS + 12'd1, value, "spi status");
    if (value != 32'h0A5) $display("  spi status %h, frames %h %h", value, spi_seen[0], spi_seen[1]);
    check(value == 32'h0A5 && spi_seen[1][23:8] == 16'h8000 + 16'h0012 && spi_seen[0] == 24'h00_1234,
          "spi frames and read data");

    // domain resets follow the response of their command
    write_register(A_RESET_HOLD, 32'd50, STATUS_OK, "reset hold");
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b000_1000);
    send_datagram();
    errors = 0;
    first_response = response_count;
    while (response_count == first_response) begin
      @(posedge proc_clk);
      if (host_reset[3]) errors++;
    end
    check(errors == 0, "domain reset waits for the response");
    repeat (80) @(posedge proc_clk);
    check(host_reset == 7'b000_1000, "eth0_rx held in reset");
    repeat (60) @(posedge proc_clk);
    check(host_reset == 7'd0, "eth0_rx released after reset_hold");

    // segment slots: armed and in-force slots refuse writes
    write_register(A_SEGMENT_DELAY, 32'h10, STATUS_OK, "slot 0 idle");
    begin_command(next_sequence);
    next_sequence++;
    put({OP_WRITE, 12'd1, 4'd0, A_SEGMENT_ARM});
    put(32'd1);
    op_write(A_SEGMENT_DELAY, 32'h11);
    follow_arm = 1'b1;
    exchange("arm slot 0");
    follow_arm = 1'b0;
    check(result_status[0] == STATUS_OK && result_status[1] == STATUS_BUSY, "armed slot refuses a write");
    write_register(A_SEGMENT_PHASE + 12'd32, 32'h1, STATUS_OK, "other slot open");
    @(negedge proc_clk);
    slot_armed[0] = 1'b0;
    current_slot = 1'b0;
    write_register(A_SEGMENT_DELAY + 12'd1, 32'h1, STATUS_BUSY, "slot in force refuses a write");
    write_register(A_SEGMENT_ARM, 32'h1, STATUS_BUSY, "slot in force refuses an arm");
    write_register(A_SEGMENT_START_SECOND + 12'd1, 32'h1, STATUS_OK, "slot 1 open while slot 0 runs");
    write_register(A_SEGMENT_ARM + 12'd1, 32'h1, STATUS_OK, "arm slot 1");
    @(negedge proc_clk);
    slot_armed[1] = 1'b1;
    @(negedge proc_clk);
    slot_armed[1] = 1'b0;
    current_slot = 1'b1;
    write_register(A_SEGMENT_DELAY, 32'h12, STATUS_OK, "slot 0 open after the switch");
    write_register(A_SEGMENT_DELAY + 12'd2, 32'h12, STATUS_BUSY, "slot 1 in force");
    read_register(A_SEGMENT_STATUS, value, "segment status");
    check(value == 32'b1100, "segment status");

    // mask registers at power-up, and a first mask committed while idle
    mask_check(0, "mask at power-up");
    load_mask(MASK_A, 1'b1, "mask A");
    mask_check(1, "mask A pending");
    read_register(A_MASK_LOAD + 12'd5, value, "mask_load read");
    check(value == 0, "mask_load reads 0");

    // start: static registers close, the time base start follows the period arithmetic
    write_register(A_START_SECOND, scenario[0], STATUS_OK, "start second");
    write_register(A_LATENCY, scenario[1], STATUS_OK, "latency");
    write_register(A_PERIOD, scenario[2], STATUS_OK, "period");
    write_register(A_STATION_ID, scenario[3], STATUS_OK, "station");
    write_register(A_DUMP_ENABLE, 32'd1, STATUS_OK, "dump enable");
    write_register(A_HOST_MAC, HOST_MAC[31:0], STATUS_OK, "host mac");
    write_register(A_HOST_MAC + 12'd1, 32'(HOST_MAC[47:32]), STATUS_OK, "host mac");
    write_register(A_HOST_IP, HOST_IP, STATUS_OK, "host ip");
    write_register(A_HOST_PORT, 32'(DUMP_PORT), STATUS_OK, "host port");
    write_register(A_START, 32'd1, STATUS_OK, "start");
    wait (feed_frame == 32'h0100_0000);
    write_register(A_LATENCY, 32'd5, STATUS_RUNNING, "latency refused while running");
    write_register(A_START, 32'd1, STATUS_RUNNING, "second start refused");
    read_register(A_RUN_STATE, value, "run state");
    check(value == 2, "running");

    // the first spectrum after the start opens A, and B waits for the next period
    open_period();
    mask_check(2, "mask A in force");
    load_mask(MASK_B, 1'b1, "mask B");
    mask_check(3, "mask B pending");

    // One period: events before the swap count, the one in the swap cycle does not. The start of
    // a late segment alone sets no flag, a frame run by it does. An ADC loss reported in the
    // first frame of the next period still belongs to this one.
    for (int f = 0; f < 111; f++) begin
      step_frame();
      if (f < 3) pulse(0);
      if (f == 5) pulse(2);
      if (f == 6 || f == 7) pulse(4);
      if (f >= 8 && f < 12) pulse(6);
      if (f >= 12 && f < 17) pulse(1);
      if (f >= 20 && f < 26) pulse(3);
      if (f >= 30 && f < 37) pulse(5);
      if (f >= 40 && f < 48) pulse(7);
      if (f >= 50 && f < 59) pulse(8);
      if (f == 60) pulse(9);
      if (f == 61) pulse(11);
      if (f == 62) pulse(12);
    end
    repeat (6) @(negedge proc_clk);
    feed_frame = feed_frame + 1'b1;
    events[8] = 1'b1;
    events[10] = 1'b1;
    @(negedge proc_clk);
    events = '0;
    pulse(13);
    repeat (100) @(negedge proc_clk);
    open_period();
    mask_check(4, "mask B in force, A finished");
    dump_spectra = {scenario[16][19:0], scenario[14][19:0]};
    dump_valid_spectra = {scenario[17][19:0], scenario[15][19:0]};
    @(negedge proc_clk);
    dump_ready = 2'b11;
    @(negedge proc_clk);
    dump_ready = 2'b00;

    // the fit sees every word once, with the bins that the finished mask excludes, then runs
    wait (fit_starts == 1);
    check(tap_count == 8192 && tap_errors == 0, "fit tap carries every accumulator once, in dump order");
    check(excluded_errors == 0 && excluded_count > 0,
          $sformatf("fit tap excluded bit follows mask A, %0d words differ, %0d excluded", excluded_errors,
                    excluded_count));
    check(fit_period_last_second == scenario[26][29:0], "period last second");
    read_register(A_FIT_ENABLE, value, "fit register read while the fit runs");
    write_register(A_FIT_ENABLE, 32'h1, STATUS_BUSY, "fit register refused while the fit runs");
    repeat (50) @(negedge proc_clk);
    fit_done = 1'b1;
    @(negedge proc_clk);
    fit_done = 1'b0;

    // a register access and a mask command while the dump is sent
    wait (segment_count == 5);
    read_register(A_DUMP_SEQUENCE, value, "read during the dump");
    check(value == 1, "sequence during the dump");
    load_mask(MASK_C, 1'b1, "mask C during the dump");
    mask_check(5, "mask C pending");
    wait (dump_segments[0] == 48);
    repeat (50) @(posedge proc_clk);
    check(response_between_segments >= 1, "response went out between dump segments");
    check(dump_errors == 0 && order_errors == 0 && dump_bytes[0] == int'(scenario[27]),
          "first dump matches the model in every segment, mask A and its generation included");
    if (dump_errors != 0) $display("  %0d dump bytes differ", dump_errors);
    check(last_mac == HOST_MAC && last_ip == HOST_IP, "dump destination");
    read_register(A_DUMP_SENT, value, "dumps sent");
    check(value == 1, "one dump sent");

    // second period, with the port 1 pad skew setup failed for a while
    phy_setup_failed = 2'b10;
    read_register(A_STATUS, value, "status with a failed setup");
    check(value[15:14] == 2'b10, $sformatf("status bits 15:14 read %b", value[15:14]));
    for (int f = 0; f < 199; f++) begin
      step_frame();
      if (f == 30) pulse(11);
      if (f == 50) phy_setup_failed = 2'b00;
      if (f == 100) pulse(14);
    end
    read_register(A_STATUS, value, "status after the setup");
    check(value[15:14] == 2'b00, "status bits 15:14 clear again");
    step_frame();
    pulse(13);
    repeat (100) @(negedge proc_clk);
    open_period();
    mask_check(6, "mask C in force, B finished");
    dump_spectra = {scenario[20][19:0], scenario[18][19:0]};
    dump_valid_spectra = {scenario[21][19:0], scenario[19][19:0]};
    @(negedge proc_clk);
    dump_ready = 2'b11;
    @(negedge proc_clk);
    dump_ready = 2'b00;
    wait (fit_starts == 2);
    check(tap_errors == 0 && excluded_errors == 0, "fit tap of the second dump follows mask B");

    // a commit replaced before it takes effect; D2 loads only channels 0 to 7 into the load slot
    load_mask(MASK_D1, 1'b1, "mask D1");
    mask_check(7, "mask D1 pending");
    load_mask(MASK_D2, 1'b1, "mask D2 replaces D1");
    mask_check(8, "mask D2 pending");
    phy_setup_failed = 2'b01;

    // The transmitter is off from before the first segment until after the next swap, so the header
    // leaves after the counters of its period were reused. It then stops in the middle of a segment
    // and stays off across the next opening, which cuts the dump off.
    hold_tx = 1'b1;
    @(negedge proc_clk);
    fit_done = 1'b1;
    @(negedge proc_clk);
    fit_done = 1'b0;
    for (int f = 0; f < 200; f++) begin
      step_frame();
      if (f == 1) pulse(12);
    end
    check(dump_segments[1] == 0, "no segment before the swap");
    hold_tx = 1'b0;
    wait (dump_segments[1] >= 3);
    wait (datagram_length >= 100 && tx_destination_port == DUMP_PORT);
    hold_tx = 1'b1;
    held_segments = dump_segments[1];
    repeat (100) @(negedge proc_clk);
    check(aborts == 0, "nothing aborted before the opening");
    open_period();
    repeat (20) @(negedge proc_clk);
    check(aborts == 1 && aborted_bytes > 0, $sformatf("segment in progress discarded at the opening, %0d aborts",
                                                      aborts));
    hold_tx = 1'b0;
    repeat (20) @(negedge proc_clk);
    mask_check(9, "mask D2 in force, C finished");
    dump_spectra = {scenario[24][19:0], scenario[22][19:0]};
    dump_valid_spectra = {scenario[25][19:0], scenario[23][19:0]};
    @(negedge proc_clk);
    dump_ready = 2'b11;
    @(negedge proc_clk);
    dump_ready = 2'b00;
    wait (fit_starts == 3);
    check(tap_errors == 0 && excluded_errors == 0, "fit tap of the third dump follows mask C");
    repeat (20) @(negedge proc_clk);
    fit_done = 1'b1;
    @(negedge proc_clk);
    fit_done = 1'b0;
    wait (dump_segments[2] == 48);
    repeat (50) @(posedge proc_clk);
    check(dump_segments[1] == held_segments && held_segments < 48,
          $sformatf("cut dump sent %0d whole segments, %0d before the hold", dump_segments[1], held_segments));
    check(dump_errors == 0 && order_errors == 0 && dump_bytes[2] == int'(scenario[27]),
          "segments of the cut dump and the whole next dump match the model");
    if (dump_errors != 0) $display("  %0d dump bytes differ", dump_errors);
    read_register(A_DUMP_SENT, value, "dumps sent");
    check(value == 2, "two dumps sent");
    read_register(A_DUMP_OVERRUN, value, "overruns");
    check(value == 1, "cut-off counted as an overrun");
    read_register(A_DUMP_SEQUENCE, value, "sequence after the cut-off");
    check(value == 3, "each period took its sequence number");
    phy_setup_failed = 2'b00;

    // a commit executed in the cycle before the deciding cycle takes effect with it
    load_mask(MASK_E, 1'b0, "mask E words");
    commit_at_open(MASK_E, -1, "commit one cycle before the deciding cycle");
    check(slot_deciding != slot_next && generation_deciding == 16'(mask_checks[2 * 9])
          && generation_next == 16'(generations[MASK_E]),
          "slot in force and mask_active change in the cycle after the deciding cycle");
    mask_check(11, "mask E in force");

    // one executed in the deciding cycle waits for the next opening
    load_mask(MASK_F, 1'b0, "mask F words");
    commit_at_open(MASK_F, 0, "commit in the deciding cycle");
    check(slot_deciding == slot_next && generation_next == 16'(generations[MASK_E]),
          "a commit in the deciding cycle leaves the mask in force");
    mask_check(13, "mask F pending after the deciding cycle");
    open_period();
    mask_check(14, "mask F in force");
    check(bus_writes == 64 * 6 + 32 && bus_errors == 0,
          $sformatf("%0d mask words on the bus, %0d into a slot in use", bus_writes, bus_errors));
    load_mask(MASK_G, 1'b1, "mask G");
    mask_check(15, "mask G pending");

    // proc reset in mid-command, then a command in the first cycle after it ends
    write_register(A_SCRATCH, 32'hCAFE, STATUS_OK, "scratch before reset");
    begin_command(32'hF000_0700);
    op_write(A_SCRATCH, 32'hDEAD);
    command_length = 6;
    send_datagram(1'b0, 1'b0);
    @(negedge proc_clk);
    tb_rst = 1'b1;
    repeat (3) @(negedge proc_clk);
    tb_rst = 1'b0;
    running = 1'b0;
    while (proc_rst) @(negedge proc_clk);
    begin_command(32'hF000_0701);
    op_read(A_SCRATCH);
    op_read(A_RUN_STATE);
    exchange("first cycle after a proc reset", 1'b1);
    check(result_status[0] == STATUS_OK && result_data[0] == 32'hCAFE, "configuration kept through a proc reset");
    check(result_data[1] == 0, "unit idle after a proc reset");
    read_register(A_CMD_EXECUTED, value, "counters after reset");
    check(value == 1, "counters cleared by a proc reset");

    // the reset dropped G and kept F in force
    mask_check(16, "pending mask dropped by a proc reset");
    open_period();
    mask_check(17, "mask F still in force after the reset");

    // a mask command as the first command after a proc reset is taken as usual
    @(negedge proc_clk);
    tb_rst = 1'b1;
    repeat (3) @(negedge proc_clk);
    tb_rst = 1'b0;
    while (proc_rst) @(negedge proc_clk);
    begin_command(next_sequence);
    next_sequence = next_sequence + 1;
    put({OP_WRITE_BLOCK, 12'd32, 4'd0, A_MASK_LOAD});
    for (int i = 0; i < 32; i++) put(masks[64 * MASK_H + i]);
    op_write(A_MASK_COMMIT, generations[MASK_H]);
    exchange("mask H in the first cycle after a proc reset", 1'b1);
    check(result_count == 2 && result_status[0] == STATUS_OK && result_status[1] == STATUS_OK, "mask H taken");
    mask_check(18, "mask H pending after a reset");
    open_period();
    mask_check(19, "mask H in force");
    check(bus_errors == 0, "no mask word reached a slot in use");

    // a host proc reset: the response leaves first, and its repeat does not reset again
    begin_command(32'hF000_0800);
    op_write(A_SCRATCH, 32'h8080);
    op_write(A_DOMAIN_RESET, 32'b100_0000);
    first_response = response_count;
    send_datagram();
    wait (response_count == first_response + 1);
    wait (proc_rst);
    check(1'b1, "proc reset follows its response");
    while (proc_rst) @(negedge proc_clk);
    begin_command(32'hF000_0800);
    op_write(A_SCRATCH, 32'h9090);
    op_write(A_DOMAIN_RESET, 32'b100_0000);
    exchange("proc reset repeated");
    repeat (200) @(posedge proc_clk);
    check(!proc_rst && host_reset == 0, "repeat answered without a second reset");
    read_register(A_SCRATCH, value, "scratch after repeat across reset");
    check(value == 32'h8080, "repeat across a reset not executed");

    // LEDs and a port counter
    read_register(A_ETH1_COUNTER + 12'd6, value, "port 1 counter");
    check(value == 32'h0000_0E16, "port counter read through its index");
    check(led[2:0] == 3'b101, "link and band LEDs");

    // two domain bits in one write are held together for reset_hold
    write_register(A_RESET_HOLD, 32'd50, STATUS_OK, "reset hold for two domains");
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b000_0101);
    exchange("two domain bits");
    repeat (80) @(posedge proc_clk);
    check(host_reset == 7'b000_0101, "adc0 and sram held together");
    repeat (60) @(posedge proc_clk);
    check(host_reset == 7'd0, "adc0 and sram released together");

    // a domain bit written with the proc bit is still held for reset_hold
    begin_command(32'hF000_0900);
    op_write(A_DOMAIN_RESET, 32'b100_0100);
    first_response = response_count;
    send_datagram();
    wait (response_count == first_response + 1);
    errors = 0;
    for (int i = 0; i < 200; i++) begin
      @(posedge proc_clk);
      if (host_reset[2]) errors++;
    end
    check(!proc_rst, "proc out of reset after the combined reset");
    check(errors >= 50, $sformatf("sram bit written with the proc bit held %0d cycles, reset_hold 50", errors));

    // the first switch after a proc reset: a slot write checked in the cycle in which the
    // feeder takes the slot
    current_slot = 1'b1;
    follow_arm = 1'b1;
    write_register(A_SEGMENT_ARM, 32'h1, STATUS_OK, "arm slot 0 after the reset");
    follow_arm = 1'b0;
    check(slot_armed[0], "slot 0 shown armed");
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_SEGMENT_PHASE + 12'd2, 32'h77);
    fork
      exchange("slot write at the switch");
      begin
        do @(negedge proc_clk); while (!(dut.bus_write && dut.bus_address == A_SEGMENT_PHASE + 12'd2));
        @(negedge proc_clk);
        slot_armed[0] = 1'b0;
        current_slot = 1'b0;
      end
    join
    check(result_status[0] == STATUS_BUSY,
          $sformatf("slot write in the cycle of the first switch returns status %0d, busy (5) expected", result_status[0]));
    write_register(A_SEGMENT_PHASE + 12'd2, 32'h78, STATUS_BUSY, "slot in force after the first switch");

    // a domain_reset write that executes in the last cycle of an earlier write's 64-cycle count joins it,
    // and both bits wait for the later response
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_SCRATCH, 32'h51);
    fork
      exchange("write latency");
      begin
        write_latency = 0;
        do begin
          @(negedge proc_clk);
          write_latency++;
        end while (!dut.write_apply);
      end
    join
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b000_1000);
    exchange("eth0_rx reset");
    check(dut.reset_waiting && dut.reset_wait > 7'(write_latency + 1), "eth0_rx reset still waits");
    do @(negedge proc_clk); while (!(dut.reset_waiting && dut.reset_wait == 7'(write_latency + 1)));
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b001_0000);
    for (int b = 0; b < 7; b++) rise[b] = -1;
    errors = 0;
    aligned = 1'b0;
    fork
      exchange("eth1_rx reset at the end of the count");
      begin
        do @(negedge proc_clk); while (!dut.write_apply);
        aligned = dut.reset_waiting && dut.reset_wait == 7'd1;
      end
      for (int i = 0; i < 600; i++) begin
        @(negedge proc_clk);
        for (int b = 0; b < 7; b++) if (host_reset[b] && rise[b] < 0) rise[b] = mid_cycle;
        if (host_reset[4]) errors++;
      end
    join
    check(aligned, "eth1_rx reset write executed in the last cycle of the count");
    check(result_status[0] == STATUS_OK, "eth1_rx reset write accepted");
    check(errors >= 50, $sformatf("eth1_rx bit written in the last cycle of an earlier count held %0d cycles, reset_hold 50",
                                  errors));
    check(rise[3] > 0 && rise[3] == rise[4] && rise[3] > last_byte_cycle,
          $sformatf("eth0_rx and eth1_rx reset together after the later response, cycles %0d and %0d, response %0d",
                    rise[3], rise[4], last_byte_cycle));
    repeat (100) @(negedge proc_clk);

    // a reset waits until its response has left port 1, then 64 cycles, for every domain bit
    queue_cycles = 2000;
    for (int b = 0; b < 6; b++) begin
      begin_command(next_sequence);
      next_sequence++;
      op_write(A_DOMAIN_RESET, 32'(1 << b));
      rise[b] = -1;
      left = -1;
      fork
        exchange($sformatf("domain bit %0d with its response queued", b));
        begin
          wait (tx_watch_busy);
          while (tx_watch_busy) begin
            @(negedge proc_clk);
            if (host_reset[b] && rise[b] < 0) rise[b] = mid_cycle;
          end
          left = mid_cycle;
          while (rise[b] < 0 && mid_cycle < left + 200) begin
            @(negedge proc_clk);
            if (host_reset[b]) rise[b] = mid_cycle;
          end
        end
      join
      check(left > 0 && rise[b] - left >= 64 && rise[b] - left <= 68,
            $sformatf("domain bit %0d reset %0d cycles after its response left port 1", b, rise[b] - left));
      repeat (100) @(negedge proc_clk);
    end
    begin_command(32'hF000_0A00);
    op_write(A_SCRATCH, 32'hA0A0);
    op_write(A_DOMAIN_RESET, 32'b100_0000);
    first_response = response_count;
    send_datagram();
    wait (response_count == first_response + 1);
    wait (tx_watch_busy);
    errors = 0;
    while (tx_watch_busy) begin
      @(negedge proc_clk);
      if (proc_rst) errors++;
    end
    left = mid_cycle;
    while (!proc_rst && mid_cycle < left + 200) @(negedge proc_clk);
    check(errors == 0 && proc_rst && mid_cycle - left >= 64 && mid_cycle - left <= 70,
          $sformatf("proc reset %0d cycles after its response left port 1", mid_cycle - left));
    while (proc_rst) @(negedge proc_clk);

    // a later command within the wait: its bits join, and all wait for its own response
    queue_cycles = 500;
    for (int b = 0; b < 7; b++) rise[b] = -1;
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b000_0001);
    exchange("adc0 reset with its response queued");
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b000_0100);
    watched = watches;
    fork
      exchange("sram reset while the adc0 response is queued");
      begin
        wait (watches == watched + 1);
        @(negedge proc_clk);
        while (tx_watch_busy) begin
          @(negedge proc_clk);
          for (int b = 0; b < 7; b++) if (host_reset[b] && rise[b] < 0) rise[b] = mid_cycle;
        end
        left = mid_cycle;
        for (int i = 0; i < 200; i++) begin
          @(negedge proc_clk);
          for (int b = 0; b < 7; b++) if (host_reset[b] && rise[b] < 0) rise[b] = mid_cycle;
        end
      end
    join
    check(rise[0] == rise[2] && rise[2] - left >= 64 && rise[2] - left <= 68,
          $sformatf("adc0 and sram reset together %0d and %0d cycles after the later response left", rise[0] - left,
                    rise[2] - left));
    queue_cycles = 0;
    repeat (100) @(negedge proc_clk);

    // a response that never leaves: the bits take effect 32,768 cycles after the write
    queue_stuck = 1'b1;
    begin_command(next_sequence);
    next_sequence++;
    op_write(A_DOMAIN_RESET, 32'b000_0010);
    rise[1] = -1;
    fork
      exchange("adc1 reset with a response that never leaves");
      begin
        do @(negedge proc_clk); while (!dut.write_apply);
        left = mid_cycle;
        while (!host_reset[1] && mid_cycle < left + 40000) @(negedge proc_clk);
        rise[1] = mid_cycle;
      end
    join
    check(host_reset[1] && rise[1] - left >= 32768 + 64 && rise[1] - left <= 32768 + 70,
          $sformatf("adc1 reset %0d cycles after its write with the response stuck", rise[1] - left));
    queue_stuck = 1'b0;
    repeat (100) @(negedge proc_clk);

    // actions on a busy unit start nothing
    align_busy[0] = 1'b1;
    mdio_busy[1] = 1'b1;
    write_register(A_ADC_ALIGN, 32'h1, STATUS_BUSY, "alignment refused while a sweep runs");
    write_register(A_ETH_MDIO + 12'd1, 32'h0461_2345, STATUS_BUSY, "mdio refused while its master is held");
    repeat (4) @(negedge proc_clk);
    check(align_starts == 0 && mdio_starts == 0, "a refused action started nothing");
    align_busy[0] = 1'b0;
    mdio_busy[1] = 1'b0;
    write_register(A_ETH_MDIO + 12'd1, 32'h0461_2345, STATUS_OK, "mdio taken once its master is free");
    repeat (4) @(negedge proc_clk);
    check(mdio_starts == 1 && mdio_write[1] && mdio_phy_address[1] == 5'd3 && mdio_register[1] == 5'd1
          && mdio_write_data[1] == 16'h2345, "mdio frame started with its fields");

    // the last byte of a dump taken in the deciding cycle: that dump has left and counts as sent
    begin
      int segments_before;
      int starts_before;
      logic [31:0] sent_before;
      logic [31:0] overruns_before;

      read_register(A_DUMP_SENT, sent_before, "dumps sent before a last byte at the deciding cycle");
      read_register(A_DUMP_OVERRUN, overruns_before, "overruns before a last byte at the deciding cycle");
      segments_before = segment_count;
      starts_before = fit_starts;
      @(negedge proc_clk);
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      wait (fit_starts == starts_before + 1);
      repeat (20) @(negedge proc_clk);
      fit_done = 1'b1;
      @(negedge proc_clk);
      fit_done = 1'b0;
      wait (segment_count == segments_before + 47);
      wait (datagram_length == 979);
      hold_tx = 1'b1;
      repeat (10) @(negedge proc_clk);
      check(datagram_length == 979, $sformatf("last segment held %0d bytes into its 980", datagram_length));
      @(posedge proc_clk);
      hold_tx = 1'b0;
      @(negedge proc_clk);
      mask_open = 1'b1;
      @(negedge proc_clk);
      mask_open = 1'b0;
      check(segment_count == segments_before + 48 && last_length == 980 && open_cycle == last_byte_cycle,
            $sformatf("last segment of %0d bytes left with its last byte in the deciding cycle", last_length));
      repeat (50) @(negedge proc_clk);
      check(aborts == 1, "no abort after a segment whose last byte left in the deciding cycle");
      read_register(A_DUMP_SENT, value, "dumps sent after a last byte at the deciding cycle");
      check(value == sent_before + 1, "that dump counted as sent");
      read_register(A_DUMP_OVERRUN, value, "overruns after a last byte at the deciding cycle");
      check(value == overruns_before, "and not as an overrun");
    end

    // an opening while the fit still runs: that dump waits for fit_done and sends nothing, and the
    // period that ends meanwhile is not sent either
    begin
      int segments_before;
      int starts_before;
      logic [31:0] overruns_before;

      segments_before = segment_count;
      starts_before = fit_starts;
      read_register(A_DUMP_OVERRUN, overruns_before, "overruns before an opening during the fit");
      @(negedge proc_clk);
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      wait (fit_starts == starts_before + 1);
      open_period();
      repeat (20) @(negedge proc_clk);
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      repeat (20) @(negedge proc_clk);
      fit_done = 1'b1;
      @(negedge proc_clk);
      fit_done = 1'b0;
      repeat (3000) @(negedge proc_clk);
      check(segment_count == segments_before && fit_starts == starts_before + 1,
            "no segment of a dump whose period was reopened during its fit, and no later dump");
      read_register(A_DUMP_OVERRUN, value, "overruns after an opening during the fit");
      check(value == overruns_before + 2, $sformatf("both periods counted as overruns, %0d", value - overruns_before));
      read_register(A_STATUS, value, "status after the dropped dump");
      check(!value[STATUS_BIT_DUMP_BUSY], "dump engine idle again");
    end

    // A dump cut off in its last segment: that segment is discarded, the dump counts as an overrun,
    // and the dump of the period that has just finished leaves whole with its own sequence number. The
    // last segment is held in its last word, so the cut lands between the last issue and the last byte.
    // The next dump starts at once, as at the top level, because any datagram in between would clear
    // a last-segment flag left set by the cut.
    begin
      int segments_before;
      int starts_before;
      int aborts_before;
      int cut_dump;
      logic [31:0] sent_before;
      logic [31:0] overruns_before;
      logic [31:0] sequence_before;

      read_register(A_DUMP_SENT, sent_before, "dumps sent before a cut in the last segment");
      read_register(A_DUMP_OVERRUN, overruns_before, "overruns before a cut in the last segment");
      read_register(A_DUMP_SEQUENCE, sequence_before, "sequence before a cut in the last segment");
      cut_dump = int'(sequence_before);
      segments_before = segment_count;
      starts_before = fit_starts;
      aborts_before = aborts;
      @(negedge proc_clk);
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      wait (fit_starts == starts_before + 1);
      repeat (20) @(negedge proc_clk);
      fit_done = 1'b1;
      @(negedge proc_clk);
      fit_done = 1'b0;
      wait (segment_count == segments_before + 47);
      wait (datagram_length == 978);
      hold_tx = 1'b1;
      repeat (100) @(negedge proc_clk);
      check(aborts == aborts_before && segments_of[cut_dump % 64] == 47 && datagram_length >= 978
            && datagram_length < 980, $sformatf("last segment held %0d bytes into its 980", datagram_length));
      open_period();
      repeat (5) @(negedge proc_clk);
      check(aborts == aborts_before + 1 && aborted_bytes >= 978,
            $sformatf("last segment discarded at the opening, %0d aborts, %0d bytes", aborts - aborts_before,
                      aborted_bytes));
      hold_tx = 1'b0;
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      wait (fit_starts == starts_before + 2);
      repeat (20) @(negedge proc_clk);
      fit_done = 1'b1;
      @(negedge proc_clk);
      fit_done = 1'b0;
      for (int i = 0; i < 200_000 && segment_count < segments_before + 47 + 48; i++) @(negedge proc_clk);
      repeat (3000) @(negedge proc_clk);
      check(segments_of[cut_dump % 64] == 47, "no segment of the cut dump after the cut");
      check(segment_count == segments_before + 47 + 48 && segments_of[(cut_dump + 1) % 64] == 48
            && last_dump_index == cut_dump + 1 && last_length == 980,
            $sformatf("dump after the cut sent %0d segments, the last of %0d bytes", segments_of[(cut_dump + 1) % 64],
                      last_length));
      check(segment_order_errors == 0 && aborts == aborts_before + 1, "dump after the cut in segment order, none aborted");
      read_register(A_DUMP_SENT, value, "dumps sent after the cut in the last segment");
      check(value == sent_before + 1, $sformatf("%0d dumps counted as sent around the cut, 1 expected", value - sent_before));
      read_register(A_DUMP_OVERRUN, value, "overruns after the cut in the last segment");
      check(value == overruns_before + 1, $sformatf("%0d overruns counted around the cut, 1 expected",
                                                    value - overruns_before));
      read_register(A_DUMP_SEQUENCE, value, "sequence after the cut in the last segment");
      check(value == sequence_before + 2, "each period around the cut took its sequence number");
    end

    // dump_enable cleared during a dump: that dump completes, the next period is not sent
    begin
      int segments_before;
      int starts_before;
      logic [31:0] sequence_before;

      segments_before = segment_count;
      starts_before = fit_starts;
      read_register(A_DUMP_SEQUENCE, sequence_before, "sequence before the last dumps");
      @(negedge proc_clk);
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      wait (fit_starts == starts_before + 1);
      repeat (20) @(negedge proc_clk);
      fit_done = 1'b1;
      @(negedge proc_clk);
      fit_done = 1'b0;
      wait (segment_count == segments_before + 3);
      write_register(A_DUMP_ENABLE, 32'd0, STATUS_OK, "dump_enable cleared during a dump");
      for (int i = 0; i < 200_000 && segment_count < segments_before + 48; i++) @(negedge proc_clk);
      check(segment_count == segments_before + 48, $sformatf("dump completed after dump_enable was cleared, %0d segments",
                                                             segment_count - segments_before));
      @(negedge proc_clk);
      dump_ready = 2'b11;
      @(negedge proc_clk);
      dump_ready = 2'b00;
      repeat (20_000) @(negedge proc_clk);
      check(segment_count == segments_before + 48 && fit_starts == starts_before + 1, "no dump while dump_enable is clear");
      read_register(A_DUMP_SEQUENCE, value, "sequence after the last dumps");
      check(value == sequence_before + 2, "a period without a dump still takes a sequence number");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_control failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_control timed out");
  end

endmodule
