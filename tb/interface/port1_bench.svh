  import eth_pkg::*;
  import regmap_pkg::*;

  localparam logic [47:0] CTRL_MAC = 48'h02_44_44_4F_52_00;
  localparam logic [31:0] CTRL_IP = 32'hC0A8_0A02;
  localparam logic [15:0] CTRL_PORT = 16'd50000;
  localparam logic [47:0] HOST_MAC = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] DUMP_PORT = 16'd40001;
  localparam real RX_QUARTER = 2.0005;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  logic proc_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic eth_txc_clk = 1'b0;
  logic por = 1'b1;

  always #6.25 proc_clk = !proc_clk;
  always #4.0 eth_tx_clk = !eth_tx_clk;
  always @(eth_tx_clk) eth_txc_clk <= #2.0 eth_tx_clk;

  int count = 0;

  always @(posedge proc_clk) count <= count + 1;

  // domain resets as the top level builds them, driven by the control unit's host_reset
  logic [6:0] host_reset;
  logic       proc_async_rst;
  logic       proc_rst_root;
  logic       control_rst;
  logic       port1_rst;
  logic       eth_tx_rst;
  logic       eth1_rx_rst;
  logic       eth1_rxc = 1'b0;

  assign proc_async_rst = por || host_reset[6];

  reset_sync proc_reset (.clk(proc_clk), .async_rst(proc_async_rst), .rst(proc_rst_root));
  reset_fanout control_copy (.clk(proc_clk), .async_rst(proc_async_rst), .rst_in(proc_rst_root), .rst_out(control_rst));
  reset_fanout port1_copy (.clk(proc_clk), .async_rst(proc_async_rst), .rst_in(proc_rst_root), .rst_out(port1_rst));
  reset_sync eth_tx_reset (.clk(eth_tx_clk), .async_rst(por || host_reset[5]), .rst(eth_tx_rst));
  reset_sync eth1_rx_reset (.clk(eth1_rxc), .async_rst(por || host_reset[4]), .rst(eth1_rx_rst));

  // port 1 and the control unit, joined as in the top level
  logic [3:0]  eth1_rxd = '0;
  logic        eth1_rx_ctl = 1'b0;
  logic [3:0]  eth1_txd;
  logic        eth1_tx_ctl;
  logic        eth1_txc;
  logic        eth1_mdc;
  wire         eth1_mdio;
  logic        eth1_rst_n;

  // nets between the two units, generated from the top level with their connections
  `include "port1_links.svh"

  logic [1:0]       link_up;
  logic [1:0][1:0]  link_speed;
  logic [1:0]       link_full_duplex;
  logic [1:0][3:0]  counter_index;
  logic [1:0][31:0] counter_value;
  logic [1:0]       mdio_start;
  logic [1:0]       mdio_write;
  logic [1:0][4:0]  mdio_phy_address;
  logic [1:0][4:0]  mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0][15:0] mdio_read_data;
  logic [1:0]       mdio_busy;
  logic [1:0]       phy_reset;
  logic [1:0]       phy_interrupt;
  logic [1:0]       phy_setup_failed;

  assign link_up[0] = 1'b1;
  assign link_speed[0] = 2'b10;
  assign link_full_duplex[0] = 1'b1;
  assign counter_value[0] = '0;
  assign mdio_read_data[0] = '0;
  assign mdio_busy[0] = 1'b0;
  assign phy_interrupt[0] = 1'b0;
  assign phy_setup_failed[0] = 1'b0;

  pullup (eth1_mdio);

  // the pad skew setup waits longer than any run, so the idle MDIO line plays no part
  eth_port1 #(.MDIO_HALF_PERIOD(4), .PHY_WAIT(4_000_000)) port1 (
    .proc_clk, .proc_rst(port1_rst), .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk(eth1_rxc), .rx_rst(eth1_rx_rst),
    .rgmii_txc(eth1_txc), .rgmii_tx_ctl(eth1_tx_ctl), .rgmii_txd(eth1_txd),
    .rgmii_rx_ctl(eth1_rx_ctl), .rgmii_rxd(eth1_rxd),
    .mdc(eth1_mdc), .mdio(eth1_mdio), .phy_rst_n(eth1_rst_n), .phy_int_n(1'b1),
    `PORT1_LINKS,
    .link_up(link_up[1]), .link_speed(link_speed[1]), .link_full_duplex(link_full_duplex[1]),
    .counter_index(counter_index[1]), .counter_value(counter_value[1]),
    .mdio_start(mdio_start[1]), .mdio_write(mdio_write[1]), .mdio_phy_address(mdio_phy_address[1]),
    .mdio_register(mdio_register[1]), .mdio_write_data(mdio_write_data[1]), .mdio_read_data(mdio_read_data[1]),
    .mdio_busy(mdio_busy[1]), .phy_reset(phy_reset[1]), .phy_interrupt(phy_interrupt[1]),
    .phy_setup_failed(phy_setup_failed[1])
  );

  // correlator and fit ports behind the dump, with words that need not mean anything here
  logic [1:0]       dump_ready = '0;
  logic             fit_done = 1'b0;
  logic             fit_start;
  logic [11:0]      dump_rd_addr;
  logic [1:0][39:0] dump_rd_data;
  logic [9:0]       fit_rd_addr;
  logic [31:0]      fit_rd_data;

  always_ff @(posedge proc_clk) begin
    dump_rd_data[0] <= {28'd0, dump_rd_addr};
    dump_rd_data[1] <= {28'd1, dump_rd_addr};
    fit_rd_data     <= {22'd0, fit_rd_addr};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  control_unit #(.CYCLES_PER_SECOND(256_000), .SPI_HALF_PERIOD(2), .LED_FLASH_CYCLES(100)) control (
    .proc_clk, .proc_rst(control_rst),
    `CONTROL_LINKS,
    .own_mac(), .peer_mac(), .own_ip(), .peer_ip(), .vdif_port(), .station_id(), .peer_station(), .vdif_epoch(),
    .frame_bad_fcs(1'b0), .frame_late(2'b00), .frame_early(2'b00), .frame_duplicate(2'b00),
    .link_up, .link_speed, .link_full_duplex, .counter_index, .counter_value,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data, .mdio_read_data,
    .mdio_busy, .phy_reset, .phy_interrupt, .phy_setup_failed,
    .start(), .start_second(), .running(1'b0), .second(30'd1000), .pps_accept(1'b0), .pps_off(1'b0), .pps_missing(1'b0),
    .freq_word(), .phase_word(), .pcal_word(), .thresh_init(), .threshold('0),
    .align_start(), .align_busy(2'b00), .align_tap('0), .align_fail('0), .adc_band_valid(2'b11), .adc_restart(2'b00),
    .fifo_slip(2'b00),
    .adc_spi_sclk(), .adc_spi_csn(), .adc_spi_sdio_out(), .adc_spi_sdio_enable(), .adc_spi_sdio_in(2'b00), .adc_pdwn(),
    .clock_lost(4'd0), .clock_restart(4'd0), .host_reset,
    .latency(), .slot_arm(), .slot_start_second(), .slot_start_frame(), .slot_delay(), .slot_delay_rate(),
    .slot_delay_accel(), .slot_channel(4'd0), .slot_phase(), .slot_phase_rate(), .slot_phase_accel(),
    .slot_armed(2'b00), .current_slot(1'b0), .segment_late(1'b0), .feed_frame(32'd0), .frame_lost(2'b00),
    .read_miss(1'b0), .local_hole_valid(1'b0), .local_hole('0), .write_drop(1'b0), .sram_up(1'b1),
    .period(), .local_shift(), .remote_shift(), .dump_rd_addr, .dump_rd_data, .dump_ready, .dump_spectra('0),
    .dump_valid_spectra('0),
    .mask_write(), .mask_write_slot(), .mask_write_channel(), .mask_write_word(), .mask_write_data(),
    .mask_active_slot(), .mask_open(1'b0),
    .fit_enable(), .fit_setting_write(), .fit_setting_address(), .fit_setting_value(), .fit_grid_step(),
    .fit_grid_half(), .fit_shift_sum(), .fit_tap_valid(), .fit_tap_band(), .fit_tap_channel(), .fit_tap_bin(),
    .fit_tap_word(), .fit_tap_data(), .fit_tap_excluded(), .fit_start, .fit_period_last_second(), .fit_done,
    .fit_rd_addr, .fit_rd_data,
    .led()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // frame under construction, destination MAC to the last byte before the FCS
  logic [7:0] frame [2048];
  int         frame_length;
  logic [7:0] payload [2048];
  int         payload_length;

  task automatic put_byte(input logic [7:0] value);
    frame[frame_length] = value;
    frame_length++;
  endtask

  task automatic put_payload_word(input logic [31:0] word);
    for (int i = 0; i < 4; i++) begin
      payload[payload_length] = word[8 * i +: 8];
      payload_length++;
    end
  endtask

  // Ethernet II, IPv4 with DF and TTL 64, and UDP with checksum 0, padded to 60 bytes; the UDP length
  // field may differ from the payload given
  task automatic build_udp(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                           input logic [31:0] source_ip, input logic [31:0] destination_ip,
                           input logic [15:0] source_port, input logic [15:0] destination_port,
                           input logic [15:0] identification, input logic [15:0] udp_length);
    logic [15:0] ip_length;
    logic [19:0] sum;
    ip_length = udp_length + 16'd20;
    frame_length = 0;
    for (int i = 5; i >= 0; i--) put_byte(destination_mac[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) put_byte(source_mac[8 * i +: 8]);
    put_byte(8'h08);
    put_byte(8'h00);
    put_byte(8'h45);
    put_byte(8'h00);
    put_byte(ip_length[15:8]);
    put_byte(ip_length[7:0]);
    put_byte(identification[15:8]);
    put_byte(identification[7:0]);
    put_byte(8'h40);
    put_byte(8'h00);
    put_byte(8'd64);
    put_byte(8'd17);
    put_byte(8'h00);
    put_byte(8'h00);
    for (int i = 3; i >= 0; i--) put_byte(source_ip[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) put_byte(destination_ip[8 * i +: 8]);
    sum = '0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    {frame[24], frame[25]} = ip_fold(sum);
    put_byte(source_port[15:8]);
    put_byte(source_port[7:0]);
    put_byte(destination_port[15:8]);
    put_byte(destination_port[7:0]);
    put_byte(udp_length[15:8]);
    put_byte(udp_length[7:0]);
    put_byte(8'h00);
    put_byte(8'h00);
    for (int i = 0; i < payload_length; i++) put_byte(payload[i]);
    while (frame_length < 60) put_byte(8'h00);
  endtask

  // Receive lines of both ports: bit 8 data valid, bit 9 the last FCS byte. Between frames the PHY
  // sends its in-band status (link up, 1000 Mb/s, full duplex).
  logic [9:0] line0 [$];
  logic [9:0] line1 [$];
  realtime    commit0 [$];
  realtime    commit1 [$];

  task automatic push_line(input int port, input logic [9:0] entry);
    if (port == 0) line0.push_back(entry);
    else line1.push_back(entry);
  endtask

  // the whole frame and its gap enter the line at once, so the gap is exact
  task automatic queue_frame(input int port, input int gap);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < frame_length; i++) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 7; i++) push_line(port, 10'h155);
    push_line(port, 10'h1D5);
    for (int i = 0; i < frame_length; i++) push_line(port, {2'b01, frame[i]});
    for (int i = 0; i < 4; i++) push_line(port, {i == 3, 1'b1, crc[8 * i +: 8]});
    for (int i = 0; i < gap; i++) push_line(port, 10'h0DD);
  endtask

  initial begin : port1_line
    logic [9:0] entry;
    #1.3;
    forever begin
      entry = line1.size() != 0 ? line1.pop_front() : 10'h0DD;
      eth1_rxd = entry[3:0];
      eth1_rx_ctl = entry[8];
      #(RX_QUARTER);
      eth1_rxc = 1'b1;
      #(RX_QUARTER);
      eth1_rxd = entry[7:4];
      #(RX_QUARTER);
      eth1_rxc = 1'b0;
      #(RX_QUARTER);
      if (entry[9]) commit1.push_back($realtime);
    end
  end

  // Port 1 transmit pins, sampled on TXC as the PHY does. TX_CTL carries TX_EN on the rising edge and
  // TX_EN xor TX_ER on the falling one. A frame is whole with seven preamble bytes, the delimiter,
  // no TX_ER and a good FCS over at least 64 bytes.
  localparam int WIRE_FRAMES = 1024;

  logic [7:0] wire_store [1 << 19];
  int         wire_fill = 0;
  int         wire_frames = 0;
  int         wire_first [WIRE_FRAMES];
  int         wire_length [WIRE_FRAMES];
  bit         wire_whole [WIRE_FRAMES];
  realtime    wire_start [WIRE_FRAMES];
  realtime    wire_end [WIRE_FRAMES];
  bit         wire_active = 1'b0;
  bit         wire_error;
  realtime    wire_last_byte;
  int         stray_errors = 0;
  logic [3:0] tx_low;
  logic       tx_enable;

  always @(posedge eth1_txc) begin
    tx_low = eth1_txd;
    tx_enable = eth1_tx_ctl;
  end

  always @(negedge eth1_txc)
    if (tx_enable === 1'b1) begin
      if (!wire_active) begin
        wire_active = 1'b1;
        wire_error = 1'b0;
        wire_first[wire_frames % WIRE_FRAMES] = wire_fill;
        wire_start[wire_frames % WIRE_FRAMES] = $realtime;
      end
      if (eth1_tx_ctl !== 1'b1) wire_error = 1'b1;
      wire_store[wire_fill % (1 << 19)] = {eth1_txd, tx_low};
      wire_fill++;
      wire_last_byte = $realtime;
    end else begin
      if (eth1_tx_ctl === 1'b1) stray_errors++;
      if (wire_active) begin : close
        int index;
        int length;
        logic [31:0] crc;
        bit whole;
        index = wire_frames % WIRE_FRAMES;
        length = wire_fill - wire_first[index];
        whole = !wire_error && length >= 72;
        for (int i = 0; i < 8 && whole; i++) whole = wire_store[(wire_first[index] + i) % (1 << 19)] == (i == 7 ? 8'hD5 : 8'h55);
        crc = '1;
        for (int i = 8; i < length; i++) crc = crc32_byte(crc, wire_store[(wire_first[index] + i) % (1 << 19)]);
        wire_length[index] = length;
        wire_whole[index] = whole && crc == CRC_RESIDUE;
        wire_end[index] = wire_last_byte;
        wire_active = 1'b0;
        wire_frames++;
      end
    end

  // byte k of frame i, counted from the destination MAC
  function automatic logic [7:0] wire_byte(input int index, input int position);
    return wire_store[(wire_first[index % WIRE_FRAMES] + 8 + position) % (1 << 19)];
  endfunction

  function automatic logic [15:0] wire_destination_port(input int index);
    if (wire_length[index % WIRE_FRAMES] < 8 + 42 || {wire_byte(index, 12), wire_byte(index, 13)} != 16'h0800
        || wire_byte(index, 23) != 8'd17)
      return 16'd0;
    return {wire_byte(index, 36), wire_byte(index, 37)};
  endfunction

  function automatic logic [31:0] wire_word(input int index, input int word);
    return {wire_byte(index, 45 + 4 * word), wire_byte(index, 44 + 4 * word), wire_byte(index, 43 + 4 * word),
            wire_byte(index, 42 + 4 * word)};
  endfunction

  // command datagrams
  logic [31:0] command [512];
  int          command_words;
  int          command_identification = 0;

  task automatic begin_command(input logic [31:0] sequence_number);
    command[0] = sequence_number;
    command_words = 1;
  endtask

  task automatic op_write(input logic [11:0] address, input logic [31:0] value);
    command[command_words] = {OP_WRITE, 12'd1, 4'd0, address};
    command[command_words + 1] = value;
    command_words += 2;
  endtask

  task automatic op_read(input logic [11:0] address);
    command[command_words] = {OP_READ, 12'd1, 4'd0, address};
    command_words++;
  endtask

  task automatic queue_command();
    payload_length = 0;
    for (int i = 0; i < command_words; i++) put_payload_word(command[i]);
    build_udp(CTRL_MAC, HOST_MAC, HOST_IP, CTRL_IP, HOST_PORT, CTRL_PORT, 16'(command_identification),
              16'(8 + payload_length));
    command_identification++;
    queue_frame(1, 12);
  endtask

  // the first frame to the host's command port from frame first on, or -1 after the time-out
  task automatic await_response(input int first, input int cycles, output int index);
    index = -1;
    for (int i = 0; i < cycles && index < 0; i++) begin
      @(negedge proc_clk);
      for (int k = first; k < wire_frames && index < 0; k++)
        if (wire_destination_port(k) == HOST_PORT) index = k;
    end
  endtask

  // the response frame against the one the unit must send: every byte, with the identification
  // taken from the frame itself, and a good FCS
  logic [31:0] expected [64];
  int          expected_words;

  task automatic check_response(input int index, input string what);
    logic [15:0] ident;
    bit match;
    int slot;
    slot = index % WIRE_FRAMES;
    ident = {wire_byte(index, 18), wire_byte(index, 19)};
    payload_length = 0;
    for (int i = 0; i < expected_words; i++) put_payload_word(expected[i]);
    build_udp(HOST_MAC, CTRL_MAC, CTRL_IP, HOST_IP, CTRL_PORT, HOST_PORT, ident, 16'(8 + payload_length));
    check(wire_whole[slot], $sformatf("%s: response whole on the wire (preamble, no TX_ER, FCS), %0d bytes",
                                      what, wire_length[slot]));
    match = wire_length[slot] == 8 + frame_length + 4;
    for (int i = 0; i < frame_length && match; i++) match = wire_byte(index, i) == frame[i];
    check(match, $sformatf("%s: response bytes as sent for the command", what));
    if (!match)
      for (int i = 0; i < frame_length; i++)
        if (wire_byte(index, i) != frame[i]) begin
          $display("  byte %0d of %0d is %h, %h expected", i, wire_length[slot] - 12, wire_byte(index, i), frame[i]);
          break;
        end
  endtask

  task automatic power_up();
    por = 1'b1;
    repeat (8) @(negedge proc_clk);
    por = 1'b0;
    repeat (200) @(negedge proc_clk);
  endtask
