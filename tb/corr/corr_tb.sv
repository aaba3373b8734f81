`timescale 1ns / 1ps

module corr_tb;

  parameter string DIRECTORY = "build/corr/vectors";

  logic proc_clk;
  logic proc_rst;

  initial proc_clk = 1'b0;
  always #5 proc_clk = ~proc_clk;

  logic [3:0]         local_shift = '0, remote_shift = '0;
  logic               pfb_valid = 1'b0;
  logic [2:0]         pfb_channel = '0;
  logic [6:0]         pfb_bin = '0;
  logic [15:0]        pfb_tau = '0;
  logic               pfb_period_start = 1'b0;
  logic signed [17:0] local_re = '0, local_im = '0, remote_re = '0, remote_im = '0;
  logic               local_good = 1'b0, remote_good = 1'b0;
  logic               mask_write = 1'b0;
  logic [1:0]         mask_write_slot = '0;
  logic [3:0]         mask_write_channel = '0;
  logic [1:0]         mask_write_word = '0;
  logic [31:0]        mask_write_data = '0;
  logic [1:0]         mask_active_slot = '0;
  logic [1:0]         mask_open;
  logic [11:0]        dump_rd_addr = '0;
  logic [1:0][39:0]   dump_rd_data;
  logic [1:0]         dump_ready;
  logic [1:0][19:0]   dump_spectra, dump_valid_spectra;

  // one correlator per band on the same bins and mask bus
  for (genvar b = 0; b < 2; b++) begin : band
    correlator #(.BAND(1'(b))) dut (
      .proc_clk, .proc_rst, .local_shift, .remote_shift,
      .pfb_valid, .pfb_channel, .pfb_bin, .pfb_tau, .pfb_period_start,
      .local_re, .local_im, .local_good, .remote_re, .remote_im, .remote_good,
      .mask_write, .mask_write_slot, .mask_write_channel, .mask_write_word, .mask_write_data,
      .mask_active_slot, .mask_open(mask_open[b]),
      .dump_rd_addr, .dump_rd_data(dump_rd_data[b]), .dump_ready(dump_ready[b]),
      .dump_spectra(dump_spectra[b]), .dump_valid_spectra(dump_valid_spectra[b]));
  end

  int  expected_file;
  int  errors, dumps, shown;
  bit  reading;
  bit  input_done;

  // read-out of every finished bank, compared word by word
  task automatic read_dump();
    string line;
    int total, valid;
    logic [39:0] want [8];
    logic [39:0] got;
    if ($fgets(line, expected_file) == 0 || $sscanf(line, "dump %d %d", total, valid) != 2) begin
      errors++;
      $display("  unexpected dump %0d", dumps);
      return;
    end
    dumps++;
    for (int b = 0; b < 2; b++)
      if (dump_spectra[b] != 20'(total) || dump_valid_spectra[b] != 20'(valid)) begin
        errors++;
        $display("  dump %0d band %0d: %0d of %0d spectra valid, expected %0d of %0d", dumps, b,
                 dump_valid_spectra[b], dump_spectra[b], valid, total);
      end
    // the word addressed before one negedge is on dump_rd_data after the next
    for (int address = 0; address <= 4096; address++) begin
      if (address < 4096) dump_rd_addr = 12'(address);
      @(negedge proc_clk);
      if (dump_ready != 2'b00) begin
        errors++;
        $display("  dump_ready during a read-out");
      end
      if (address >= 1) begin
        if (address % 4 == 1) begin
          void'($fgets(line, expected_file));
          void'($sscanf(line, "%h %h %h %h %h %h %h %h", want[0], want[1], want[2], want[3], want[4], want[5],
                        want[6], want[7]));
        end
        for (int b = 0; b < 2; b++) begin
          got = dump_rd_data[b];
          if (got !== want[4 * b + (address - 1) % 4]) begin
            errors++;
            if (shown++ < 10)
              $display("  dump %0d band %0d channel %0d bin %0d word %0d: got %010h, expected %010h", dumps, b,
                       (address - 1) / 512, ((address - 1) / 4) % 128, (address - 1) % 4, got,
                       want[4 * b + (address - 1) % 4]);
          end
        end
      end
    end
  endtask

  task automatic run_case(string name, output bit pass);
    int input_file;
    int reset, valid, channel, bin, tau, start, lre, lim, lgood, rre, rim, rgood;
    int opens, write, slot, write_channel, word, active;
    logic [31:0] data;
    bit opened;
    string line;

    input_file    = $fopen({DIRECTORY, "/", name, ".in"}, "r");
    expected_file = $fopen({DIRECTORY, "/", name, ".out"}, "r");
    if (input_file == 0 || expected_file == 0) begin
      $display("%s: missing vectors in %s", name, DIRECTORY);
      pass = 1'b0;
      return;
    end
    errors = 0;
    dumps = 0;
    shown = 0;

    void'($fgets(line, input_file));
    void'($sscanf(line, "shift %d %d", lre, rre));
    local_shift  = 4'(lre);
    remote_shift = 4'(rre);
    proc_rst = 1'b1;
    pfb_valid = 1'b0;
    mask_write = 1'b0;
    mask_active_slot = '0;
    repeat (4) @(negedge proc_clk);
    proc_rst = 1'b0;
    opened = 1'b0;

    input_done = 1'b0;
    fork
      begin
        while ($fgets(line, input_file) != 0) begin
          void'($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %d", reset, valid, channel,
                        bin, tau, start, lre, lim, lgood, rre, rim, rgood, opens, write, slot, write_channel,
                        word, data, active));
          @(negedge proc_clk);
          if (reset != 0 && reading) begin
            errors++;
            $display("  reset during a read-out");
          end
          // the deciding cycle follows the cycle of the opening bin at the ports, in both bands
          if (mask_open !== {2{opened}}) begin
            errors++;
            if (shown++ < 10)
              $display("  mask_open %b at %0t, expected %b", mask_open, $time, {2{opened}});
          end
          opened = opens != 0;
          proc_rst         = reset != 0;
          pfb_valid        = valid != 0;
          pfb_channel      = 3'(channel);
          pfb_bin          = 7'(bin);
          pfb_tau          = 16'(tau);
          pfb_period_start = start != 0;
          local_re         = 18'(lre);
          local_im         = 18'(lim);
          local_good       = lgood != 0;
          remote_re        = 18'(rre);
          remote_im        = 18'(rim);
          remote_good      = rgood != 0;
          mask_write         = write != 0;
          mask_write_slot    = 2'(slot);
          mask_write_channel = 4'(write_channel);
          mask_write_word    = 2'(word);
          mask_write_data    = data;
          mask_active_slot   = 2'(active);
        end
        @(negedge proc_clk);
        pfb_valid = 1'b0;
        mask_write = 1'b0;
        if (mask_open !== {2{opened}}) begin
          errors++;
          $display("  mask_open %b after the last input, expected %b", mask_open, {2{opened}});
        end
        repeat (50) @(negedge proc_clk);
        input_done = 1'b1;
      end
      begin
        while (!input_done) begin
          @(negedge proc_clk);
          if (dump_ready != 2'b00 && !proc_rst) begin
            if (dump_ready != 2'b11) begin
              errors++;
              $display("  dump_ready %b, the bands out of step", dump_ready);
            end
            reading = 1'b1;
            read_dump();
            reading = 1'b0;
          end
        end
      end
    join

    if ($fgets(line, expected_file) != 0) begin
      errors++;
      $display("  dumps missing after %0d", dumps);
    end
    $fclose(input_file);
    $fclose(expected_file);
    pass = errors == 0 && dumps > 0;
    $display("%s: %0d dumps compared, %0d errors", name, dumps, errors);
  endtask

  initial begin
    int list, passed, failed;
    string name;
    bit pass;
    passed = 0;
    failed = 0;
    reading = 1'b0;
    proc_rst = 1'b1;
    list = $fopen({DIRECTORY, "/cases.txt"}, "r");
    if (list == 0) begin
      $display("no case list in %s", DIRECTORY);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    while ($fscanf(list, "%s", name) == 1) begin
      run_case(name, pass);
      if (pass) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

endmodule
