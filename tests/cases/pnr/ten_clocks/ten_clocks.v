module ten_clocks(input [9:0] clk, input d, output [9:0] q);
  genvar i;
  for (i = 0; i < 10; i = i + 1) begin : g
    reg [7:0] shift;
    always @(posedge clk[i]) shift <= {shift[6:0], d};
    if (i < 4) begin : ram
      reg [7:0] mem [0:511];
      reg [8:0] addr;
      reg [7:0] out;
      always @(posedge clk[i]) begin addr <= addr + 1; mem[addr] <= shift; out <= mem[addr ^ 9'h55]; end
      assign q[i] = ^out;
    end else begin : plain
      assign q[i] = shift[7];
    end
  end
endmodule
