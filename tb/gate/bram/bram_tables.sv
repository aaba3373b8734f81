module bram_tables (
  input  logic               clk,
  input  logic [10:0]        address_a,
  input  logic [10:0]        address_b,
  input  logic [9:0]         address_c,
  output logic signed [17:0] wide_a,
  output logic signed [17:0] wide_b,
  output logic signed [17:0] word_c
);

  function automatic logic [17:0] entry(input int index, input int salt);
    logic [31:0] x;
    x = 32'(index) * 32'h9E37_79B1 + 32'(salt) * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    return x[17:0];
  endfunction

  // 2048 x 18 read on two ports, split by yosys into two x9 blocks like the filter-bank partial sums
  logic [17:0] wide [2048];
  logic [17:0] narrow [1024];

  initial begin
    for (int i = 0; i < 2048; i++) wide[i] = entry(i, 1);
    for (int i = 0; i < 1024; i++) narrow[i] = entry(i, 2);
  end

  always_ff @(posedge clk) begin
    wide_a <= wide[address_a];
    wide_b <= wide[address_b];
    word_c <= narrow[address_c];
  end

endmodule
