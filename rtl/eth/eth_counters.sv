module eth_counters #(
  parameter int COUNT = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT-1:0]         event_pulse,
  input  logic [$clog2(COUNT)-1:0] read_index,
  output logic [31:0]              read_value
);

  localparam int INDEX_WIDTH = $clog2(COUNT);

  // One adder serves every counter, events wait as pending bits. The lowest pending bit is
  // taken in one cycle and its counter incremented in the next, so the select never reaches
  // the counter memory in the cycle it is formed.
  logic [31:0] value [COUNT];
  logic [COUNT-1:0] pending;
  logic [COUNT-1:0] lowest;
  logic [INDEX_WIDTH-1:0] selected;
  logic [INDEX_WIDTH-1:0] taken;
  logic taken_valid;
  logic clearing;
  logic [INDEX_WIDTH:0] clear_index;

  assign lowest = pending & ~(pending - 1'b1);

  always_comb begin
    selected = '0;
    for (int i = 0; i < COUNT; i++)
      if (lowest[i])
        selected = selected | INDEX_WIDTH'(i);
  end

  always_ff @(posedge clk)
    if (clearing)
      value[clear_index[INDEX_WIDTH-1:0]] <= '0;
    else if (taken_valid)
      value[taken] <= value[taken] + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending <= '0;
      clearing <= 1'b1;
      clear_index <= '0;
      taken <= '0;
      taken_valid <= 1'b0;
    end else begin
      pending <= pending | event_pulse;
      taken_valid <= 1'b0;
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == (INDEX_WIDTH + 1)'(COUNT - 1))
          clearing <= 1'b0;
      end else if (pending != '0) begin
        pending <= (pending & (pending - 1'b1)) | event_pulse;
        taken <= selected;
        taken_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    read_value <= value[read_index];

endmodule
