`timescale 1ns / 1ps

module tb_mdio_setup;

  localparam int PHY_WAIT = 300;
  localparam int HALF_PERIOD = 4;
  localparam logic [15:0] PAD_SKEW = 16'h01F9;

  // the host's access: MMD device 7, register 0x3C
  localparam logic [4:0] HOST_DEVICE = 5'd7;
  localparam logic [15:0] HOST_ADDRESS = 16'h003C;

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
  logic eth_tx_clk = 1'b0;
  logic eth_txc_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic proc_rst = 1'b1;

  always #6.25 proc_clk = !proc_clk;
  always #4.0 eth_tx_clk = !eth_tx_clk;
  always @(eth_tx_clk) eth_txc_clk <= #2.0 eth_tx_clk;
  always #4.0 rx_clk = !rx_clk;

  logic        mdc;
  wire         mdio;
  logic        phy_rst_n;
  logic        mdio_start = 1'b0;
  logic        mdio_write = 1'b0;
  logic [4:0]  mdio_register = '0;
  logic [15:0] mdio_write_data = '0;
  logic [15:0] mdio_read_data;
  logic        mdio_busy;
  logic        phy_reset = 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_mac #(.MDIO_HALF_PERIOD(HALF_PERIOD), .PHY_WAIT(PHY_WAIT)) dut (
    .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst(proc_rst), .eth_txc_clk, .rx_clk, .rx_rst(proc_rst),
    .rgmii_txc(), .rgmii_tx_ctl(), .rgmii_txd(), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
    .mdc, .mdio, .phy_rst_n, .phy_int_n(1'b1),
    .rx_flush(), .rx_valid(), .rx_data(), .rx_ready(1'b1),
    .tx_ready(), .tx_free(), .tx_wr_en(1'b0), .tx_wr_offset('0), .tx_wr_data('0), .tx_commit(1'b0),
    .tx_commit_words('0),
    .link_up(), .link_speed(), .link_full_duplex(), .drop_fcs(), .drop_length(), .drop_overflow(), .drop_link(),
    .mdio_start, .mdio_write, .mdio_phy_address(5'd1), .mdio_register, .mdio_write_data, .mdio_read_data, .mdio_busy,
    .phy_reset, .phy_interrupt()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PHY at address 1 with the clause 22 MMD access registers 13 and 14. It needs 32 preamble
  // bits, ignores MDIO while held in reset, and takes bits as MDC rises, so a frame cut short
  // is completed by whatever bits follow it.
  logic [15:0] control_13;
  logic [15:0] mmd_address [32];
  logic [15:0] mmd_register [32][64];
  logic [31:0] frame_bits;
  logic [15:0] answer;
  int          frame_bit;
  int          preamble;
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  task automatic phy_clear();
    control_13 = '0;
    for (int d = 0; d < 32; d++) begin
      mmd_address[d] = '0;
      for (int a = 0; a < 64; a++) mmd_register[d][a] = '0;
    end
    frame_bit = -1;
    preamble = 0;
    mdio_drive = 1'b0;
  endtask

  function automatic logic [15:0] phy_read(input logic [4:0] register);
    if (register == 5'd13) return control_13;
    if (register != 5'd14) return 16'h1234;
    if (control_13[15:14] == 2'b00) return mmd_address[control_13[4:0]];
    return mmd_register[control_13[4:0]][mmd_address[control_13[4:0]][5:0]];
  endfunction

  task automatic phy_write(input logic [4:0] register, input logic [15:0] data);
    if (register == 5'd13) control_13 = data;
    else if (register == 5'd14 && control_13[15:14] == 2'b00) mmd_address[control_13[4:0]] = data;
    else if (register == 5'd14) mmd_register[control_13[4:0]][mmd_address[control_13[4:0]][5:0]] = data;
  endtask

  initial phy_clear();

  always @(negedge phy_rst_n) phy_clear();

  always @(posedge mdc)
    if (phy_rst_n) begin
      if (frame_bit < 0) begin
        if (mdio === 1'b0 && preamble >= 32) frame_bit = 0;
        preamble = mdio === 1'b1 ? preamble + 1 : 0;
      end else
        frame_bit++;

      if (frame_bit >= 0) begin
        frame_bits[31 - frame_bit] = mdio;
        if (frame_bit == 13 && frame_bits[29:28] == 2'b10) answer = phy_read(frame_bits[22:18]);
        if (frame_bits[29:28] == 2'b10 && frame_bits[27:23] == 5'd1 && frame_bit >= 14 && frame_bit < 31) begin
          mdio_drive <= #20 1'b1;
          mdio_value <= #20 frame_bit == 14 ? 1'b0 : answer[30 - frame_bit];
        end else
          mdio_drive <= #20 1'b0;
        if (frame_bit == 31) begin
          if (frame_bits[31:28] == 4'b0101 && frame_bits[27:23] == 5'd1) phy_write(frame_bits[22:18], frame_bits[15:0]);
          frame_bit = -1;
          preamble = 0;
        end
      end
    end

  // Wire monitor: MDC runs at a fixed period inside a frame and pauses between frames, so every
  // burst is one frame, of 64 periods unless it was cut, or 96 for the first frame after a reset with its
  // longer preamble. Its data tells a host frame from a setup frame.
  int          burst = 0;
  logic [63:0] burst_bits;
  int          frames = 0;
  int          cut_frames = 0;
  int          host_frames = 0;
  int          setup_frames = 0;
  realtime     last_rise = 0;
  realtime     burst_start = 0;
  realtime     first_setup_frame = 0;
  localparam realtime MDC_PERIOD = 2 * HALF_PERIOD * 12.5;

  function automatic bit is_setup(input logic [31:0] bits);
    return bits[27:18] == {5'd1, 5'd13} && (bits[15:0] == 16'h0002 || bits[15:0] == 16'h4002)
           || bits[27:18] == {5'd1, 5'd14} && (bits[15:0] == 16'h0008 || bits[15:0] == PAD_SKEW)
           || bits[29:18] == {2'b10, 5'd1, 5'd14};
  endfunction

  task automatic close_burst();
    if (burst == 0) return;
    frames++;
    if (burst != 64 && burst != 96) cut_frames++;
    else if (is_setup(burst_bits[31:0])) begin
      setup_frames++;
      if (first_setup_frame == 0) first_setup_frame = burst_start;
    end else host_frames++;
    burst = 0;
  endtask

  always @(posedge mdc) begin
    if ($realtime - last_rise > MDC_PERIOD + 6) close_burst();
    if (burst == 0) burst_start = $realtime;
    burst_bits = {burst_bits[62:0], mdio === 1'b1};
    burst++;
    last_rise = $realtime;
  end

  initial forever begin
    #(MDC_PERIOD);
    if (burst > 0 && $realtime - last_rise > MDC_PERIOD + 6) close_burst();
  end

  // host side of eth_mdio: each access waits for the master, as the host waits for bit 16 of eth_mdio_status
  task automatic host_access(input bit write, input logic [4:0] register, input logic [15:0] data);
    while (mdio_busy) @(negedge proc_clk);
    mdio_write = write;
    mdio_register = register;
    mdio_write_data = data;
    mdio_start = 1'b1;
    @(negedge proc_clk);
    mdio_start = 1'b0;
    @(negedge proc_clk);
  endtask

  task automatic host_mmd_write(input logic [4:0] device, input logic [15:0] address, input logic [15:0] data);
    host_access(1'b1, 5'd13, {11'd0, device});
    host_access(1'b1, 5'd14, address);
    host_access(1'b1, 5'd13, {2'b01, 9'd0, device});
    host_access(1'b1, 5'd14, data);
  endtask

  task automatic settle();
    while (mdio_busy) @(negedge proc_clk);
    repeat (4 * HALF_PERIOD * 2) @(negedge proc_clk);
  endtask

  // the PHY after a setup points at device 2, register 8, and holds the pad skew there
  task automatic check_setup_left(input string tag);
    check(control_13 == 16'h4002 && mmd_address[2] == 16'h0008,
          $sformatf("%s: setup leaves register 13 at %h and device 2 at address %h", tag, control_13, mmd_address[2]));
    check(mmd_register[2][8] == PAD_SKEW, $sformatf("%s: pad skew %h after the setup", tag, mmd_register[2][8]));
  endtask

  task automatic check_restart(input string tag, input logic [15:0] data);
    int host_before;
    host_before = host_frames;
    host_mmd_write(HOST_DEVICE, HOST_ADDRESS, data);
    settle();
    check(host_frames == host_before + 4, $sformatf("%s: the restarted access sent %0d frames", tag, host_frames - host_before));
    check(mmd_register[HOST_DEVICE][HOST_ADDRESS[5:0]] == data,
          $sformatf("%s: restarted access reaches its register, %h", tag, mmd_register[HOST_DEVICE][HOST_ADDRESS[5:0]]));
    check(mmd_register[2][8] == PAD_SKEW, $sformatf("%s: pad skew %h after the restarted access", tag, mmd_register[2][8]));
  endtask

  initial begin
    int host_before;
    int setup_before;
    int cut_before;
    int busy_gaps;
    realtime released;

    repeat (5) @(negedge proc_clk);
    proc_rst = 1'b0;

    // the setup after the proc reset
    check(mdio_busy, "master busy with the setup after a proc reset");
    settle();
    check(setup_frames == 5 && host_frames == 0 && cut_frames == 0,
          $sformatf("setup after the proc reset: %0d setup frames, %0d host, %0d cut", setup_frames, host_frames, cut_frames));
    check_setup_left("proc reset");

    // access cut between its frames by a PHY reset
    host_access(1'b1, 5'd13, {11'd0, HOST_DEVICE});
    host_access(1'b1, 5'd14, HOST_ADDRESS);
    host_access(1'b1, 5'd13, {2'b01, 9'd0, HOST_DEVICE});
    settle();
    host_before = host_frames;
    setup_before = setup_frames;
    phy_reset = 1'b1;
    repeat (3) @(negedge proc_clk);
    phy_reset = 1'b0;
    @(negedge proc_clk);

    // the fourth write finds the master held and starts nothing
    check(mdio_busy, "master busy after the PHY reset");
    mdio_write = 1'b1;
    mdio_register = 5'd14;
    mdio_write_data = 16'h0BAD;
    busy_gaps = 0;
    for (int i = 0; i < 50; i++) begin
      mdio_start = 1'b1;
      @(negedge proc_clk);
      if (!mdio_busy) busy_gaps++;
    end
    mdio_start = 1'b0;
    settle();
    check(busy_gaps == 0, "master busy while the setup waits");
    check(host_frames == host_before && setup_frames == setup_before + 5,
          $sformatf("write during the setup: %0d host frames sent, %0d setup frames", host_frames - host_before,
                    setup_frames - setup_before));
    check_setup_left("PHY reset between frames");
    check_restart("PHY reset between frames", 16'h0006);

    // access cut inside a frame by a PHY reset: the frame ends on the wire, the PHY in reset takes
    // nothing from it, and the setup follows it
    host_access(1'b1, 5'd13, {11'd0, HOST_DEVICE});
    settle();
    host_before = host_frames;
    setup_before = setup_frames;
    cut_before = cut_frames;
    host_access(1'b1, 5'd14, 16'h0021);
    repeat (20 * 2 * HALF_PERIOD) @(negedge proc_clk);
    first_setup_frame = 0;
    phy_reset = 1'b1;
    repeat (3) @(negedge proc_clk);
    phy_reset = 1'b0;
    released = $realtime;
    settle();
    check(host_frames == host_before + 1 && cut_frames == cut_before,
          $sformatf("host frame under way at a PHY reset: %0d sent whole, %0d cut", host_frames - host_before,
                    cut_frames - cut_before));
    check(mmd_address[HOST_DEVICE] == 16'd0, "host frame under way at a PHY reset is lost on the PHY held in reset");
    check(setup_frames == setup_before + 5 && first_setup_frame > released + PHY_WAIT * 12.5,
          $sformatf("setup after a host frame: %0d frames, first %0.0f ns after the PHY reset", setup_frames - setup_before,
                    first_setup_frame - released));
    check_setup_left("PHY reset inside a frame");
    check_restart("PHY reset inside a frame", 16'h0007);

    // access cut inside a frame by a proc reset: the frame is cut, and the setup still ends with
    // the pad skew read back, repeating a sequence whose first frame the PHY took as the cut one's tail
    host_access(1'b1, 5'd13, {11'd0, HOST_DEVICE});
    host_access(1'b1, 5'd14, HOST_ADDRESS);
    cut_before = cut_frames;
    host_access(1'b1, 5'd13, {2'b01, 9'd0, HOST_DEVICE});
    repeat (40 * 2 * HALF_PERIOD) @(negedge proc_clk);
    proc_rst = 1'b1;
    repeat (3) @(negedge proc_clk);
    proc_rst = 1'b0;
    @(negedge proc_clk);
    check(mdio_busy, "master busy with the setup after a proc reset in a frame");
    settle();
    check(cut_frames == cut_before + 1, $sformatf("host frame under way at a proc reset: %0d cut", cut_frames - cut_before));
    check(mdio_read_data == PAD_SKEW, $sformatf("setup after a cut frame reads back %h", mdio_read_data));
    check_setup_left("proc reset inside a frame");
    check_restart("proc reset inside a frame", 16'h0019);

    // A proc reset in the data of the host's third frame to device 2, register 4. The PHY takes
    // the start of the setup's preamble as the tail of the cut frame, which then writes register
    // 13 as data access to device 31, and misses the setup's first frame for lack of 32 preamble
    // bits. The read-back goes through the host's pointer and matches, so the setup ends with
    // device 2 pointing at register 4, which now holds the pad skew.
    host_access(1'b1, 5'd13, 16'h0002);
    host_access(1'b1, 5'd14, 16'h0004);
    host_access(1'b1, 5'd13, 16'h4002);
    repeat (50 * 2 * HALF_PERIOD - 2) @(negedge proc_clk);
    proc_rst = 1'b1;
    repeat (3) @(negedge proc_clk);
    proc_rst = 1'b0;
    @(negedge proc_clk);
    settle();
    check(mdio_read_data == PAD_SKEW, $sformatf("setup after a frame to device 2 cut in its data reads back %h",
                                                mdio_read_data));
    check(control_13 == 16'h4002 && mmd_address[2] == 16'h0008 && mmd_register[2][4] == 16'h0000,
               $sformatf("setup after a proc reset cut a host frame to device 2: register 13 %h, device 2 address %h, register 4 %h",
                         control_13, mmd_address[2], mmd_register[2][4]));

    $display("%0d known misses", misses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mdio_setup failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_mdio_setup timed out");
  end

endmodule
