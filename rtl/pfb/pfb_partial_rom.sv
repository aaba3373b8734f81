module pfb_partial_rom
  import ddor_tables_pkg::*;
(
  input  logic               proc_clk,
  input  logic [10:0]        address_a,
  input  logic [10:0]        address_b,
  output logic signed [17:0] sum_a,
  output logic signed [17:0] sum_b
);

  // filled by an initial loop, not by assigns, so that yosys keeps one memory with two
  // read ports and maps it to both ports of its DP16KD instead of a block per read.
  logic signed [17:0] partial_sums [2048];

  initial
    for (int i = 0; i < 2048; i++) partial_sums[i] = PFB_PARTIAL_SUMS[18*i +: 18];

  always_ff @(posedge proc_clk) begin
    sum_a <= partial_sums[address_a];
    sum_b <= partial_sums[address_b];
  end

endmodule
