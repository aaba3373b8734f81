module corr_rotator
  import ddor_tables_pkg::*;
(
  input  logic              proc_clk,
  input  logic [6:0]        bin,
  input  logic [15:0]       tau,
  input  logic signed [8:0] in_re,
  input  logic signed [8:0] in_im,
  output logic signed [9:0] out_re,
  output logic signed [9:0] out_im
);

  // The phase multiplier has a register on each side and no logic, because the placer may put
  // it far from the correlator. The sign and the rounding of the phase move to the table stage.
  logic signed [6:0]  bin_1;
  logic [15:0]        tau_1;
  logic signed [23:0] product_2;

  always_ff @(posedge proc_clk) begin
    bin_1     <= signed'(bin);
    tau_1     <= tau;
    product_2 <= bin_1 * signed'({1'b0, tau_1});
  end

  // table index of the phase -kk tau in 2^-23 turn, rounded to 1/256 turn
  logic [7:0] index;

  assign index = 8'((25'sd16384 - 25'(product_2)) >>> 15);

  // Quarter-wave tables, which the full tables match exactly. The quadrant picks the table and
  // the signs, and the signs are applied in the sums, so no negation follows the table.
  logic [5:0]        step;
  logic signed [9:0] sine_step, cosine_step;
  logic signed [9:0] cosine_3, sine_3;
  logic              cosine_minus_3, sine_minus_3;

  assign step        = index[5:0];
  assign sine_step   = FD_SIN({2'b00, step});
  assign cosine_step = FD_COS({2'b00, step});

  always_ff @(posedge proc_clk) begin
    cosine_3       <= index[6] ? sine_step : cosine_step;
    sine_3         <= index[6] ? cosine_step : sine_step;
    cosine_minus_3 <= index[6] ^ index[7];
    sine_minus_3   <= index[7];
  end

  // products
  // the sample arrives three cycles after its bin and tau, together with the table entry
  logic signed [18:0] re_cos_4, im_sin_4, re_sin_4, im_cos_4;
  logic               cosine_minus_4, sine_minus_4;

  always_ff @(posedge proc_clk) begin
    re_cos_4       <= in_re * cosine_3;
    im_sin_4       <= in_im * sine_3;
    re_sin_4       <= in_re * sine_3;
    im_cos_4       <= in_im * cosine_3;
    cosine_minus_4 <= cosine_minus_3;
    sine_minus_4   <= sine_minus_3;
  end

  // sums, rounded
  function automatic logic signed [19:0] signed_term(input logic signed [18:0] value, input logic minus);
    return minus ? -20'(value) : 20'(value);
  endfunction

  always_ff @(posedge proc_clk) begin
    out_re <= 10'((signed_term(re_cos_4, cosine_minus_4) - signed_term(im_sin_4, sine_minus_4) + 20'sd256) >>> 9);
    out_im <= 10'((signed_term(re_sin_4, sine_minus_4) + signed_term(im_cos_4, cosine_minus_4) + 20'sd256) >>> 9);
  end

endmodule
