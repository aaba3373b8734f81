`timescale 1ns / 1ps

module tb_bram;

  logic clk = 1'b0;
  logic [10:0] address_a = '0, address_b = '0;
  logic [9:0] address_c = '0;
  logic signed [17:0] wide_a, wide_b, word_c;
  int errors = 0;

  always #5 clk = !clk;

  bram_tables dut (.clk, .address_a, .address_b, .address_c, .wide_a, .wide_b, .word_c);

  function automatic logic [17:0] entry(input int index, input int salt);
    logic [31:0] x;
    x = index * 32'h9E37_79B1 + salt * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    return x[17:0];
  endfunction

  initial begin
    for (int i = 0; i < 2048; i++) begin
      @(negedge clk);
      address_a = i;
      address_b = 2047 - i;
      address_c = i % 1024;
      @(posedge clk);
      #1;
      if (wide_a !== entry(i, 1) || wide_b !== entry(2047 - i, 1) || word_c !== entry(i % 1024, 2)) begin
        errors++;
        if (errors <= 5)
          $display("FAIL address %0d: %h %h %h, expected %h %h %h", i, wide_a, wide_b, word_c,
                   entry(i, 1), entry(2047 - i, 1), entry(i % 1024, 2));
      end
    end
    if (errors == 0) $display("block RAM check passed, 2048 reads on each port");
    else $display("FAIL block RAM check, %0d of 2048 reads differ", errors);
    $finish;
  end

endmodule
