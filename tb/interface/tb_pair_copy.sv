`timescale 1ns / 1ps

module tb_pair_copy;

  localparam logic [29:0] OLD_SECOND = 30'd1_000_010;
  localparam logic [29:0] NEW_SECOND = OLD_SECOND + 30'd1;

  // cycles after the reset at which the records appear
  localparam int LOCAL_OLD = 10;
  localparam int LOCAL_NEW = 200;
  localparam int REMOTE_OLD = 400;
  localparam int REMOTE_NEW = 1100;
  localparam int TRIAL_END = 2400;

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

  logic [1:0][6:0]  pcal_rd_addr = '0;
  logic [1:0][31:0] pcal_rd_data;
  logic [1:0]       pcal_ready = '0;
  logic [1:0][29:0] pcal_second = '0;
  logic [8:0]       rpcal_rd_addr;
  logic [31:0]      rpcal_rd_data;
  logic [1:0]       rpcal_present = '0;
  logic [29:0]      rpcal_second0 = '0;
  logic [29:0]      rpcal_second1 = '0;
  logic             take = 1'b0;
  logic             cal_present;
  logic [29:0]      cal_second;
  logic             cal_stale;
  logic             cal_invalid;
  logic [8:0]       read_address = '0;
  logic [31:0]      read_data;

  fit_records #(.PCAL_LATENCY(2)) dut (
    .proc_clk, .proc_rst,
    .pcal_rd_addr, .pcal_rd_data, .pcal_ready, .pcal_second, .pcal_invalid(2'b00),
    .rpcal_rd_addr, .rpcal_rd_data, .rpcal_present, .rpcal_valid(2'b11), .rpcal_second0, .rpcal_second1,
    .take, .last_second(NEW_SECOND), .cal_present, .cal_second, .cal_stale, .cal_invalid,
    .read_address, .read_data
  );

  // record words, each naming its source, second and index
  function automatic logic [31:0] local_word(input int band, input logic [29:0] second, input int index);
    return {8'hA0 | 8'(band), second[7:0], 16'(index)};
  endfunction

  function automatic logic [31:0] remote_word(input logic [29:0] second, input int index);
    return {8'hC0, second[7:0], 16'(index)};
  endfunction

  function automatic logic [31:0] pair_word(input logic [29:0] second, input int address);
    if (address < 128) return local_word(0, second, address);
    if (address < 256) return local_word(1, second, address - 128);
    return remote_word(second, address - 256);
  endfunction

  // front end read port, two cycles from address to data
  logic [1:0][6:0]  address_1, address_2;
  logic [1:0][29:0] second_1, second_2;
  logic [1:0][29:0] sweep_second = '0;

  always_ff @(posedge proc_clk) begin
    address_1 <= pcal_rd_addr;
    address_2 <= address_1;
    second_1  <= sweep_second;
    second_2  <= second_1;
  end

  for (genvar b = 0; b < 2; b++) begin : front_end
    assign pcal_rd_data[b] = local_word(b, second_2[b], int'(address_2[b]));
  end

  // receive store read port, one cycle, entry by the parity of its second
  logic [31:0] remote_q;

  always_ff @(posedge proc_clk)
    remote_q <= remote_word(rpcal_rd_addr[8] ? rpcal_second1 : rpcal_second0, int'(rpcal_rd_addr[7:0]));

  assign rpcal_rd_data = remote_q;

  // cycle since the reset, and the stimulus of one trial
  int count = 0;
  int take_cycle = -1;

  always @(posedge proc_clk) begin
    count <= proc_rst ? 0 : count + 1;
  end

  always @(posedge proc_clk) begin
    #1;
    pcal_ready = '0;
    take = !proc_rst && count == take_cycle;
    if (proc_rst) begin
      rpcal_present = '0;
      pcal_rd_addr = '0;
    end else begin
      // both bands deliver a second together, the framer sweeping the read port from address 0
      for (int b = 0; b < 2; b++) begin
        if (count == LOCAL_OLD || count == LOCAL_NEW) begin
          pcal_ready[b] = 1'b1;
          pcal_second[b] = count == LOCAL_OLD ? OLD_SECOND : NEW_SECOND;
          sweep_second[b] = pcal_second[b];
        end
        if ((count >= LOCAL_OLD && count < LOCAL_OLD + 128) || (count >= LOCAL_NEW && count < LOCAL_NEW + 128))
          pcal_rd_addr[b] = 7'(count >= LOCAL_NEW ? count - LOCAL_NEW : count - LOCAL_OLD);
      end
      if (count == REMOTE_OLD) begin
        rpcal_second0 = OLD_SECOND;
        rpcal_present[0] = 1'b1;
      end
      if (count == REMOTE_NEW) begin
        rpcal_second1 = NEW_SECOND;
        rpcal_present[1] = 1'b1;
      end
    end
  end

  // first cycle of the copy of the new record, seen as its second read of the receive entry
  int copy_seen = -1;

  always @(posedge proc_clk)
    if (!proc_rst && copy_seen < 0 && rpcal_rd_addr == {1'b1, 8'd1} && rpcal_present[1]) copy_seen = count - 2;

  // pair in use read back whole: 0 the pair is all of the expected second, 1 all zero, 2 mixed
  task automatic read_pair(input logic [29:0] second, output int mismatches, output int zeros);
    mismatches = 0;
    zeros = 0;
    for (int a = 0; a <= 512; a++) begin
      @(negedge proc_clk);
      if (a > 0) begin
        if (read_data == 32'd0) zeros++;
        if (read_data != pair_word(second, a - 1)) mismatches++;
      end
      if (a < 512) read_address = 9'(a);
    end
  endtask

  task automatic reset_trial(input int take_at);
    @(negedge proc_clk);
    proc_rst = 1'b1;
    take_cycle = take_at;
    copy_seen = -1;
    repeat (3) @(negedge proc_clk);
    proc_rst = 1'b0;
  endtask

  // outcome of a take: 0 the old pair, 1 no pair, 2 the new pair, -1 anything else
  function automatic int outcome(input logic present, input logic [29:0] second);
    if (!present && second == '0) return 1;
    if (present && second == OLD_SECOND) return 0;
    if (present && second == NEW_SECOND) return 2;
    return -1;
  endfunction

  int copy_start;
  int previous;

  initial begin
    int mismatches;
    int zeros;
    int result;
    int offsets [$];

    // calibration: no take, the new pair is stored once its copy ends
    reset_trial(-1);
    wait (count == TRIAL_END);
    copy_start = copy_seen;
    check(copy_start > REMOTE_NEW && copy_start < REMOTE_NEW + 10, $sformatf("copy of the new pair starts at %0d", copy_start));
    take_cycle = count + 2;
    repeat (4) @(negedge proc_clk);
    check(cal_present && cal_second == NEW_SECOND && !cal_stale && !cal_invalid, "new pair taken after its copy");
    read_pair(NEW_SECOND, mismatches, zeros);
    check(mismatches == 0, $sformatf("new pair read back, %0d words differ", mismatches));

    // fit_start before, during and after the copy that replaces a pair not yet taken
    offsets = '{-20, -3, -2, -1, 0, 1, 2, 3, 4, 100, 256, 509, 510, 511, 512, 513, 514, 515, 516, 520, 600};
    previous = 0;
    foreach (offsets[i]) begin
      int offset;
      string tag;
      offset = offsets[i];
      tag = $sformatf("fit_start %0d cycles after the copy starts", offset);
      reset_trial(copy_start + offset);
      wait (count == copy_start + offset + 3);
      @(negedge proc_clk);
      result = outcome(cal_present, cal_second);
      check(result >= 0, $sformatf("%s: pair of second %0d, present %0d", tag, cal_second, cal_present));
      check(result >= previous, $sformatf("%s: outcome %0d after %0d at an earlier offset", tag, result, previous));
      if (offset <= -3) check(result == 0, $sformatf("%s: the stored pair expected, outcome %0d", tag, result));
      if (offset >= 3 && offset <= 509) check(result == 0, $sformatf("%s: the stored pair expected during the copy, outcome %0d", tag, result));
      if (offset >= 520) check(result == 2, $sformatf("%s: the new pair expected, outcome %0d", tag, result));
      check(cal_stale == (result == 0) && !cal_invalid, $sformatf("%s: stale %0d invalid %0d", tag, cal_stale, cal_invalid));
      if (result != previous) $display("- %s: outcome %0d", tag, result);
      previous = result;

      // a taken pair reads back whole while the copy goes on into the other buffer
      if (result == 0) begin
        read_pair(OLD_SECOND, mismatches, zeros);
        check(mismatches == 0, $sformatf("%s: pair in use read during the copy, %0d words differ", tag, mismatches));
      end else if (result == 1) begin
        read_pair(OLD_SECOND, mismatches, zeros);
        check(zeros == 512, $sformatf("%s: no pair, %0d of 512 words read zero", tag, zeros));
      end else begin
        read_pair(NEW_SECOND, mismatches, zeros);
        check(mismatches == 0, $sformatf("%s: new pair read back, %0d words differ", tag, mismatches));
      end
    end

    // A pair taken just before the copy stays the stored pair. A second fit_start during the
    // copy takes it again and reads it whole, and one after the copy takes the new pair.
    reset_trial(copy_start - 1);
    wait (count == copy_start + 200);
    take_cycle = count + 2;
    repeat (4) @(negedge proc_clk);
    check(cal_present && cal_second == OLD_SECOND && cal_stale,
          $sformatf("fit_start during a copy after the stored pair was taken: second %0d, present %0d", cal_second,
                    cal_present));
    read_pair(OLD_SECOND, mismatches, zeros);
    check(mismatches == 0, $sformatf("pair taken twice read back during the copy, %0d words differ", mismatches));
    wait (count >= copy_start + 900);
    take_cycle = count + 2;
    repeat (4) @(negedge proc_clk);
    check(cal_present && cal_second == NEW_SECOND, "fit_start after the copy takes the new pair");
    read_pair(NEW_SECOND, mismatches, zeros);
    check(mismatches == 0, $sformatf("new pair after a pair taken twice, %0d words differ", mismatches));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_pair_copy failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_pair_copy timed out");
  end

endmodule
