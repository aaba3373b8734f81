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

  // Shift and add over the bits of b, whose top bit carries negative weight. The sum is kept
  // in two halves so that no carry chain runs over more than 52 bits. The low half adds bit k
  // of b in cycle k, counting the start cycle as 0, and the high half takes the same term and
  // the low half's carry one cycle later, which ends in the cycle where a single 100-bit adder
  // would have ended, so busy and the result keep their timing.
  logic [99:0] multiplicand;
  logic [47:0] multiplier;
  logic [5:0]  count;
  logic        subtract;
  logic        last;
  logic        stepping;
  logic [47:0] sum_low;
  logic [51:0] sum_high;
  logic [51:0] held_high;
  logic        carry;

  // first term, straight from the operands
  logic        first_minus;
  logic [99:0] first_addend;
  logic [47:0] first_base;

  assign first_minus  = negate ^ (b_bits == 6'd1);
  assign first_addend = b_in[0] ? (first_minus ? ~a_in : a_in) : 100'd0;
  assign first_base   = clear ? 48'd0 : sum_low;

  // later terms
  logic        minus;
  logic [99:0] addend;

  assign minus  = subtract ^ last;
  assign addend = multiplier[0] ? (minus ? ~multiplicand : multiplicand) : 100'd0;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      busy         <= 1'b0;
      stepping     <= 1'b0;
      multiplicand <= '0;
      multiplier   <= '0;
      count        <= '0;
      subtract     <= 1'b0;
      last         <= 1'b0;
      sum_low      <= '0;
      sum_high     <= '0;
      held_high    <= '0;
      carry        <= 1'b0;
    end else if (start) begin
      busy                <= 1'b1;
      stepping            <= b_bits != 6'd1;
      multiplicand        <= {a_in[98:0], 1'b0};
      multiplier          <= {1'b0, b_in[47:1]};
      count               <= b_bits - 6'd2;
      subtract            <= negate;
      last                <= b_bits == 6'd2;
      {carry, sum_low}    <= 49'(first_base) + 49'(first_addend[47:0]) + 49'(b_in[0] && first_minus);
      held_high           <= first_addend[99:48];
      if (clear) sum_high <= '0;
    end else if (busy) begin
      sum_high <= sum_high + held_high + 52'(carry);
      if (stepping) begin
        {carry, sum_low} <= 49'(sum_low) + 49'(addend[47:0]) + 49'(multiplier[0] && minus);
        held_high        <= addend[99:48];
        multiplicand     <= {multiplicand[98:0], 1'b0};
        multiplier       <= {1'b0, multiplier[47:1]};
        count            <= count - 1'b1;
        last             <= count == 6'd1;
        if (last) stepping <= 1'b0;
      end else begin
        busy <= 1'b0;
      end
    end

  assign accumulator = {sum_high, sum_low};

`ifndef SYNTHESIS
  // the high half of the previous result is still open while busy
  always_ff @(posedge proc_clk)
    if (start && busy) $fatal(1, "fit_mac: start while busy");
`endif

endmodule
