`timescale 1ns / 1ps

module tb_domain_reset;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // proc_clk and the four monitored clocks, each of which the testbench can stop
  logic proc_clk = 1'b0;
  logic [3:0] domain_clk = '0;
  logic [3:0] clock_on = '1;
  realtime half_period [4] = '{6.25, 6.25, 4.0, 4.0};
  realtime clock_phase [4] = '{3.1, 7.3, 1.9, 5.5};

  always #6.25 proc_clk = !proc_clk;

  for (genvar m = 0; m < 4; m++) begin : clocks
    initial begin
      #(clock_phase[m]);
      forever begin
        #(half_period[m]);
        domain_clk[m] = clock_on[m] ? !domain_clk[m] : 1'b0;
      end
    end
  end

  logic       por = 1'b1;
  logic       proc_rst = 1'b1;
  logic [6:0] host_reset = '0;
  logic [3:0] clock_lost;
  logic [3:0] clock_restart;
  logic [3:0] domain_rst;

  domain_resets dut (
    .proc_clk, .por, .proc_rst,
    .adc0_clk(domain_clk[0]), .adc1_clk(domain_clk[1]), .eth0_rxc(domain_clk[2]), .eth1_rxc(domain_clk[3]),
    .host_reset, .clock_lost, .clock_restart,
    .adc0_rst(domain_rst[0]), .adc1_rst(domain_rst[1]), .eth0_rx_rst(domain_rst[2]), .eth1_rx_rst(domain_rst[3])
  );

  // host bit of each monitored domain
  int host_bit [4] = '{0, 1, 3, 4};
  string domain_name [4] = '{"adc0", "adc1", "eth0_rx", "eth1_rx"};

  int count = 0;

  always @(posedge proc_clk) count <= count + 1;

  // Events of one trial, in proc cycles after its base. The host bit and the clock change just
  // after a proc_clk edge, as the control unit's register and a stopped oscillator would.
  int monitored = 0;
  int base = 0;
  int host_on = -1;
  int host_off = -1;
  int stop_at = -1;
  int restart_at = -1;

  always @(posedge proc_clk) begin
    #1;
    if (count == base + host_on)    host_reset[host_bit[monitored]] = 1'b1;
    if (count == base + host_off)   host_reset[host_bit[monitored]] = 1'b0;
    if (count == base + stop_at)    clock_on[monitored] = 1'b0;
    if (count == base + restart_at) clock_on[monitored] = 1'b1;
  end

  // the domain reset against its two sources, sampled mid-cycle
  bit      watching = 1'b0;
  int      source_first;
  int      source_last;
  int      lost_fall;
  int      gaps;
  int      falls;
  realtime source_end;
  realtime released;

  always @(negedge proc_clk)
    if (watching) begin
      if (host_reset[host_bit[monitored]] || clock_lost[monitored]) begin
        if (source_first < 0) source_first = count;
        source_last = count;
        source_end = 0;
        if (!domain_rst[monitored]) gaps++;
      end else if (source_end == 0 && source_last >= 0) begin
        source_end = $realtime;
      end
      if (clock_lost[monitored]) lost_fall = count + 1;
    end

  always @(negedge domain_rst[0] or negedge domain_rst[1] or negedge domain_rst[2] or negedge domain_rst[3])
    if (watching && !domain_rst[monitored]) begin
      falls++;
      released = $realtime;
    end

  task automatic power_up();
    watching = 1'b0;
    host_on = -1;
    host_off = -1;
    stop_at = -1;
    restart_at = -1;
    host_reset = '0;
    clock_on = '1;

    // every trial starts at the same phase of all clocks (16 proc cycles, 25 of the 125 MHz clocks)
    do @(posedge proc_clk); while (count % 16 != 0);
    por = 1'b1;
    proc_rst = 1'b1;
    repeat (5) @(posedge proc_clk);
    por = 1'b0;
    repeat (3) @(posedge proc_clk);
    proc_rst = 1'b0;
    repeat (300) @(posedge proc_clk);
    check(clock_lost == 4'd0 && domain_rst == 4'd0, $sformatf("clocks seen and domains out of reset after power-up, lost %b",
                                                              clock_lost));
  endtask

  // One trial from power-up: the reset must hold in every cycle in which either source is
  // asserted, and end once, within three cycles of its own clock after the later source ends.
  task automatic trial(input int m, input int on, input int off, input int stop, input int restart, input string what,
                       output int lost_end);
    string tag;
    tag = $sformatf("%s %s", domain_name[m], what);
    power_up();
    @(negedge proc_clk);
    monitored = m;
    base = count + 5;
    host_on = on;
    host_off = off;
    stop_at = stop;
    restart_at = restart;
    source_first = -1;
    source_last = -1;
    lost_fall = -1;
    source_end = 0;
    gaps = 0;
    falls = 0;
    released = 0;
    watching = 1'b1;
    repeat (1800) @(posedge proc_clk);
    watching = 1'b0;
    lost_end = lost_fall - base;

    check(source_first >= 0 && source_end > 0, $sformatf("%s: both sources came and went", tag));
    check(gaps == 0, $sformatf("%s: reset low in %0d cycles in which a source was asserted", tag, gaps));
    check(falls == 1, $sformatf("%s: reset fell %0d times", tag, falls));
    check(released >= source_end - 6.25 && released <= source_end + 3 * 2 * half_period[m] + 12.5,
          $sformatf("%s: reset ends %0.1f ns after the later source", tag, released - source_end));
  endtask

  initial begin
    int lost_end;
    int calibrated;
    #1;
    for (int m = 0; m < 4; m++) begin
      // host reset first, the clock lost during it, and the loss ending later
      trial(m, 10, 300, 20, 600, "host reset ending inside a loss of clock", lost_end);
      check(lost_end > 600, $sformatf("%s: loss of clock outlasts the host reset", domain_name[m]));

      // clock lost first, the host reset during it, and the host reset ending later
      trial(m, 300, 900, 0, 400, "loss of clock ending inside a host reset", lost_end);
      check(lost_end > 400 && lost_end < 900, $sformatf("%s: host reset outlasts the loss", domain_name[m]));

      // both ending within two cycles of each other, in either order
      trial(m, -1, -1, 0, 400, "loss of clock alone", calibrated);
      for (int k = -2; k <= 2; k++) begin
        trial(m, 300, calibrated + k, 0, 400, $sformatf("host reset ending %0d cycles after the loss", k), lost_end);
        check(lost_end == calibrated, $sformatf("%s: loss ends in cycle %0d as without the host reset, not %0d",
                                                domain_name[m], calibrated, lost_end));
        $display("- %s, host reset ending %0d cycles after the loss: released %0.1f ns after the later source",
                 domain_name[m], k, released - source_end + 6.25);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_domain_reset failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_domain_reset timed out");
  end

endmodule
