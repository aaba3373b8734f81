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

  // Shift and add over the bits of b, whose top bit carries negative weight. Each term is
  // formed and registered one cycle ahead of its add, the first one in the start cycle, so the
  // 100-bit carry chain starts at registers and the operand logic never sits in front of it.
  logic [99:0] multiplicand;
  logic [47:0] multiplier;
  logic [5:0]  count;
  logic        subtract;
  logic        last;
  logic        stepping;
  logic [99:0] addend;
  logic        addend_carry;

  // next term, from the operands in the start cycle
  logic [99:0] term_multiplicand;
  logic [47:0] term_multiplier;
  logic        term_minus;

  assign term_multiplicand = start ? a_in : multiplicand;
  assign term_multiplier   = start ? b_in : multiplier;
  assign term_minus        = start ? negate ^ (b_bits == 6'd1) : subtract ^ last;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      busy         <= 1'b0;
      stepping     <= 1'b0;
      multiplicand <= '0;
      multiplier   <= '0;
      count        <= '0;
      subtract     <= 1'b0;
      last         <= 1'b0;
      addend       <= '0;
      addend_carry <= 1'b0;
      accumulator  <= '0;
    end else begin
      if (start || stepping) begin
        addend       <= term_multiplier[0] ? (term_minus ? ~term_multiplicand : term_multiplicand) : 100'd0;
        addend_carry <= term_multiplier[0] && term_minus;
        multiplicand <= {term_multiplicand[98:0], 1'b0};
        multiplier   <= {1'b0, term_multiplier[47:1]};
      end

      if (start) begin
        busy     <= 1'b1;
        stepping <= b_bits != 6'd1;
        count    <= b_bits - 6'd2;
        subtract <= negate;
        last     <= b_bits == 6'd2;
        if (clear) accumulator <= '0;
      end else if (busy) begin
        accumulator <= accumulator + addend + 100'(addend_carry);
        count       <= count - 1'b1;
        last        <= count == 6'd1;
        if (last) stepping <= 1'b0;
        if (!stepping) busy <= 1'b0;
      end
    end

endmodule
