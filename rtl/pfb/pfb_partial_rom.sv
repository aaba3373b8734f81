module pfb_partial_rom
  import ddor_tables_pkg::*;
(
  input  logic               proc_clk,
  input  logic [10:0]        address_a,
  input  logic [10:0]        address_b,
  output logic signed [17:0] sum_a,
  output logic signed [17:0] sum_b
);

  // entry 16p + t adds h[128q + p] over the taps q whose bit is set in t
  function automatic logic signed [17:0] partial_sum(input logic [10:0] index);
    logic [6:0] p;
    p = index[10:4];
    return (index[0] ? PFB_COEFFS({3'd0, p}) : 18'sd0) + (index[1] ? PFB_COEFFS({3'd1, p}) : 18'sd0)
         + (index[2] ? PFB_COEFFS({3'd2, p}) : 18'sd0) + (index[3] ? PFB_COEFFS({3'd3, p}) : 18'sd0);
  endfunction

  // Filled by an initial loop, not by assigns, so that yosys keeps one memory with two
  // read ports and maps it to both ports of its DP16KD instead of a block per read.
  logic signed [17:0] partial_sums [2048];

  initial
    for (int i = 0; i < 2048; i++) partial_sums[i] = partial_sum(11'(i));

  always_ff @(posedge proc_clk) begin
    sum_a <= partial_sums[address_a];
    sum_b <= partial_sums[address_b];
  end

endmodule
