module quantizer #(
  parameter int THRESHOLD_BLOCK = 65536
) (
  input  logic               proc_clk,
  input  logic               clear,
  input  logic [7:0][15:0]   thresh_init,

  input  logic               y_valid,
  input  logic [2:0]         y_channel,
  input  logic               y_sample_valid,
  input  logic               y_block_end,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,

  output logic               code_valid,
  output logic [2:0]         code_channel,
  output logic [1:0]         code_re,
  output logic [1:0]         code_im,
  output logic [7:0][15:0]   threshold
);

  localparam int TARGET = (64 * THRESHOLD_BLOCK + 50) / 100;
  localparam int COUNT_WIDTH = $clog2(2 * THRESHOLD_BLOCK + 1);

  // per-channel threshold and outer count, read in the coding cycle and written back in the next
  logic [7:0][15:0]            level;
  logic [7:0][COUNT_WIDTH-1:0] outer_count;
  logic                        block_bad;

  // code against T; -T < y is taken as y + T > 0
  logic [15:0]        level_read;
  logic [1:0]         head_re;
  logic [1:0]         head_im;

  function automatic logic [1:0] code_of(input logic signed [15:0] y, input logic [15:0] limit);
    logic signed [17:0] value;
    logic signed [17:0] bound;
    value = 18'(y);
    bound = $signed({2'b00, limit});
    if (value >= bound)             return 2'b11;
    else if (!y[15])                return 2'b10;
    else if (value + bound > 18'sd0) return 2'b01;
    else                            return 2'b00;
  endfunction

  assign level_read = level[y_channel];
  assign head_re    = code_of(y_re, level_read);
  assign head_im    = code_of(y_im, level_read);

  // coding stage
  logic                   update_valid;
  logic [2:0]             update_channel;
  logic                   update_block_end;
  logic                   update_bad;
  logic [1:0]             update_outer;
  logic [15:0]            update_level;
  logic [COUNT_WIDTH-1:0] update_count;
  logic                   update_above;
  logic [2:0]             update_at;
  logic [16:0]            raised;
  logic [16:0]            lowered;

  always_ff @(posedge proc_clk)
    if (clear) begin
      code_valid   <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      code_valid   <= y_valid;
      update_valid <= y_valid;
    end

  always_ff @(posedge proc_clk) begin
    code_channel     <= y_channel;
    code_re          <= head_re;
    code_im          <= head_im;
    update_channel   <= y_channel;
    update_block_end <= y_block_end;
    update_bad       <= block_bad || !y_sample_valid;
    update_outer     <= 2'(head_re == 2'b11 || head_re == 2'b00) + 2'(head_im == 2'b11 || head_im == 2'b00);
    update_level     <= level_read;
    update_count     <= outer_count[y_channel];
    update_above     <= outer_count[y_channel] > COUNT_WIDTH'(TARGET);
    update_at[0]     <= outer_count[y_channel] == COUNT_WIDTH'(TARGET);
    update_at[1]     <= outer_count[y_channel] == COUNT_WIDTH'(TARGET - 1);
    update_at[2]     <= outer_count[y_channel] == COUNT_WIDTH'(TARGET - 2);
    raised           <= 17'(level_read) + 17'(level_read >> 5) + 17'd1;
    lowered          <= 17'(level_read) - 17'(level_read >> 5) - 17'd1;
  end

  // update stage, at the end of a block only. The count is compared with the target through
  // the compares of the coding stage, so the adder stays off the threshold path.
  logic [COUNT_WIDTH-1:0] count_now;
  logic                   count_equal;
  logic                   count_above;
  logic [15:0]            level_next;

  assign count_now   = update_count + COUNT_WIDTH'(update_outer);
  assign count_equal = (update_outer == 2'd0 && update_at[0]) || (update_outer == 2'd1 && update_at[1])
                    || (update_outer == 2'd2 && update_at[2]);
  assign count_above = update_above || (update_outer != 2'd0 && update_at[0]) || (update_outer == 2'd2 && update_at[1]);
  assign level_next  = (update_bad || count_equal) ? update_level
                     : count_above ? (raised[16] ? 16'hffff : raised[15:0])
                     : (lowered[16] || lowered == 17'd0) ? 16'd1 : lowered[15:0];

  always_ff @(posedge proc_clk)
    if (clear) begin
      level       <= thresh_init;
      outer_count <= '0;
      block_bad   <= 1'b0;
    end else begin
      if (update_valid) begin
        outer_count[update_channel] <= update_block_end ? COUNT_WIDTH'(0) : count_now;
        if (update_block_end) level[update_channel] <= level_next;
      end
      if (y_valid && y_channel == 3'd7) block_bad <= !y_block_end && (block_bad || !y_sample_valid);
    end

  assign threshold = level;

endmodule
