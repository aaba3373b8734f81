module pfb_partial_rom
  import ddor_tables_pkg::*;
(
  input  logic               proc_clk,
  input  logic [10:0]        address_a,
  input  logic [10:0]        address_b,
  output logic signed [17:0] sum_a,
  output logic signed [17:0] sum_b
);

  // row p, entry t: sum of h[128q + p] over the taps q whose bit is set in t
  logic signed [17:0] partial_sums [2048];

  for (genvar p = 0; p < 128; p++) begin : row
    localparam logic signed [17:0] H0 = PFB_COEFFS(10'(p));
    localparam logic signed [17:0] H1 = PFB_COEFFS(10'(128 + p));
    localparam logic signed [17:0] H2 = PFB_COEFFS(10'(256 + p));
    localparam logic signed [17:0] H3 = PFB_COEFFS(10'(384 + p));

    for (genvar t = 0; t < 16; t++) begin : entry
      assign partial_sums[16 * p + t] = (t % 2 == 1 ? H0 : 18'sd0) + ((t / 2) % 2 == 1 ? H1 : 18'sd0)
                                      + ((t / 4) % 2 == 1 ? H2 : 18'sd0) + (t / 8 == 1 ? H3 : 18'sd0);
    end
  end

  always_ff @(posedge proc_clk) begin
    sum_a <= partial_sums[address_a];
    sum_b <= partial_sums[address_b];
  end

endmodule
