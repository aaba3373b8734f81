  // host on port 1: one command datagram at a time, each answered before the next
  longint command_cycle [$];
  int     command_lengths [$];
  int     command_wait [$];
  int     command_mask [$];
  int     command_value [$];
  int     command_operations [$];
  longint command_commit [$];
  bit     host_ready = 1'b0;
  bit     host_done = 1'b0;
  bit     response_seen = 1'b0;
  logic [31:0] response_words [$];

  initial begin
    int     file;
    longint cycle;
    int     length;
    int     wait_cycles;
    int     mask;
    int     value;
    int     operations;
    longint commit;
    int     total;
    total = 0;
    file = open_index($sformatf("%s/u%0d_cmd.idx", run, UNIT));
    while ($fscanf(file, "%d %d %d %d %d %d %d", cycle, length, wait_cycles, mask, value, operations, commit) == 7)
    begin
      command_cycle.push_back(cycle);
      command_lengths.push_back(length);
      command_wait.push_back(wait_cycles);
      command_mask.push_back(mask);
      command_value.push_back(value);
      command_operations.push_back(operations);
      command_commit.push_back(commit);
      total += length;
    end
    $fclose(file);
    if (total > 0) $readmemh($sformatf("%s/u%0d_cmd.hex", run, UNIT), command_store, 0, total - 1);
  end

  function automatic void check_response(input int index);
    int  position;
    bit  read_checked;
    int  code;
    if (response_words.size() < 2 || response_words[0] != 32'(index + 1)) begin
      fail($sformatf("command %0d answered with sequence %0d", index + 1,
                     response_words.size() > 0 ? response_words[0] : 0));
      return;
    end
    if (response_words[1][31] || response_words[1][15:0] != 16'(command_operations[index])) begin
      fail($sformatf("command %0d executed %0d of %0d operations", index + 1, response_words[1][15:0],
                     command_operations[index]));
      return;
    end
    position = 2;
    read_checked = 1'b0;
    for (int operation = 0; operation < command_operations[index]; operation++) begin
      if (position >= response_words.size()) begin
        fail($sformatf("command %0d: response ends after %0d operations", index + 1, operation));
        return;
      end
      code = response_words[position][7:0];
      if (code != 0) begin
        fail($sformatf("command %0d operation %0d refused with status %0d", index + 1, operation, code));
        return;
      end
      if (response_words[position][15:12] == 4'd2) begin
        position++;
        if (!read_checked && command_mask[index] != 0) begin
          read_checked = 1'b1;
          if ((response_words[position] & command_mask[index]) != command_value[index]) begin
            fail($sformatf("command %0d read %08x, expected %08x under mask %08x", index + 1,
                           response_words[position], command_value[index], command_mask[index]));
            return;
          end
        end
      end
      position++;
    end
    pass();
  endfunction

  // A mask command timed to a deciding cycle waits in the port 1 receive FIFO, with the parser's ready
  // forced low, and is let go COMMIT_LATENCY cycles ahead of the cycle in which its commit must
  // execute. From the FIFO on a command runs on proc_clk alone, so the latency is fixed for the
  // 65 operations of a mask datagram.
  localparam longint COMMIT_LATENCY = 540;

  longint commit_executed = -1;
  longint commit_count = 0;

  always @(negedge dut.proc_clk)
    if (started() && dut.control.mask_commit_write) begin
      commit_executed = count - start_count;
      commit_count++;
    end

  task automatic hold_command();
    if (dut.port1.parse.state != 2'd0 || dut.port1.mac.receive_fifo.rd_valid)
      fail("port 1 receive path busy when a timed mask command is held");
    force dut.port1.parse.in_ready = 1'b0;
  endtask

  task automatic release_command(input int index);
    longint release_at;
    release_at = command_commit[index] - COMMIT_LATENCY;
    @(negedge dut.proc_clk);
    if (count - start_count > release_at)
      fail($sformatf("command %0d held until cycle %0d, after its release cycle %0d", index + 1,
                     count - start_count, release_at));
    while (count - start_count < release_at) @(negedge dut.proc_clk);
    if (!dut.port1.mac.receive_fifo.rd_valid)
      fail($sformatf("command %0d not in the port 1 receive FIFO at its release in cycle %0d", index + 1,
                     release_at));
    release dut.port1.parse.in_ready;
  endtask

  function automatic void check_commit_cycle(input int index, input longint commits_before);
    if (commit_count != commits_before + 1)
      fail($sformatf("command %0d executed %0d mask commits, expected one", index + 1,
                     commit_count - commits_before));
    else if (commit_executed != command_commit[index])
      fail($sformatf("command %0d executed its mask commit in cycle %0d, %0d cycles from cycle %0d", index + 1,
                     commit_executed, commit_executed - command_commit[index], command_commit[index]));
    else begin
      $display("unit %0d: command %0d executed its mask commit in cycle %0d as timed", UNIT, index + 1,
               commit_executed);
      pass();
    end
  endfunction

  initial begin
    int     offset;
    longint deadline;
    longint commits_before;

    offset = 0;
    // after the image's own PHY setup, PHY_WAIT and five MDIO frames from the end of reset
    wait (count >= 24_000);
    for (int index = 0; index < command_cycle.size(); index++) begin
      if (command_cycle[index] >= 0) begin
        host_ready = 1'b1;
        while (!started() || count < cycle_of(command_cycle[index])) @(posedge dut.proc_clk);
      end

      response_seen = 1'b0;
      response_words.delete();
      commits_before = commit_count;
      if (command_commit[index] >= 0) hold_command();
      command_offset = offset;
      command_length = command_lengths[index];
      command_request = 1'b1;
      deadline = count + 50_000;
      if (command_commit[index] >= 0) release_command(index);
      while (!response_seen && count < deadline) @(posedge dut.proc_clk);
      if (!response_seen) fail($sformatf("command %0d not answered", index + 1));
      else check_response(index);
      if (command_commit[index] >= 0) check_commit_cycle(index, commits_before);

      deadline = count + command_wait[index];
      while (count < deadline) @(posedge dut.proc_clk);
      offset += command_lengths[index];
    end
    host_ready = 1'b1;
    host_done = 1'b1;
  end

  assign ready = host_ready && calibrated[0] && calibrated[1];

  // port 1 held off: the transmitter stays idle between frames, so it takes no frame from its queue and
  // loses none, where a port without link would discard the queue
  longint port1_first [$];
  longint port1_end [$];

  initial begin
    int     file;
    longint first;
    longint last;
    file = open_index($sformatf("%s/u%0d_port1.txt", vectors, UNIT));
    while ($fscanf(file, "%d %d", first, last) == 2) begin
      port1_first.push_back(first);
      port1_end.push_back(last);
    end
    $fclose(file);
  end

  initial
    for (int i = 0; i < port1_first.size(); i++) begin
      while (!started() || count < cycle_of(port1_first[i])) @(posedge dut.proc_clk);
      do @(negedge dut.port1.mac.transmit.clk); while (dut.port1.mac.transmit.state != dut.port1.mac.transmit.IDLE);
      force dut.port1.mac.transmit.state = dut.port1.mac.transmit.IDLE;
      $display("unit %0d: port 1 transmitter held from cycle %0d", UNIT, count - start_count);
      while (count < cycle_of(port1_end[i])) @(posedge dut.proc_clk);
      @(negedge dut.port1.mac.transmit.clk);
      release dut.port1.mac.transmit.state;
      $display("unit %0d: port 1 transmitter let go in cycle %0d", UNIT, count - start_count);
    end
