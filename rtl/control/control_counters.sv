module control_counters #(
  parameter int COUNT = 22
) (
  input  logic                     proc_clk,
  input  logic                     proc_rst,
  input  logic [COUNT-1:0]         event_pulse,
  input  logic [$clog2(COUNT)-1:0] read_index,
  output logic [31:0]              read_value
);

  localparam int INDEX_WIDTH = $clog2(COUNT);

  // One incrementer serves every counter and events wait as pending bits. A counter
  // whose live bit is clear reads as 0 and restarts from 0, so no clearing sweep is needed.
  logic [31:0]            value [COUNT];
  logic [COUNT-1:0]       pending;
  logic [COUNT-1:0]       live;
  logic [COUNT-1:0]       lowest;
  logic [INDEX_WIDTH-1:0] lowest_index;
  logic                   counting;
  logic [INDEX_WIDTH-1:0] selected;
  logic [31:0]            current;

  initial for (int i = 0; i < COUNT; i++) value[i] = '0;

  // pick the lowest pending event
  assign lowest = pending & (~pending + 1'b1);

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < COUNT; i++)
      if (lowest[i]) lowest_index = lowest_index | INDEX_WIDTH'(i);
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      pending  <= '0;
      counting <= 1'b0;
      selected <= '0;
    end else begin
      pending  <= (pending & ~lowest) | event_pulse;
      counting <= pending != '0;
      selected <= lowest_index;
    end

  // Count it in the next cycle; the same counter a cycle later reads the new value. The live bit
  // chooses between the sum and a first count after the adder, not in series with it.
  assign current = value[selected];

  always_ff @(posedge proc_clk)
    if (counting) value[selected] <= live[selected] ? current + 32'd1 : 32'd1;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)      live <= '0;
    else if (counting) live[selected] <= 1'b1;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) read_value <= '0;
    else          read_value <= live[read_index] ? value[read_index] : 32'd0;

endmodule
