`timescale 1ns / 1ps

// pipelined NoBL sram, no bursts or byte writes, data sheet read timing
//
// A read taken at edge E0 drives its word from tCD after E0 + 1 edge until tOH after E0 + 2 edges,
// and X from then until the next word or the turn-off, so a word captured a cycle early or late
// fails the compare. A write pending at E0 + 2 edges is forwarded to a read taken at E0 + 1 edge.
module zbt_sram #(
  parameter int  ADDR_WIDTH = 21,
  parameter int  DATA_WIDTH = 36,
  parameter realtime T_CD       = 3.5ns,
  parameter realtime T_OH       = 1.5ns,
  parameter realtime T_HZ       = 3.0ns,
  parameter realtime T_SETUP    = 1.5ns,
  parameter realtime T_HOLD     = 0.5ns,
  parameter realtime T_BOARD    = 0.6ns,
  parameter realtime T_LOW_Z    = 1.5ns,
  parameter realtime T_SKEW     = 0.5ns
) (
  input  logic                  clk,
  input  logic                  ce1_n,
  input  logic                  we_n,
  input  logic                  adv_ld,
  input  logic                  oe_n,
  input  logic [ADDR_WIDTH-1:0] a,
  inout  wire  [DATA_WIDTH-1:0] dq,
  input  logic                  fpga_drive
);

  logic [DATA_WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];

  initial
    for (int i = 0; i < (1 << ADDR_WIDTH); i++)
      memory[i] = '0;

  logic                  valid_1 = 1'b0, valid_2 = 1'b0;
  logic                  write_1 = 1'b0, write_2 = 1'b0;
  logic [ADDR_WIDTH-1:0] addr_1, addr_2;
  logic                  driving = 1'b0;
  logic                  enable = 1'b0;
  logic [DATA_WIDTH-1:0] word = 'x;

  int writes = 0;
  int reads = 0;
  int undriven_writes = 0;
  int contentions = 0;
  int bad_commands = 0;
  int timing_errors = 0;
  int two_drivers = 0;

  assign dq = (enable && !oe_n) ? word : 'z;

  // setup and hold of the inputs at the device
  realtime input_change = 0;
  realtime dq_change = 0;
  realtime last_edge = 0;

  always @(a or ce1_n or we_n or adv_ld) begin
    input_change = $realtime;
    if (last_edge > 0 && $realtime - last_edge < T_HOLD)
      timing_errors++;
  end

  // The fpga may release dq on the edge that samples a write. The undriven net keeps its level, so
  // the write takes the level from just before its edge, and only a driven change breaks the hold.
  realtime dq_earlier = 0;
  logic [DATA_WIDTH-1:0] dq_before;

  always @(dq) begin
    if ($realtime != dq_change)
      dq_earlier = dq_change;
    dq_change = $realtime;
    dq_before <= #(10ps) dq;
  end

  always @(posedge clk)
    if (valid_2 && write_2)
      check_hold(dq_before);

  task automatic check_hold(input logic [DATA_WIDTH-1:0] written);
    #(T_HOLD);
    if (fpga_drive && dq !== written)
      timing_errors++;
  endtask

  // Two drivers on dq. The clock and the fpga's dq cross the same board, so both drive windows are
  // compared at the device on the simulation's zero-delay fpga edges, with the sram window widened
  // by the output skew on each side.
  logic outputs_on = 1'b0;

  always @(posedge outputs_on or posedge fpga_drive)
    if (outputs_on && !oe_n && fpga_drive)
      two_drivers++;

  // the read word must be off the bus for the setup time of a write
  realtime enable_off = 0;

  always @(negedge enable)
    enable_off = $realtime;

  always @(posedge clk) begin
    last_edge = $realtime;
    if (input_change > 0 && $realtime - input_change < T_SETUP)
      timing_errors++;

    // data phase of the command taken two edges ago
    if (valid_2 && write_2) begin
      writes++;
      if ((^dq_before) === 1'bx)
        undriven_writes++;
      if ((dq_change < $realtime ? dq_change : dq_earlier) > $realtime - T_SETUP)
        timing_errors++;
      if (enable || (enable_off > 0 && $realtime - enable_off < T_SETUP))
        contentions++;
      memory[addr_2] <= dq_before;
    end

    // the word on the bus ends tOH after this edge, the next one is valid tCD after it
    if (driving)
      word <= #(T_OH + 2 * T_BOARD) 'x;
    if (valid_1 && !write_1) begin
      reads++;
      enable <= #(T_OH + 2 * T_BOARD) 1'b1;
      word <= #(T_CD + 2 * T_BOARD) (valid_2 && write_2 && addr_2 == addr_1) ? dq_before : memory[addr_1];
      outputs_on <= #(T_LOW_Z - T_SKEW) 1'b1;
    end else begin
      enable <= #(T_HZ + 2 * T_BOARD) 1'b0;
      outputs_on <= #(T_HZ + T_SKEW) 1'b0;
    end
    driving <= valid_1 && !write_1;

    // address phase
    if ((^{ce1_n, we_n, adv_ld}) === 1'bx || (!ce1_n && adv_ld))
      bad_commands++;
    valid_2 <= valid_1;
    write_2 <= write_1;
    addr_2 <= addr_1;
    valid_1 <= !ce1_n;
    write_1 <= !we_n;
    addr_1 <= a;
  end

endmodule
