`timescale 1ns / 1ps

module latency_tb;

  logic proc_clk;
  logic proc_rst;

  initial proc_clk = 1'b0;
  always #5 proc_clk = ~proc_clk;

  logic              pfb_in_valid;
  logic [2:0]        pfb_in_channel;
  logic              pfb_in_frame_start;
  logic              pfb_in_good;
  logic signed [2:0] local_re, local_im;
  logic signed [10:0] remote_re, remote_im;
  logic [31:0]       pfb_in_tag;

  logic              local_valid, remote_valid;
  logic [2:0]        local_channel, remote_channel;
  logic [6:0]        local_bin, remote_bin;
  logic signed [17:0] local_out_re, local_out_im, remote_out_re, remote_out_im;
  logic              local_good, remote_good;
  logic [31:0]       local_tag, remote_tag;

  pfb_engine #(.REMOTE(1'b0)) local_engine (
    .proc_clk, .proc_rst, .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_good,
    .pfb_in_re(local_re), .pfb_in_im(local_im), .pfb_in_tag,
    .pfb_out_valid(local_valid), .pfb_out_channel(local_channel), .pfb_out_bin(local_bin),
    .pfb_out_re(local_out_re), .pfb_out_im(local_out_im), .pfb_out_spectrum_good(local_good),
    .pfb_out_tag(local_tag));

  pfb_engine #(.REMOTE(1'b1)) remote_engine (
    .proc_clk, .proc_rst, .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_good,
    .pfb_in_re(remote_re), .pfb_in_im(remote_im), .pfb_in_tag,
    .pfb_out_valid(remote_valid), .pfb_out_channel(remote_channel), .pfb_out_bin(remote_bin),
    .pfb_out_re(remote_out_re), .pfb_out_im(remote_out_im), .pfb_out_spectrum_good(remote_good),
    .pfb_out_tag(remote_tag));

  // same stream timing into both, bins compared cycle by cycle at the outputs.
  // the first bin of spectrum f must leave FIRST_BIN + 1280 f cycles after the frame start of
  // frame f went in, because the correlator's deciding cycle is counted from the engine latency
  localparam int FIRST_BIN = 1317;

  int beats, errors, cycle;
  int elapsed, spectra, late;

  always @(posedge proc_clk)
    if (proc_rst) elapsed <= 0;
    else          elapsed <= elapsed + 1;

  always @(negedge proc_clk)
    if (!proc_rst && local_valid && local_channel == 3'd0 && local_bin == 7'd0) begin
      if (elapsed != FIRST_BIN + 1280 * spectra) begin
        late++;
        if (late < 10)
          $display("  spectrum %0d: first bin %0d cycles after its frame start, expected %0d",
                   spectra, elapsed - 1280 * spectra, FIRST_BIN);
      end
      spectra++;
    end

  always @(negedge proc_clk)
    if (!proc_rst) begin
      if (local_valid !== remote_valid ||
          (local_valid && (local_channel !== remote_channel || local_bin !== remote_bin ||
                           local_good !== remote_good || local_tag !== remote_tag))) begin
        errors++;
        if (errors < 10)
          $display("  cycle %0d: local valid %0b channel %0d bin %0d, remote valid %0b channel %0d bin %0d",
                   cycle, local_valid, local_channel, local_bin, remote_valid, remote_channel, remote_bin);
      end
      if (local_valid) beats++;
    end

  initial begin
    proc_rst = 1'b1;
    pfb_in_valid = 1'b0;
    pfb_in_channel = '0;
    pfb_in_frame_start = 1'b0;
    pfb_in_good = 1'b0;
    {local_re, local_im, remote_re, remote_im, pfb_in_tag} = '0;
    beats = 0;
    errors = 0;
    spectra = 0;
    late = 0;
    repeat (4) @(negedge proc_clk);
    proc_rst = 1'b0;
    for (cycle = 0; cycle < 6 * 1280; cycle++) begin
      pfb_in_valid       = cycle % 10 < 8;
      pfb_in_channel     = 3'(cycle % 10);
      pfb_in_frame_start = (cycle % 1280) < 10;
      pfb_in_good        = cycle % 97 != 5;
      local_re           = 3'($urandom_range(6)) - 3'sd3;
      local_im           = 3'($urandom_range(6)) - 3'sd3;
      remote_re          = 11'($urandom_range(2046)) - 11'sd1023;
      remote_im          = 11'($urandom_range(2046)) - 11'sd1023;
      pfb_in_tag         = $urandom;
      @(negedge proc_clk);
    end
    pfb_in_valid = 1'b0;
    repeat (100) @(negedge proc_clk);
    $display("latency: %0d bins in step, %0d errors, %0d spectra, %0d off the expected latency",
             beats, errors, spectra, late);
    if (errors == 0 && beats == 6 * 1024 - 1016 && spectra == 6 && late == 0) $display("1 passed, 0 failed");
    else begin
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $finish;
  end

endmodule
