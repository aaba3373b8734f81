module zbt_sram #(
  parameter int  WORDS     = 1 << 21,
  parameter realtime T_OUTPUT  = 3.5ns,
  parameter realtime T_HOLD_OUT = 1.5ns,
  parameter realtime T_OFF     = 3.0ns,
  parameter realtime T_BOARD   = 0.6ns,
  parameter realtime T_SETUP   = 1.5ns,
  parameter realtime T_HOLD    = 0.5ns,
  parameter realtime T_LOW_Z   = 1.5ns,
  parameter realtime T_SKEW    = 0.5ns
) (
  input  logic        clk,
  input  logic [20:0] address,
  input  logic        ce1_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  inout  wire  [35:0] dq,
  input  logic        fpga_drive,
  output int          timing_errors,
  output int          two_drivers
);

  logic [35:0] memory [WORDS];

  // pipeline of issued cycles: 0 idle, 1 read, 2 write
  logic [1:0]  operation [2];
  logic [20:0] operation_address [2];
  logic [1:0]  burst;

  logic        drive;
  logic        reading;
  logic [35:0] drive_data;

  initial begin
    timing_errors = 0;
    drive = 1'b0;
    reading = 1'b0;
    drive_data = '0;
    for (int i = 0; i < 2; i++) begin
      operation[i] = 2'd0;
      operation_address[i] = '0;
    end
    burst = '0;
  end

  assign dq = (drive && !oe_n) ? drive_data : 'z;

  task automatic load(input int index, input logic [71:0] word, input bit upper);
    if (index >= 0 && index < WORDS) memory[index] = upper ? word[71:36] : word[35:0];
  endtask

  // address and control setup and hold at the device, after the same trace delay as the clock
  realtime last_change = 0;
  realtime last_edge = 0;

  always @(address or ce1_n or we_n or adv_ld) begin
    last_change = $realtime;
    if ($realtime > 0 && $realtime - last_edge < T_HOLD && last_edge > 0) timing_errors++;
  end

  realtime setup = T_SETUP;

  initial if ($test$plusargs("plant_sram_setup")) setup = 8ns;

  always @(posedge clk) begin
    last_edge = $realtime;
    if ($realtime - last_change < setup && last_change > 0) timing_errors++;
  end

  // The fpga may release dq on the edge that samples a write, and the undriven net keeps its level,
  // so a write takes the level from just before its edge.
  logic [35:0] dq_before;

  always @(dq) dq_before <= #(10ps) dq;

  // Two drivers on dq. The clock and the fpga's dq cross the same board, so both drive windows are
  // compared at the device on the simulation's zero-delay fpga edges, with the sram window widened
  // by the output skew on each side.
  logic outputs_on = 1'b0;

  initial two_drivers = 0;

  always @(posedge outputs_on or posedge fpga_drive)
    if (outputs_on && !oe_n && fpga_drive) two_drivers++;

  // Issue, then complete the write issued two edges earlier. A read issued one edge earlier drives
  // its word from the clock-to-output time after this edge until the output hold time after the
  // next, as in the data sheet, and X outside that window. Read data cross the board twice.
  always @(posedge clk) begin
    logic [1:0]  issued;
    logic [20:0] issued_address;

    if (!adv_ld) begin
      issued = ce1_n ? 2'd0 : (we_n ? 2'd1 : 2'd2);
      issued_address = address;
      burst = address[1:0];
    end else begin
      issued = operation[0];
      burst = burst + 2'd1;
      issued_address = {operation_address[0][20:2], burst};
    end

    if (operation[1] == 2'd2 && int'(operation_address[1]) < WORDS)
      memory[operation_address[1]] = dq_before;

    if (reading)
      drive_data <= #(T_HOLD_OUT + 2 * T_BOARD) 'x;
    if (operation[0] == 2'd1) begin
      drive_data <= #(T_OUTPUT + 2 * T_BOARD) (int'(operation_address[0]) < WORDS) ? memory[operation_address[0]] : '0;
      drive      <= #(T_HOLD_OUT + 2 * T_BOARD) 1'b1;
      outputs_on <= #(T_LOW_Z - T_SKEW) 1'b1;
    end else begin
      drive      <= #(T_OFF + 2 * T_BOARD) 1'b0;
      outputs_on <= #(T_OFF + T_SKEW) 1'b0;
    end
    reading = operation[0] == 2'd1;

    operation[1] = operation[0];
    operation_address[1] = operation_address[0];
    operation[0] = issued;
    operation_address[0] = issued_address;
  end

endmodule
