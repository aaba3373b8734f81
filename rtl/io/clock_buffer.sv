// Marks a clock that gets a global network. The DCCA is not instantiated here: flow/clock_networks.py
// inserts one per clock before packing, in an order that gives every clock that drives block RAM a
// network whichever way nextpnr walks the buffers.
module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
