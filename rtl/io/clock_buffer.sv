// One global clock buffer (DCCA), always enabled; a wire in simulation.
//
// nextpnr 0.11 gives globals 0 to 7, the only ones that reach block RAM and multiplier clock pins, to
// the clocks it promotes itself before those placed here, and hands out the lowest free global whether
// a clock needs fabric access or not. The clocks that drive only flip-flops, LUT RAM write clocks and
// I/O registers therefore pass through this buffer, so that proc_clk and the other clocks that drive
// block RAM keep a fabric-capable global.
module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

`ifdef SYNTHESIS
  DCCA buffer (.CLKI(clk_in), .CE(1'b1), .CLKO(clk_out));
`else
  assign clk_out = clk_in;
`endif

endmodule
