`timescale 1ns / 1ps

module tb_gate;

  localparam int FRAMES_WANTED = 4;
  localparam real TIME_LIMIT_US = 600.0;

  // addresses of this test
  localparam logic [47:0] CTRL_MAC = 48'h02_44_44_4F_52_00;
  localparam logic [31:0] CTRL_IP = 32'hC0A8_0A02;
  localparam logic [15:0] CTRL_PORT = 16'd50000;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [47:0] OWN_MAC = 48'h02_44_44_4F_52_01;
  localparam logic [47:0] PEER_MAC = 48'h02_44_44_4F_52_02;
  localparam logic [31:0] OWN_IP = 32'h0A00_0001;
  localparam logic [31:0] PEER_IP = 32'h0A00_0002;
  localparam logic [15:0] VDIF_PORT = 16'd10001;
  localparam logic [15:0] STATION = 16'h4D57;
  localparam logic [15:0] PEER_STATION = 16'h4B4B;
  localparam logic [5:0] EPOCH = 6'd53;
  localparam logic [29:0] START_SECOND = 30'd12345;
  localparam logic [31:0] SCRATCH = 32'h5AC3_96E1;

  // The first spectrum after the start opens the banks. With latency 0 its frame has g_f = 0, so its
  // deciding cycle is D_OPEN counted from the first cycle of tb_running.
  localparam int D_OPEN = 1420;

  // interference mask: a few bins of two channels in each band, bit k of channel 8b + c excluding natural bin k
  localparam logic [15:0] GENERATION = 16'h3A5C;
  logic [127:0] mask [16];
  int           masked_bins [2] = '{0, 0};

  initial begin
    for (int i = 0; i < 16; i++) mask[i] = '0;
    mask[0][0] = 1'b1;
    mask[0][1] = 1'b1;
    mask[0][63] = 1'b1;
    mask[0][64] = 1'b1;
    mask[0][127] = 1'b1;
    mask[5][47:40] = '1;
    mask[8][96] = 1'b1;
    mask[13][21:20] = '1;
    mask[13][100] = 1'b1;
    for (int i = 0; i < 16; i++) masked_bins[i / 8] += $countones(mask[i]);
  end

  logic        ref_clk_10m = 1'b0;
  logic        pps_in = 1'b0;
  logic [1:0]  dco = '0;
  logic [5:0]  adc_lanes [2];
  logic [1:0]  rxc = '0;
  logic [1:0]  rx_ctl = '0;
  logic [3:0]  rxd [2];
  wire  [1:0]  spi_sdio;
  wire  [1:0]  mdio;
  wire  [71:0] sram_dq;

  logic        adc0_spi_sclk, adc0_spi_csn, adc0_pdwn;
  logic        adc1_spi_sclk, adc1_spi_csn, adc1_pdwn;
  logic [1:0]  txc, tx_ctl, mdc, phy_rst_n;
  logic [3:0]  txd [2];
  logic [3:0]  led;
  logic [20:0] sram_a;
  logic        sram_ce1_n, sram_we_n, sram_adv_ld, sram_oe_n;
  logic [1:0]  sram_clk;

  pullup (spi_sdio[0]);
  pullup (spi_sdio[1]);
  pullup (mdio[0]);
  pullup (mdio[1]);

  // no SRAM on the bus, reads return 0 and every ring word fails its tag
  for (genvar i = 0; i < 72; i++) begin : keeper
    pulldown (sram_dq[i]);
  end

  ddor_top dut (
    .ref_clk_10m, .pps_in,
    .adc0_dco(dco[0]), .adc0_d(adc_lanes[0]), .adc0_spi_sclk, .adc0_spi_csn, .adc0_spi_sdio(spi_sdio[0]), .adc0_pdwn,
    .adc1_dco(dco[1]), .adc1_d(adc_lanes[1]), .adc1_spi_sclk, .adc1_spi_csn, .adc1_spi_sdio(spi_sdio[1]), .adc1_pdwn,
    .eth0_txc(txc[0]), .eth0_tx_ctl(tx_ctl[0]), .eth0_txd(txd[0]), .eth0_rxc(rxc[0]), .eth0_rx_ctl(rx_ctl[0]),
    .eth0_rxd(rxd[0]), .eth0_mdc(mdc[0]), .eth0_mdio(mdio[0]), .eth0_rst_n(phy_rst_n[0]), .eth0_int_n(1'b1),
    .eth1_txc(txc[1]), .eth1_tx_ctl(tx_ctl[1]), .eth1_txd(txd[1]), .eth1_rxc(rxc[1]), .eth1_rx_ctl(rx_ctl[1]),
    .eth1_rxd(rxd[1]), .eth1_mdc(mdc[1]), .eth1_mdio(mdio[1]), .eth1_rst_n(phy_rst_n[1]), .eth1_int_n(1'b1),
    .led,
    .sram_dq, .sram_a, .sram_ce1_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL %s at %0t", text, $time);
  endtask

  // station reference
  always #50 ref_clk_10m = ~ref_clk_10m;

  // ADCs: noise samples, bit 2i+1 of lane i for the rising DCO edge and bit 2i for the falling one,
  // with the DCO edges in the middle of each bit
  // The rising DCO edges come 8.8 ns (band 0) and 7.9 ns (band 1) after each reference-aligned proc_clk
  // edge. The RTL's simulation PLL runs proc_clk half a period later than the netlist's PLL model, and an
  // edge in the first half of the period would leave the two crossing FIFOs one sample apart.
  for (genvar band = 0; band < 2; band++) begin : adc
    logic [31:0] state = 32'h1234_5678 + band;
    logic [11:0] sample;

    initial begin
      adc_lanes[band] = '0;
      #(5.7 - 0.9 * band);
      forever begin
        state = state * 32'd1664525 + 32'd1013904223;
        sample = state[27:16];
        for (int lane = 0; lane < 6; lane++) adc_lanes[band][lane] = sample[2 * lane + 1];
        #3.125 dco[band] = 1'b1;
        #3.125;
        for (int lane = 0; lane < 6; lane++) adc_lanes[band][lane] = sample[2 * lane];
        #3.125 dco[band] = 1'b0;
        #3.125;
      end
    end
  end

  // CRC-32 of Ethernet over bytes first to last
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // port 1 commands: payload words, the response they must get, and the frame on the wire
  logic [31:0] payload [$];
  logic [31:0] block [$];
  logic [31:0] expected [$];
  int          operations;
  logic [7:0]  command [0:1023];
  int          command_length = 0;
  int          commands_requested = 0;
  int          commands_sent = 0;

  task automatic put8(input logic [7:0] value);
    command[command_length] = value;
    command_length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put_word(input logic [31:0] value);
    put8(value[7:0]);
    put8(value[15:8]);
    put8(value[23:16]);
    put8(value[31:24]);
  endtask

  task automatic put_mac(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  task automatic begin_command(input logic [31:0] number);
    payload.delete();
    expected.delete();
    payload.push_back(number);
    expected.push_back(number);
    expected.push_back(32'd0);
    operations = 0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    payload.push_back({4'd1, 12'd0, address});
    payload.push_back(value);
    expected.push_back({16'd1, 4'd1, 4'd0, 8'd0});
    operations++;
  endtask

  // the words are taken from block
  task automatic write_block(input logic [15:0] address);
    payload.push_back({4'd3, 12'(block.size()), address});
    foreach (block[i]) payload.push_back(block[i]);
    expected.push_back({16'(block.size()), 4'd3, 4'd0, 8'd0});
    operations++;
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] value);
    payload.push_back({4'd2, 12'd0, address});
    expected.push_back({16'd1, 4'd2, 4'd0, 8'd0});
    expected.push_back(value);
    operations++;
  endtask

  task automatic finish_command();
    logic [31:0] sum;
    logic [31:0] crc;
    expected[1] = operations;
    command_length = 0;
    put_mac(CTRL_MAC);
    put_mac(HOST_MAC);
    put16(16'h0800);
    put16(16'h4500);
    put16(16'(20 + 8 + 4 * payload.size()));
    put16(16'h0001);
    put16(16'h4000);
    put16(16'h4011);
    put16(16'h0000);
    put32(HOST_IP);
    put32(CTRL_IP);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {command[i], command[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    {command[24], command[25]} = ~sum[15:0];
    put16(HOST_PORT);
    put16(CTRL_PORT);
    put16(16'(8 + 4 * payload.size()));
    put16(16'h0000);
    foreach (payload[i]) put_word(payload[i]);
    if (command_length != 42 + 4 * payload.size()) $fatal(1, "command of %0d bytes", command_length);

    // a frame shorter than 64 bytes is dropped, so a short command is padded
    while (command_length < 60) put8(8'h00);

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < command_length; i++) crc = crc_step(crc, command[i]);
    put_word(~crc);
  endtask

  // RGMII receive of both PHYs: in-band status of a 1000 Mb/s full-duplex link while idle, and the
  // command frame on port 1 once it is requested, data centred on RXC
  for (genvar port = 0; port < 2; port++) begin : phy_rx
    initial begin
      int position;
      logic [7:0] data;
      logic valid;
      position = -1;
      rxd[port] = 4'hD;
      #(0.9 + 0.4 * port);
      forever begin
        if (port == 1 && position < 0 && commands_sent < commands_requested) position = 0;
        if (position >= 0) begin
          data = position < 7 ? 8'h55 : position == 7 ? 8'hD5 : command[position - 8];
          valid = 1'b1;
          position++;
          if (position == command_length + 8) begin
            position = -1;
            commands_sent++;
          end
        end else begin
          data = 8'hDD;
          valid = 1'b0;
        end
        rxd[port] = data[3:0];
        rx_ctl[port] = valid;
        #2 rxc[port] = 1'b1;
        #2;
        rxd[port] = data[7:4];
        #2 rxc[port] = 1'b0;
        #2;
      end
    end
  end

  // RGMII transmit of both ports, sampled on TXC, which the unit sends 2 ns after the data
  logic [7:0] frame [2][0:2047];
  int         frame_length [2];
  bit         collecting [2];
  logic [3:0] low_nibble [2];
  logic       enable_rise [2];

  int vdif_frames [2];
  int next_frame [2];
  int first_identification = -1;
  int datagrams = 0;
  int responses = 0;

  initial begin
    for (int port = 0; port < 2; port++) begin
      frame_length[port] = 0;
      collecting[port] = 1'b0;
      vdif_frames[port] = 0;
      next_frame[port] = 0;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : phy_tx
    always @(posedge txc[port]) begin
      low_nibble[port] = txd[port];
      enable_rise[port] = tx_ctl[port];
      if (tx_ctl[port] !== 1'b1 && collecting[port]) begin
        collecting[port] = 1'b0;
        received(port);
        frame_length[port] = 0;
      end
      if (tx_ctl[port] !== 1'b0 && tx_ctl[port] !== 1'b1) fail($sformatf("port %0d TX_CTL is %b", port, tx_ctl[port]));
    end

    always @(negedge txc[port])
      if (enable_rise[port] === 1'b1) begin
        if (frame_length[port] < 2048) frame[port][frame_length[port]] = {txd[port], low_nibble[port]};
        frame_length[port]++;
        collecting[port] = 1'b1;
        if (tx_ctl[port] !== 1'b1) fail($sformatf("port %0d TX_ER during a frame", port));
      end
  end

  function automatic logic [31:0] byte_word(input int port, input int offset);
    return {frame[port][offset + 3], frame[port][offset + 2], frame[port][offset + 1], frame[port][offset]};
  endfunction

  function automatic logic [15:0] net16(input int port, input int offset);
    return {frame[port][offset], frame[port][offset + 1]};
  endfunction

  function automatic logic [47:0] net48(input int port, input int offset);
    return {frame[port][offset], frame[port][offset + 1], frame[port][offset + 2], frame[port][offset + 3],
            frame[port][offset + 4], frame[port][offset + 5]};
  endfunction

  // the frame starts at byte 8, after the preamble
  task automatic received(input int port);
    int length;
    logic [31:0] crc;
    logic [31:0] sum;
    string name;
    length = frame_length[port] - 8;
    name = $sformatf("port %0d frame %0d", port, port == 0 ? vdif_frames[0] + vdif_frames[1] : responses);

    if (frame_length[port] > 2048 || length < 64) begin
      fail($sformatf("%s of %0d bytes", name, frame_length[port]));
      return;
    end
    for (int i = 0; i < frame_length[port]; i++)
      if (^frame[port][i] === 1'bx) begin
        fail($sformatf("%s byte %0d is %b", name, i, frame[port][i]));
        return;
      end
    for (int i = 0; i < 7; i++)
      if (frame[port][i] != 8'h55) fail($sformatf("%s preamble byte %0d is %h", name, i, frame[port][i]));
    if (frame[port][7] != 8'hD5) fail($sformatf("%s start delimiter is %h", name, frame[port][7]));
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < frame_length[port] - 4; i++) crc = crc_step(crc, frame[port][i]);
    if (~crc != byte_word(port, frame_length[port] - 4)) begin
      fail($sformatf("%s FCS %h, expected %h", name, byte_word(port, frame_length[port] - 4), ~crc));
      return;
    end

    // ARP replies carry no IPv4 header, and none is requested here
    if (net16(port, 20) != 16'h0800) begin
      fail($sformatf("%s EtherType %h", name, net16(port, 20)));
      return;
    end
    sum = 0;
    for (int i = 22; i < 42; i += 2) sum += net16(port, i);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF) fail($sformatf("%s IPv4 header checksum", name));
    if (net16(port, 22) != 16'h4500 || net16(port, 28) != 16'h4000 || net16(port, 30) != 16'h4011)
      fail($sformatf("%s IPv4 header %h %h %h", name, net16(port, 22), net16(port, 28), net16(port, 30)));
    if (net16(port, 24) != 16'(length - 18)) fail($sformatf("%s IPv4 length %0d", name, net16(port, 24)));
    if (net16(port, 46) != 16'(length - 38)) fail($sformatf("%s UDP length %0d", name, net16(port, 46)));
    if (net16(port, 48) != 16'h0000) fail($sformatf("%s UDP checksum %h", name, net16(port, 48)));

    // one identification counter per port, advancing per datagram
    if (port == 0) begin
      if (first_identification < 0) first_identification = net16(port, 26);
      else if (net16(port, 26) != 16'(first_identification + datagrams))
        fail($sformatf("%s identification %0d after %0d", name, net16(port, 26), first_identification + datagrams - 1));
      datagrams++;
      check_vdif(port, name, length);
    end else begin
      check_response(port, name, length);
    end
  endtask

  task automatic check_vdif(input int port, input string name, input int length);
    logic [31:0] header [8];
    logic [31:0] first_word;
    int thread;
    bit varied;
    if (length != 1102) begin
      fail($sformatf("%s of %0d bytes from destination MAC to FCS", name, length));
      return;
    end
    if (net48(port, 8) != PEER_MAC || net48(port, 14) != OWN_MAC)
      fail($sformatf("%s MAC addresses %h %h", name, net48(port, 8), net48(port, 14)));
    if ({net16(port, 34), net16(port, 36)} != OWN_IP || {net16(port, 38), net16(port, 40)} != PEER_IP)
      fail($sformatf("%s IPv4 addresses", name));
    if (net16(port, 42) != VDIF_PORT || net16(port, 44) != VDIF_PORT) fail($sformatf("%s UDP ports", name));

    for (int i = 0; i < 8; i++) header[i] = byte_word(port, 50 + 4 * i);
    thread = header[3][25:16];
    if (thread > 1) begin
      fail($sformatf("%s thread %0d", name, thread));
      return;
    end
    if (header[0] != {1'b0, 1'b0, START_SECOND}) fail($sformatf("%s word 0 %h", name, header[0]));
    if (header[1] != {2'b00, EPOCH, 24'(next_frame[thread])})
      fail($sformatf("%s thread %0d word 1 %h, expected frame %0d", name, thread, header[1], next_frame[thread]));
    if (header[2] != {3'd0, 5'd3, 24'd132}) fail($sformatf("%s word 2 %h", name, header[2]));
    if (header[3] != {1'b1, 5'd1, 10'(thread), STATION}) fail($sformatf("%s word 3 %h", name, header[3]));
    for (int i = 4; i < 8; i++) if (header[i] != 0) fail($sformatf("%s word %0d %h", name, i, header[i]));

    // the payload must carry the noise, not a constant
    first_word = byte_word(port, 82);
    varied = 1'b0;
    for (int i = 1; i < 256; i++) if (byte_word(port, 82 + 4 * i) != first_word) varied = 1'b1;
    if (!varied) fail($sformatf("%s payload is constant %h", name, first_word));

    $display("port 0 VDIF thread %0d frame %0d, second %0d, identification %0d", thread, header[1][23:0],
             header[0][29:0], net16(port, 26));
    $display("trace VDIF thread %0d frame %0d identification %0d FCS %h", thread, header[1][23:0], net16(port, 26),
             byte_word(port, 4 + length));
    next_frame[thread]++;
    vdif_frames[thread]++;
  endtask

  task automatic check_response(input int port, input string name, input int length);
    logic [31:0] word;
    int count;
    string words;
    responses++;
    if (net48(port, 8) != HOST_MAC || net48(port, 14) != CTRL_MAC)
      fail($sformatf("%s MAC addresses %h %h", name, net48(port, 8), net48(port, 14)));
    if ({net16(port, 34), net16(port, 36)} != CTRL_IP || {net16(port, 38), net16(port, 40)} != HOST_IP)
      fail($sformatf("%s IPv4 addresses", name));
    if (net16(port, 42) != CTRL_PORT || net16(port, 44) != HOST_PORT) fail($sformatf("%s UDP ports", name));

    // sequence, summary, then a status per operation and the data of each read
    count = (net16(port, 46) - 8) / 4;
    if (count != expected.size()) fail($sformatf("%s has %0d words, expected %0d", name, count, expected.size()));
    words = "";
    for (int i = 0; i < count && i < expected.size(); i++) begin
      word = byte_word(port, 50 + 4 * i);
      words = {words, $sformatf(" %h", word)};
      if (word != expected[i]) fail($sformatf("%s word %0d is %h, expected %h", name, i, word, expected[i]));
    end
    $display("port 1 response of %0d words, sequence %0d", count, byte_word(port, 50));
    $display("trace response%s", words);
  endtask

  // send the command and wait for its response, which must be exactly as expected
  task automatic exchange();
    int answered;
    answered = responses;
    finish_command();
    commands_requested++;
    wait (responses > answered);
    if (errors != 0) $fatal(1, "stopped at the response of command %0d with %0d errors", payload[0], errors);
  endtask

  // addresses, station, epoch, VDIF port, start second, reads of scratch and own_mac, then start
  task automatic configure_and_start();
    begin_command(32'd7);
    write_register(16'h000, SCRATCH);
    block = '{{16'd0, STATION}, {16'd0, PEER_STATION}, {26'd0, EPOCH}, {16'd0, VDIF_PORT}, OWN_IP, PEER_IP,
              OWN_MAC[31:0], {16'd0, OWN_MAC[47:32]}, PEER_MAC[31:0], {16'd0, PEER_MAC[47:32]}};
    write_block(16'h008);
    write_register(16'h001, {2'd0, START_SECOND});
    read_register(16'h000, SCRATCH);
    read_register(16'h00E, OWN_MAC[31:0]);
    write_register(16'h210, 32'd1);
    exchange();
  endtask

  // all 64 words of mask_load, the commit, and the generations before any opening
  task automatic load_and_commit_mask();
    begin_command(32'd8);
    block.delete();
    for (int word = 0; word < 64; word++) block.push_back(mask[word / 4][32 * (word % 4) +: 32]);
    write_block(16'h280);
    write_register(16'h21A, {16'd0, GENERATION});
    read_register(16'h20A, {15'd0, 1'b1, GENERATION});
    read_register(16'h209, 32'd0);
    exchange();
  endtask

  // after the opening the committed mask is in force and nothing waits
  task automatic read_generations();
    begin_command(32'd9);
    read_register(16'h209, {16'd0, GENERATION});
    read_register(16'h20A, 32'd0);
    exchange();
  endtask

  // probes of both correlators: the bin at their inputs, the deciding cycle and the mask bit of c7
  logic       probe_clock;
  logic       probe_running;
  logic [1:0] probe_valid;
  logic [2:0] probe_channel [2];
  logic [6:0] probe_bin [2];
  logic [1:0] probe_open;
  logic [1:0] probe_excluded;

`ifdef NETLIST
  // the netlist keeps the RTL names, escaped and one wire a bit
  assign probe_clock = dut.\writer.proc_clk ;
  assign probe_running = dut.tb_running;
  assign probe_valid = {dut.\back[1].local_valid , dut.\back[0].local_valid };
  assign probe_channel[0] = {dut.\back[0].local_channel[2] , dut.\back[0].local_channel[1] ,
                             dut.\back[0].local_channel[0] };
  assign probe_channel[1] = {dut.\back[1].local_channel[2] , dut.\back[1].local_channel[1] ,
                             dut.\back[1].local_channel[0] };
  assign probe_bin[0] = {dut.\back[0].local_bin[6] , dut.\back[0].local_bin[5] , dut.\back[0].local_bin[4] ,
                         dut.\back[0].local_bin[3] , dut.\back[0].local_bin[2] , dut.\back[0].local_bin[1] ,
                         dut.\back[0].local_bin[0] };
  assign probe_bin[1] = {dut.\back[1].local_bin[6] , dut.\back[1].local_bin[5] , dut.\back[1].local_bin[4] ,
                         dut.\back[1].local_bin[3] , dut.\back[1].local_bin[2] , dut.\back[1].local_bin[1] ,
                         dut.\back[1].local_bin[0] };
  assign probe_open = {dut.\back[1].correlate.mask_open , dut.\back[0].correlate.mask_open };
  assign probe_excluded = {dut.\back[1].correlate.excluded_7 , dut.\back[0].correlate.excluded_7 };
