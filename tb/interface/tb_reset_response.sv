`timescale 1ns / 1ps

module tb_reset_response;

  `include "port1_bench.svh"

  // A domain reset takes effect 64 cycles after the response has left port 1, which is no later than
  // its last byte at the pins. The bound leaves room for the pointer crossing and the reset flops.
  localparam int RESET_BOUND = 100;

  // host_reset edges in proc cycles, and the reset nets of the eth_tx and proc domains in ns
  int      host_rises [7];
  int      host_rise_cycle [7];
  int      host_fall_cycle [7];
  int      domain_rises [2];
  realtime domain_rise [2];
  realtime domain_fall [2];
  logic [6:0] host_reset_seen = '0;

  initial
    for (int b = 0; b < 7; b++) begin
      host_rises[b] = 0;
      host_rise_cycle[b] = -1;
      host_fall_cycle[b] = -1;
    end

  initial
    for (int d = 0; d < 2; d++) begin
      domain_rises[d] = 0;
      domain_rise[d] = -1.0;
      domain_fall[d] = -1.0;
    end

  always @(posedge proc_clk) begin
    for (int b = 0; b < 7; b++) begin
      if (host_reset[b] === 1'b1 && host_reset_seen[b] !== 1'b1) begin
        host_rises[b]++;
        host_rise_cycle[b] = count;
      end
      if (host_reset[b] !== 1'b1 && host_reset_seen[b] === 1'b1) host_fall_cycle[b] = count;
    end
    host_reset_seen = host_reset;
  end

  always @(posedge eth_tx_rst) if (!por) begin
    domain_rises[0]++;
    domain_rise[0] = $realtime;
  end

  always @(negedge eth_tx_rst) domain_fall[0] = $realtime;

  always @(posedge control_rst) if (!por) begin
    domain_rises[1]++;
    domain_rise[1] = $realtime;
  end

  always @(negedge control_rst) domain_fall[1] = $realtime;

  task automatic write_registers(input logic [31:0] sequence_number, input string what);
    int index;
    index = wire_frames;
    queue_command();
    await_response(index, 40_000, index);
    check(index >= 0 && wire_word(index, 0) == sequence_number, $sformatf("%s: response", what));
    for (int i = 0; i < (command_words - 1) / 2 && index >= 0; i++)
      check(wire_word(index, 2 + i) == {16'd1, OP_WRITE, 4'd0, STATUS_OK}, $sformatf("%s: write %0d status", what, i));
  endtask

  task automatic set_reset_hold(input logic [31:0] sequence_number, input int hold);
    begin_command(sequence_number);
    op_write(A_RESET_HOLD, 32'(hold));
    write_registers(sequence_number, "reset_hold");
  endtask

  // One command that writes scratch = 5 and domain_reset. Its response must leave whole, and the domain
  // is reset only after the last byte of the response has left the pins. Frames on the wire before the
  // response are whole, and a later frame may be broken only by the reset itself.
  int      trial_first;
  int      trial_response;
  realtime trial_command_end;

  task automatic reset_trial(input logic [31:0] sequence_number, input int domain_bit, input int hold,
                             input string what);
    int         domain;
    int         rises_before [7];
    int         domain_rises_before;
    int         broken_before;
    int         broken_after;
    int         held;
    realtime    delay;

    domain = domain_bit == 6 ? 1 : 0;
    for (int b = 0; b < 7; b++) rises_before[b] = host_rises[b];
    domain_rises_before = domain_rises[domain];
    trial_first = wire_frames;

    begin_command(sequence_number);
    op_write(A_SCRATCH, 32'd5);
    op_write(A_DOMAIN_RESET, 32'(1 << domain_bit));
    queue_command();
    await_response(trial_first, 40_000, trial_response);
    trial_command_end = commit1[commit1.size() - 1];
    repeat (hold + 5000) @(negedge proc_clk);

    expected[0] = sequence_number;
    expected[1] = 32'd2;
    expected[2] = {16'd1, OP_WRITE, 4'd0, STATUS_OK};
    expected[3] = {16'd1, OP_WRITE, 4'd0, STATUS_OK};
    expected_words = 4;
    check(trial_response >= 0, $sformatf("%s: response on the wire", what));
    if (trial_response >= 0) check_response(trial_response, what);

    // the reset happens once, in its own domain alone
    for (int b = 0; b < 7; b++)
      check(host_rises[b] - rises_before[b] == (b == domain_bit ? 1 : 0),
            $sformatf("%s: host_reset bit %0d asserted %0d times", what, b, host_rises[b] - rises_before[b]));
    check(domain_rises[domain] - domain_rises_before == 1,
          $sformatf("%s: %s reset asserted %0d times", what, domain == 1 ? "proc" : "eth_tx",
                    domain_rises[domain] - domain_rises_before));
    if (domain_rises[domain] - domain_rises_before != 1) return;

    // after the response's last byte at the pins, and not long after
    if (trial_response >= 0) begin
      delay = (domain_rise[domain] - wire_end[trial_response % WIRE_FRAMES]) / 12.5;
      $display("- %s: domain reset %0.1f proc cycles after the last byte of the response", what, delay);
      check(delay > 0.0, $sformatf("%s: domain reset %0.1f proc cycles after the end of the response", what, delay));
      check(delay < real'(RESET_BOUND), $sformatf("%s: domain reset %0.1f proc cycles after the response, within %0d",
                                                  what, delay, RESET_BOUND));
    end

    // held for reset_hold cycles, the proc bit for 16
    held = host_fall_cycle[domain_bit] - host_rise_cycle[domain_bit];
    check(held == (domain == 1 ? 16 : hold), $sformatf("%s: host_reset held %0d cycles", what, held));
    check(domain_fall[domain] - domain_rise[domain] >= 12.5 * real'(held) - 1.0,
          $sformatf("%s: domain in reset for %0.1f ns", what, domain_fall[domain] - domain_rise[domain]));

    broken_before = 0;
    broken_after = 0;
    for (int k = trial_first; k < wire_frames; k++)
      if (!wire_whole[k % WIRE_FRAMES] && k != trial_response) begin
        if (trial_response < 0 || k < trial_response || wire_end[k % WIRE_FRAMES] < domain_rise[domain]) broken_before++;
        else broken_after++;
      end
    check(broken_before == 0, $sformatf("%s: %0d frames broken on the wire that the reset did not cut", what, broken_before));
    if (broken_after != 0) $display("- %s: %0d later frames cut by the reset", what, broken_after);

    // the transmit crossing was reset with the domain, so the next datagram restarts the IPv4 identification
    for (int k = trial_first; k < wire_frames; k++)
      if (wire_start[k % WIRE_FRAMES] > domain_fall[domain] && wire_destination_port(k) != 16'd0) begin
        check({wire_byte(k, 18), wire_byte(k, 19)} == 16'd0,
              $sformatf("%s: identification %0d in the first datagram after the reset", what,
                        {wire_byte(k, 18), wire_byte(k, 19)}));
        break;
      end
  endtask

  // the same command again gets the stored response and no second reset
  task automatic repeat_trial(input logic [31:0] sequence_number, input string what);
    int rises_before [7];
    int index;
    for (int b = 0; b < 7; b++) rises_before[b] = host_rises[b];
    index = wire_frames;
    queue_command();
    await_response(index, 40_000, index);
    check(index >= 0, $sformatf("%s repeated: response", what));
    if (index >= 0) begin
      check_response(index, $sformatf("%s repeated", what));
      check({wire_byte(index, 18), wire_byte(index, 19)} == 16'd0,
            $sformatf("%s repeated: identification %0d in the first datagram after the reset", what,
                      {wire_byte(index, 18), wire_byte(index, 19)}));
    end
    repeat (3000) @(negedge proc_clk);
    for (int b = 0; b < 7; b++)
      check(host_rises[b] == rises_before[b], $sformatf("%s repeated: host_reset bit %0d asserted again", what, b));
  endtask

  // dump of one period from the finished banks, its fit done 20 cycles after it starts
  int fit_wait = -1;

  always @(posedge proc_clk) begin
    fit_done <= fit_wait == 0;
    if (fit_start) fit_wait <= 20;
    else if (fit_wait >= 0) fit_wait <= fit_wait - 1;
  end

  task automatic dump_period();
    @(negedge proc_clk);
    dump_ready = 2'b11;
    @(negedge proc_clk);
    dump_ready = 2'b00;
  endtask

  function automatic int segments_since(input int first);
    int segments;
    segments = 0;
    for (int k = first; k < wire_frames; k++)
      if (wire_destination_port(k) == DUMP_PORT) segments++;
    return segments;
  endfunction

  // segments that start on the wire after the command's last byte has arrived and before its response
  function automatic int segments_ahead();
    int segments;
    segments = 0;
    for (int k = trial_first; k < trial_response; k++)
      if (wire_destination_port(k) == DUMP_PORT && wire_start[k % WIRE_FRAMES] > trial_command_end) segments++;
    return segments;
  endfunction

  initial begin
    int first;

    power_up();
    check(link_up[1], "port 1 reports its link");

    // eth_tx and proc reset of an idle unit, with reset_hold at its least
    set_reset_hold(32'h0000_0001, 1);
    reset_trial(32'h0000_0100, 5, 1, "eth_tx reset, idle port");
    repeat_trial(32'h0000_0100, "eth_tx reset, idle port");

    repeat (200) @(negedge proc_clk);
    set_reset_hold(32'h0000_0002, 300);
    reset_trial(32'h0000_0101, 6, 300, "proc reset, idle port");
    repeat (200) @(negedge proc_clk);
    repeat_trial(32'h0000_0101, "proc reset, idle port");

    // the same with the response queued behind a dump segment
    repeat (200) @(negedge proc_clk);
    set_reset_hold(32'h0000_0003, 6000);
    begin_command(32'h0000_0004);
    op_write(A_HOST_MAC, HOST_MAC[31:0]);
    op_write(A_HOST_MAC + 12'd1, 32'(HOST_MAC[47:32]));
    op_write(A_HOST_IP, HOST_IP);
    op_write(A_HOST_PORT, 32'(DUMP_PORT));
    op_write(A_DUMP_ENABLE, 32'd1);
    write_registers(32'h0000_0004, "dump destination");

    first = wire_frames;
    dump_period();
    for (int i = 0; i < 100_000 && segments_since(first) < 3; i++) @(negedge proc_clk);
    check(segments_since(first) >= 3, "dump segments on the wire");
    reset_trial(32'h0000_0102, 5, 6000, "eth_tx reset behind a dump segment");
    if (trial_response >= 0)
      check(segments_ahead() >= 1, $sformatf("response behind %0d dump segments", segments_ahead()));

    first = wire_frames;
    for (int i = 0; i < 100_000 && segments_since(first) < 2; i++) @(negedge proc_clk);
    check(segments_since(first) >= 2, "dump segments on the wire after the eth_tx reset");
    reset_trial(32'h0000_0103, 6, 6000, "proc reset behind a dump segment");
    if (trial_response >= 0)
      check(segments_ahead() >= 1, $sformatf("response behind %0d dump segments", segments_ahead()));

    check(stray_errors == 0, $sformatf("%0d TX_ER outside a frame", stray_errors));
    if (failed == 0) $display("PASS tb_reset_response");
    else $display("FAIL tb_reset_response");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_reset_response failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_reset_response time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_reset_response timed out");
  end

endmodule
