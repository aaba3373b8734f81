module eth_frame_fifo #(
  parameter int WIDTH = 36,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  rd_clk,
  input  logic                  rd_rst,

  output logic                  wr_ready,
  output logic [ADDR_WIDTH:0]   wr_free,
  output logic [ADDR_WIDTH:0]   wr_free_next,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_offset,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_commit,
  input  logic [ADDR_WIDTH:0]   wr_commit_words,
  output logic [ADDR_WIDTH:0]   wr_position,
  output logic [ADDR_WIDTH:0]   wr_read_position,

  output logic                  rd_side_rst,
  output logic                  rd_flush,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] value);
    logic [ADDR_WIDTH:0] result;
    result[ADDR_WIDTH] = value[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic wr_side_rst;
  logic [ADDR_WIDTH:0] wr_pointer;
  logic [ADDR_WIDTH:0] wr_published;
  logic [ADDR_WIDTH:0] wr_published_gray;
  logic [ADDR_WIDTH:0] rd_pointer;
  logic [ADDR_WIDTH:0] rd_pointer_gray;
  logic [ADDR_WIDTH:0] rd_gray_synced;
  logic [ADDR_WIDTH:0] wr_gray_synced;
  logic [ADDR_WIDTH:0] wr_pointer_seen;
  logic fetch;

  eth_reset_join wr_join (.clk(wr_clk), .own_rst(wr_rst), .other_rst(rd_rst), .rst(wr_side_rst));
  eth_reset_join rd_join (.clk(rd_clk), .own_rst(rd_rst), .other_rst(wr_rst), .rst(rd_side_rst));

  // both ports refuse transfers until both sides are out of reset
  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst)
      wr_ready <= 1'b0;
    else
      wr_ready <= 1'b1;

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst)
      rd_flush <= 1'b1;
    else
      rd_flush <= 1'b0;

  // write side
  logic [ADDR_WIDTH:0] wr_pointer_next;
  logic [ADDR_WIDTH:0] rd_pointer_next_seen;

  assign wr_pointer_next = wr_commit ? wr_pointer + wr_commit_words : wr_pointer;
  assign rd_pointer_next_seen = from_gray(rd_gray_synced);

  // committed end and the read side's fetch pointer as seen here, for a writer that follows a frame out
  assign wr_position = wr_pointer;
  assign wr_read_position = rd_pointer_next_seen;

  // The free count is registered from the next write pointer and the read pointer as synchronized now,
  // so it carries the same value as a decode of the registered pointers would. The read pointer it
  // uses is never ahead of the read side, so the count may understate the space but never overstates it.
  // Its input is an output too, so that a writer can register its own compare against it.
  assign wr_free_next = (ADDR_WIDTH + 1)'(DEPTH) - (wr_pointer_next - rd_pointer_next_seen);

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst)
      wr_free <= (ADDR_WIDTH + 1)'(DEPTH);
    else
      wr_free <= wr_free_next;

  always_ff @(posedge wr_clk)
    if (wr_en && wr_ready)
      memory[wr_pointer[ADDR_WIDTH-1:0] + wr_offset] <= wr_data;

  // a commit may move the pointer by a whole frame, so the gray copy steps one word a cycle behind it
  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_pointer <= '0;
      wr_published <= '0;
      wr_published_gray <= '0;
    end else begin
      wr_pointer <= wr_pointer_next;
      if (wr_published != wr_pointer) begin
        wr_published <= wr_published + 1'b1;
        wr_published_gray <= to_gray(wr_published + 1'b1);
      end
    end

  eth_sync #(.WIDTH(ADDR_WIDTH + 1)) rd_to_wr (.clk(wr_clk), .rst(wr_side_rst), .in(rd_pointer_gray), .out(rd_gray_synced));

  // read side
  eth_sync #(.WIDTH(ADDR_WIDTH + 1)) wr_to_rd (.clk(rd_clk), .rst(rd_side_rst), .in(wr_published_gray), .out(wr_gray_synced));

  assign wr_pointer_seen = from_gray(wr_gray_synced);

  // The block RAM output only loads a fabric register. The consumer decides rd_ready from rd_data, and
  // with rd_data straight from the RAM (4.1 ns clock to output) that decision, looped back into the RAM
  // clock enable, missed 125 MHz in the full-size run.
  logic [WIDTH-1:0] ram_data;
  logic             ram_valid;
  logic             advance;

  assign advance = ram_valid && (!rd_valid || rd_ready);
  assign fetch = (wr_pointer_seen != rd_pointer) && (!ram_valid || advance);

  always_ff @(posedge rd_clk)
    if (fetch)
      ram_data <= memory[rd_pointer[ADDR_WIDTH-1:0]];

  always_ff @(posedge rd_clk)
    if (advance)
      rd_data <= ram_data;

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_pointer <= '0;
      rd_pointer_gray <= '0;
      ram_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
      end
      if (fetch)
        ram_valid <= 1'b1;
      else if (advance)
        ram_valid <= 1'b0;
      if (advance)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
    end

`ifdef FORMAL
  // free count against the space the read side has really left
  logic [ADDR_WIDTH:0] formal_used;

  assign formal_used = wr_pointer - rd_pointer;

  always_comb
    if (!wr_side_rst && !rd_side_rst) begin
      assert (formal_used <= (ADDR_WIDTH + 1)'(DEPTH));
      assert (wr_free <= (ADDR_WIDTH + 1)'(DEPTH) - formal_used);
    end
`endif

endmodule