`else
  assign probe_clock = dut.proc_clk;
  assign probe_running = dut.tb_running;
  assign probe_valid = {dut.back[1].local_valid, dut.back[0].local_valid};
  assign probe_channel[0] = dut.back[0].local_channel;
  assign probe_channel[1] = dut.back[1].local_channel;
  assign probe_bin[0] = dut.back[0].local_bin;
  assign probe_bin[1] = dut.back[1].local_bin;
  assign probe_open = {dut.back[1].correlate.mask_open, dut.back[0].correlate.mask_open};
  assign probe_excluded = {dut.back[1].correlate.excluded_7, dut.back[0].correlate.excluded_7};
`endif

  // Every bin from the opening spectrum on must show its mask bit in c7, eight cycles after it was at
  // the inputs. Sampling on the falling edge keeps the probes clear of the flip-flop updates.
  int open_cycle [2] = '{-1, -1};
  int openings [2] = '{0, 0};
  int spectra [2] = '{0, 0};
  int complete [2] = '{0, 0};
  int bins_checked [2] = '{0, 0};
  int bins_excluded [2] = '{0, 0};
  string first_excluded [2] = '{"", ""};

  for (genvar band = 0; band < 2; band++) begin : gate_probe
    logic       pipe_valid [0:8];
    logic       pipe_checked [0:8];
    logic [2:0] pipe_channel [0:8];
    logic [6:0] pipe_bin [0:8];
    bit         opened = 1'b0;
    int         cycle = -1;
    int         spectrum_bins = 0;
    int         spectrum_excluded = 0;

    initial for (int i = 0; i <= 8; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_checked[i] = 1'b0;
    end

    always @(negedge probe_clock) begin
      int channel;
      if (probe_running === 1'b1 || cycle >= 0) cycle++;
      for (int i = 8; i > 0; i--) begin
        pipe_valid[i] = pipe_valid[i - 1];
        pipe_checked[i] = pipe_checked[i - 1];
        pipe_channel[i] = pipe_channel[i - 1];
        pipe_bin[i] = pipe_bin[i - 1];
      end
      pipe_valid[0] = probe_valid[band] === 1'b1;
      pipe_checked[0] = opened;
      pipe_channel[0] = probe_channel[band];
      pipe_bin[0] = probe_bin[band];

      if (probe_open[band] === 1'b1) begin
        if (!pipe_valid[1] || pipe_channel[1] != 0 || pipe_bin[1] != 0)
          fail($sformatf("band %0d opened without channel 0 bin 0 at its inputs a cycle before", band));
        openings[band]++;
        if (!opened) open_cycle[band] = cycle;
        opened = 1'b1;
        pipe_checked[0] = 1'b1;
        pipe_checked[1] = 1'b1;
      end
      if (cycle >= 0 && probe_open[band] !== 1'b0 && probe_open[band] !== 1'b1)
        fail($sformatf("band %0d mask_open is %b", band, probe_open[band]));

      if (pipe_valid[8] && pipe_checked[8]) begin
        channel = 8 * band + pipe_channel[8];
        if (pipe_channel[8] == 0 && pipe_bin[8] == 0) begin
          if (spectra[band] > 0) begin
            if (spectrum_bins != 1024 || spectrum_excluded != masked_bins[band])
              fail($sformatf("band %0d spectrum %0d of %0d bins with %0d excluded, loaded %0d", band, spectra[band],
                             spectrum_bins, spectrum_excluded, masked_bins[band]));
            complete[band]++;
          end
          spectra[band]++;
          spectrum_bins = 0;
          spectrum_excluded = 0;
        end
        spectrum_bins++;
        bins_checked[band]++;
        if (probe_excluded[band] !== mask[channel][pipe_bin[8]])
          fail($sformatf("band %0d channel %0d bin %0d of spectrum %0d: mask bit %b in c7, loaded %b", band,
                         pipe_channel[8], pipe_bin[8], spectra[band], probe_excluded[band],
                         mask[channel][pipe_bin[8]]));
        if (probe_excluded[band] === 1'b1) begin
          spectrum_excluded++;
          bins_excluded[band]++;
          if (spectra[band] == 1) first_excluded[band] = {first_excluded[band],
                                                          $sformatf(" %0d:%0d", pipe_channel[8], pipe_bin[8])};
        end
      end
    end
  end

  // power-on, PLL lock and reset release, configuration and start, the mask and its commit, the start PPS,
  // the opening that applies the mask, a read of its generation and the first VDIF frames
  initial begin
    realtime started;
    #40us;
    configure_and_start();
    load_and_commit_mask();

    // PPS edge 3 ns after a reference edge, well inside a proc_clk cycle
    #2us;
    @(posedge ref_clk_10m);
    #3 pps_in = 1'b1;
    started = $realtime;
    $display("start PPS at %0t", $time);
    #10us pps_in = 1'b0;

    // the opening spectrum and the one after it checked bin by bin
    wait (complete[0] >= 2 && complete[1] >= 2);
    read_generations();

    wait (vdif_frames[0] >= FRAMES_WANTED && vdif_frames[1] >= FRAMES_WANTED);
    $display("%0.1f us from the PPS to frame %0d of both threads", ($realtime - started) / 1000.0, FRAMES_WANTED - 1);
    if (responses != 3) fail($sformatf("%0d responses on port 1", responses));

    // one opening in each band, in the same cycle, each spectrum with the bins loaded
    for (int band = 0; band < 2; band++) begin
      if (openings[band] != 1) fail($sformatf("band %0d opened %0d times", band, openings[band]));
      if (open_cycle[band] != D_OPEN)
        fail($sformatf("band %0d deciding cycle %0d of the run, expected %0d", band, open_cycle[band], D_OPEN));
      $display("band %0d: deciding cycle %0d of the run, %0d bins of %0d spectra checked (%0d complete), %0d excluded",
               band, open_cycle[band], bins_checked[band], spectra[band], complete[band], bins_excluded[band]);
      $display("trace band %0d deciding cycle %0d, excluded in the opening spectrum%s", band, open_cycle[band],
               first_excluded[band]);
    end
    if (open_cycle[0] != open_cycle[1]) fail("the bands opened in different cycles");

    $display("%0d VDIF frames, %0d responses, %0d errors", vdif_frames[0] + vdif_frames[1], responses, errors);
    if (errors != 0) $fatal(1, "gate smoke test failed");
    $display("gate smoke test passed");
    $finish;
  end

  initial begin
    #(TIME_LIMIT_US * 1us);
    $display("FAIL time limit of %0.0f us: %0d responses, VDIF frames %0d and %0d, spectra %0d and %0d checked",
             TIME_LIMIT_US, responses, vdif_frames[0], vdif_frames[1], spectra[0], spectra[1]);
    $fatal(1, "gate smoke test timed out");
  end

  // progress, with the LEDs, the SRAM output enable and the frames begun on each port
  int frames_begun [2] = '{0, 0};

  for (genvar port = 0; port < 2; port++) begin : activity
    always @(posedge tx_ctl[port]) frames_begun[port]++;
  end

  initial begin
    int ticks;
    ticks = 0;
    forever begin
      #50us;
      ticks++;
      $display("%0d us simulated: led %b, sram_oe_n %b, frames begun %0d and %0d", 50 * ticks, led, sram_oe_n,
               frames_begun[0], frames_begun[1]);
      $fflush();
    end
  end

endmodule
