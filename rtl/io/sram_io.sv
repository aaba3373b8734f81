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

  // The i/o registers share the cell's LSR, and dq needs it tied off, so no
  // output register here has a reset. The fabric stages in front of them are
  // in reset instead, and the configuration preset gives oe_n and the dq
  // tristate their idle state.

  // Address, control and write data change in the second half of an ODDRX1F
  // (D1), and the sram samples them on the next rising edge. The dq tristate
  // register releases the bus on that same edge, before the sram can turn on a
  // read word, which an output and a tristate register on one edge cannot do.
  // An ODDRX1F drives its inputs two sram_clk cycles later than an SDR output
  // register would, so the tristate control passes two fabric flops first.
  logic [ADDR_WIDTH-1:0] addr_held;
  logic                  select_held, write_held;
  logic [DATA_WIDTH-1:0] wdata_held;

  logic [1:0]            drive_delay;

  initial begin
    select_held = 1'b0;
    write_held = 1'b0;
    drive_delay = 2'b00;
  end

  always_ff @(posedge sram_clock) begin
    addr_held <= bus_addr;
    select_held <= bus_select;
    write_held <= bus_select && bus_write;
    wdata_held <= bus_wdata;
    drive_delay <= {drive_delay[0], bus_drive};
  end

  // address and control
  for (genvar i = 0; i < ADDR_WIDTH; i++) begin : address
    ODDRX1F a_reg (.D0(addr_held[i]), .D1(bus_addr[i]), .SCLK(sram_clock), .RST(1'b0), .Q(sram_a[i]));
  end

  ODDRX1F ce1_reg (.D0(!select_held), .D1(!bus_select), .SCLK(sram_clock), .RST(1'b0), .Q(sram_ce1_n));
  ODDRX1F we_reg (.D0(!write_held), .D1(!(bus_select && bus_write)), .SCLK(sram_clock), .RST(1'b0), .Q(sram_we_n));
  OFS1P3DX adv_reg (.D(1'b0), .SP(1'b1), .SCLK(sram_clock), .CD(1'b0), .Q(sram_adv_ld));
  OFS1P3BX oe_reg (.D(!bus_enable), .SP(1'b1), .SCLK(sram_clock), .PD(1'b0), .Q(sram_oe_n));

  // data
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : data
    logic out_bit, tristate, pad_bit, delayed_bit, rise_bit, fall_bit;

    ODDRX1F out_reg (.D0(wdata_held[i]), .D1(bus_wdata[i]), .SCLK(sram_clock), .RST(1'b0), .Q(out_bit));
    OFS1P3BX tristate_reg (.D(!drive_delay[1]), .SP(1'b1), .SCLK(sram_clock), .PD(1'b0), .Q(tristate));
`ifdef SYNTHESIS
    BB pad (.I(out_bit), .T(tristate), .O(pad_bit), .B(sram_dq[i]));
`else
    assign sram_dq[i] = tristate ? 1'bz : out_bit;
    assign pad_bit = sram_dq[i];
`endif
    /* verilator lint_off UNUSEDSIGNAL */
    logic delay_flag;
    /* verilator lint_on UNUSEDSIGNAL */

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY)) delay (
      .A(pad_bit), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed_bit), .CFLAG(delay_flag)
    );
    IDDRX1F capture (.D(delayed_bit), .SCLK(sram_clock), .RST(1'b0), .Q0(rise_bit), .Q1(fall_bit));

    assign bus_rdata[i] = CAPTURE_FALLING ? fall_bit : rise_bit;
  end

  // Forwarded clocks, held low for the first two edges so that the sram sees
  // no edge before ce1_n and we_n leave their power-up state.
  logic [1:0] forward_on;

  initial forward_on = 2'b00;

  always_ff @(posedge sram_fwd_clock)
    forward_on <= {forward_on[0], 1'b1};

  for (genvar i = 0; i < 2; i++) begin : clock
    ODDRX1F forward (.SCLK(sram_fwd_clock), .RST(1'b0), .D0(forward_on[1]), .D1(1'b0), .Q(sram_clk[i]));
  end

endmodule

/* verilator lint_off DECLFILENAME */
`ifdef SYNTHESIS

`ifndef ECP5_IO_FLOPS_DECLARED
`define ECP5_IO_FLOPS_DECLARED
(* blackbox *)
module OFS1P3DX (input D, input SP, input SCLK, input CD, output Q);
endmodule

(* blackbox *)
module OFS1P3BX (input D, input SP, input SCLK, input PD, output Q);
endmodule
`endif

`else

// behavioural models of the ecp5 i/o primitives; DELAYF does not delay
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

`ifndef ECP5_IO_FLOPS_DECLARED
`define ECP5_IO_FLOPS_DECLARED
module OFS1P3DX (input logic D, input logic SP, input logic SCLK, input logic CD, output logic Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
endmodule

module OFS1P3BX (input logic D, input logic SP, input logic SCLK, input logic PD, output logic Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule
`endif

`ifndef ECP5_DELAYF_MODEL
`define ECP5_DELAYF_MODEL
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (input logic A, input logic LOADN, input logic MOVE, input logic DIRECTION, output logic Z, output logic CFLAG);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule
`endif

`ifndef ECP5_IDDRX1F_MODEL
`define ECP5_IDDRX1F_MODEL
module IDDRX1F (input logic D, input logic SCLK, input logic RST, output logic Q0, output logic Q1);
  logic rise, fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule
`endif

`ifndef ECP5_ODDRX1F_MODEL
`define ECP5_ODDRX1F_MODEL
// Two sclk stages ahead of the output pair, as the vendor's simulation model is
// reported to have, all cleared at configuration.
module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
  logic [1:0] first, second;
  logic       last;
  initial begin
    first = 2'b00;
    second = 2'b00;
    last = 1'b0;
    Q = 1'b0;
  end
  always @(posedge SCLK or negedge SCLK)
    if (SCLK) begin
      first <= {first[0], D0};
      second <= {second[0], D1};
      Q <= first[1];
      last <= second[1];
    end else begin
      Q <= last;
    end
endmodule
`endif

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

`endif
/* verilator lint_on DECLFILENAME */
