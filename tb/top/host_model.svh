  // host on port 1: one command datagram at a time, each answered before the next
  longint command_cycle [$];
  int     command_lengths [$];
  int     command_wait [$];
  int     command_mask [$];
  int     command_value [$];
  int     command_operations [$];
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
    int     total;
    total = 0;
    file = open_index($sformatf("%s/u%0d_cmd.idx", run, UNIT));
    while ($fscanf(file, "%d %d %d %d %d %d", cycle, length, wait_cycles, mask, value, operations) == 6) begin
      command_cycle.push_back(cycle);
      command_lengths.push_back(length);
      command_wait.push_back(wait_cycles);
      command_mask.push_back(mask);
      command_value.push_back(value);
      command_operations.push_back(operations);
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

  initial begin
    int     offset;
    longint deadline;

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
      command_offset = offset;
      command_length = command_lengths[index];
      command_request = 1'b1;
      deadline = count + 50_000;
      while (!response_seen && count < deadline) @(posedge dut.proc_clk);
      if (!response_seen) fail($sformatf("command %0d not answered", index + 1));
      else check_response(index);

      deadline = count + command_wait[index];
      while (count < deadline) @(posedge dut.proc_clk);
      offset += command_lengths[index];
    end
    host_ready = 1'b1;
    host_done = 1'b1;
  end

  assign ready = host_ready && calibrated[0] && calibrated[1];
