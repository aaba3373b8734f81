module fit_mac (
  input  logic         proc_clk,
  input  logic         proc_rst,
  input  logic         start,
  input  logic         clear,
  input  logic         negate,
  input  logic [99:0]  a_in,
  input  logic [47:0]  b_in,
  input  logic [5:0]   b_bits,
  output logic         busy,
  output logic [99:0]  accumulator
);

  // Shift and add over the bits of b, whose top bit carries negative weight. The sign of each
  // term is registered one cycle ahead, so the count decode stays out of the path into the
  // 100-bit carry chain and only one LUT level lies between registers and the chain.
  logic [99:0] multiplicand;
  logic [47:0] multiplier;
  logic [5:0]  count;
  logic        subtract;
  logic        minus;
  logic [99:0] addend;

  assign addend = multiplier[0] ? (minus ? ~multiplicand : multiplicand) : 100'd0;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      busy         <= 1'b0;
      multiplicand <= '0;
      multiplier   <= '0;
      count        <= '0;
      subtract     <= 1'b0;
      minus        <= 1'b0;
      accumulator  <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      multiplicand <= a_in;
      multiplier   <= b_in;
      count        <= b_bits - 1'b1;
      subtract     <= negate;
      minus        <= negate ^ (b_bits == 6'd1);
      if (clear) accumulator <= '0;
    end else if (busy) begin
      accumulator  <= accumulator + addend + 100'(multiplier[0] && minus);
      multiplicand <= {multiplicand[98:0], 1'b0};
      multiplier   <= {1'b0, multiplier[47:1]};
      count        <= count - 1'b1;
      minus        <= subtract ^ (count == 6'd1);
      if (count == 6'd0) busy <= 1'b0;
    end

endmodule
