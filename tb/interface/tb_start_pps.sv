`timescale 1ns / 1ps

module tb_start_pps;

  localparam int CYCLES_PER_SECOND = 2_560;
  localparam logic [29:0] START_SECOND = 30'd700_000_123;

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
  logic proc_rst = 1'b1;

  always #6.25 proc_clk = !proc_clk;

  // cycle index: the value of count during a cycle
  int count = 0;

  always @(posedge proc_clk) count <= count + 1;

  logic        pps_level = 1'b0;
  logic        start = 1'b0;
  logic        running;
  logic [29:0] second;
  logic [26:0] cycle_in_second;
  logic [31:0] cycle;
  logic        second_start;
  logic        strobe;
  logic [22:0] sample_in_second;
  logic        pps_accept;
  logic        pps_off;
  logic        pps_missing;

  timebase #(.CYCLES_PER_SECOND(CYCLES_PER_SECOND)) dut (
    .proc_clk, .proc_rst, .pps_level, .start, .start_second(START_SECOND),
    .running, .second, .cycle_in_second, .cycle, .second_start, .strobe, .sample_in_second,
    .pps_accept, .pps_off, .pps_missing
  );

  // Drive a level for exactly the cycles listed. A PPS edge "seen in cycle e" is a pps_level
  // that is high in cycle e and was low in cycle e - 1, as the I/O register delivers it.
  int start_cycle = -1;
  int edge_cycles [$];

  always @(posedge proc_clk) begin
    #1;
    start = count == start_cycle;
    pps_level = 1'b0;
    foreach (edge_cycles[i])
      if (count >= edge_cycles[i] && count < edge_cycles[i] + 40) pps_level = 1'b1;
  end

  // first cycle in which the time base runs, and the accepted edges
  int first_running = -1;
  int accepts = 0;
  int offs = 0;

  always @(posedge proc_clk) begin
    if (running && first_running < 0) first_running = count;
    if (pps_accept) accepts++;
    if (pps_off) offs++;
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge proc_clk);
  endtask

  // One run from reset: the start input in cycle s, a PPS edge offset cycles after it and the
  // next edge one second later. The edge starts the run when it is seen after the start cycle.
  task automatic run(input int offset);
    int s;
    int expected;
    string tag;

    proc_rst = 1'b1;
    start_cycle = -1;
    edge_cycles.delete();
    cycles(3);
    proc_rst = 1'b0;
    first_running = -1;
    accepts = 0;
    offs = 0;

    s = count + 50;
    start_cycle = s;
    edge_cycles.push_back(s + offset);
    edge_cycles.push_back(s + offset + CYCLES_PER_SECOND);
    expected = offset >= 1 ? s + offset + 1 : s + offset + CYCLES_PER_SECOND + 1;
    tag = $sformatf("edge %0d cycles after the start input", offset);

    wait (count == s + offset + 2);
    @(negedge proc_clk);
    check(running == (offset >= 1), $sformatf("%s: running %0d after the edge", tag, running));
    wait (count == expected + 3);
    check(first_running == expected, $sformatf("%s: runs from cycle %0d, expected %0d", tag, first_running - s,
                                               expected - s));
    @(negedge proc_clk);
    check(second == START_SECOND && cycle == 32'd3 && cycle_in_second == 27'd3,
          $sformatf("%s: second %0d cycle %0d three cycles into the run", tag, second, cycle));
    check(accepts == 1 && offs == 0, $sformatf("%s: %0d edges accepted, %0d off", tag, accepts, offs));

    // the edge one second after an early start is on time
    if (offset >= 1) begin
      wait (count == s + offset + CYCLES_PER_SECOND + 3);
      @(negedge proc_clk);
      check(accepts == 2 && offs == 0 && second == START_SECOND + 30'd1,
            $sformatf("%s: second edge %0d accepted, %0d off, second %0d", tag, accepts - 1, offs,
                      second - START_SECOND));
    end
  endtask

  initial begin
    cycles(5);
    for (int offset = -3; offset <= 3; offset++) run(offset);


    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_start_pps failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_start_pps timed out");
  end

endmodule
