module frame_fifo_harness (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       wr_rst_request,
  input logic       rd_rst_request,
  input logic       wr_en,
  input logic [1:0] wr_offset,
  input logic       wr_data,
  input logic       wr_commit,
  input logic [2:0] wr_commit_words,
  input logic       rd_ready
);

  logic       started = 1'b0;
  logic       wr_ready;
  logic [2:0] wr_free;
  logic       rd_side_rst;
  logic       rd_flush;
  logic       rd_valid;
  logic       rd_data;

  always_ff @(posedge wr_clk)
    started <= 1'b1;

  // a writer commits no more than the free count allows
  always_comb
    if (wr_commit)
      assume (wr_ready && wr_commit_words <= wr_free);

  eth_frame_fifo #(.WIDTH(1), .ADDR_WIDTH(2)) fifo (
    .wr_clk, .wr_rst(!started || wr_rst_request), .rd_clk, .rd_rst(!started || rd_rst_request),
    .wr_ready, .wr_free, .wr_en, .wr_offset, .wr_data, .wr_commit, .wr_commit_words,
    .rd_side_rst, .rd_flush, .rd_valid, .rd_data, .rd_ready
  );

endmodule
