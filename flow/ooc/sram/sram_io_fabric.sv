// Fabric stand-in for rtl/io/sram_io.sv: an out-of-context run has no pads,
// so the i/o cell registers become fabric flip-flops with the same timing.
module sram_io #(
  parameter int ADDR_WIDTH = 21,
  parameter int DATA_WIDTH = 72,
  parameter bit CAPTURE_FALLING = 1'b0,
  parameter int DQ_DELAY = 0
) (
  input  logic                  sram_clock,
  input  logic                  sram_fwd_clock,
  input  logic                  bus_enable,

  input  logic                  bus_select,
  input  logic                  bus_write,
  input  logic [ADDR_WIDTH-1:0] bus_addr,
  input  logic                  bus_drive,
  input  logic [DATA_WIDTH-1:0] bus_wdata,
  output logic [DATA_WIDTH-1:0] bus_rdata,

  inout  wire  [DATA_WIDTH-1:0] sram_dq,
  output logic [ADDR_WIDTH-1:0] sram_a,
  output logic                  sram_ce1_n,
  output logic                  sram_we_n,
  output logic                  sram_adv_ld,
  output logic                  sram_oe_n,
  output logic [1:0]            sram_clk
);

  logic [DATA_WIDTH-1:0] out_data, rise_data, fall_data, fall_hold;
  logic                  drive;
  logic [1:0]            drive_delay;

  always_ff @(posedge sram_clock) begin
    sram_a <= bus_addr;
    sram_ce1_n <= !bus_select;
    sram_we_n <= !(bus_select && bus_write);
    sram_adv_ld <= 1'b0;
    sram_oe_n <= !bus_enable;
    out_data <= bus_wdata;
    drive_delay <= {drive_delay[0], bus_drive};
    drive <= drive_delay[1];
    rise_data <= sram_dq;
    fall_hold <= fall_data;
  end

  always_ff @(negedge sram_clock)
    fall_data <= sram_dq;

  assign sram_dq = drive ? out_data : 'z;
  assign bus_rdata = CAPTURE_FALLING ? fall_hold : rise_data;
  assign sram_clk = {2{sram_fwd_clock}};

endmodule
