module rgmii_io #(
  // taps of the receive DELAYF, used by the synthesis branch only
  /* verilator lint_off UNUSEDPARAM */
  parameter int RX_DELAY = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic       rx_clk,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_err,

  input  logic       tx_clk,
  input  logic       tx_clk90,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_err,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  logic rx_ctl_rise;
  logic rx_ctl_fall;

  assign rx_dv = rx_ctl_rise;
  assign rx_err = rx_ctl_rise ^ rx_ctl_fall;

`ifdef SYNTHESIS

  // RXD and RX_CTL pass the input delay, without which the register needs a wider window than the
  // PHY guarantees
  logic [4:0] rx_delayed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] delay_flag;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 5; i++) begin : rx_delay
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY)) delay (
      .A(i == 4 ? rgmii_rx_ctl : rgmii_rxd[i]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
      .Z(rx_delayed[i]), .CFLAG(delay_flag[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : rxd_cell
    IDDRX1F rxd_ddr (.D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_data[i]), .Q1(rx_data[i + 4]));
    ODDRX1F txd_ddr (.D0(tx_data[i]), .D1(tx_data[i + 4]), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_txd[i]));
  end

  IDDRX1F rx_ctl_ddr (.D(rx_delayed[4]), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));
  ODDRX1F tx_ctl_ddr (.D0(tx_en), .D1(tx_en ^ tx_err), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_tx_ctl));
  ODDRX1F txc_ddr (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk90), .RST(1'b0), .Q(rgmii_txc));

`else

  // receive pairs each rising-edge nibble with the falling-edge nibble after it
  logic [4:0] rise_sample;
  logic [4:0] fall_sample;
  logic [4:0] rise_hold;
  logic [4:0] fall_hold;

  always_ff @(posedge rx_clk)
    rise_sample <= {rgmii_rx_ctl, rgmii_rxd};

  always_ff @(negedge rx_clk)
    fall_sample <= {rgmii_rx_ctl, rgmii_rxd};

  always_ff @(posedge rx_clk) begin
    rise_hold <= rise_sample;
    fall_hold <= fall_sample;
  end

  assign rx_data = {fall_hold[3:0], rise_hold[3:0]};
  assign rx_ctl_rise = rise_hold[4];
  assign rx_ctl_fall = fall_hold[4];

  // Transmit drives the first input in the high half of the clock, after the
  // same two stages as the ODDRX1F cells of the synthesis branch.
  logic [4:0] tx_rise;
  logic [4:0] tx_pending;
  logic [4:0] tx_fall;
  logic [4:0] tx_pin;
  logic [1:0][4:0] rise_stage;
  logic [1:0][4:0] fall_stage;

  initial begin
    rise_stage = '0;
    fall_stage = '0;
  end

  always_ff @(posedge tx_clk) begin
    rise_stage[0] <= {tx_en, tx_data[3:0]};
    fall_stage[0] <= {tx_en ^ tx_err, tx_data[7:4]};
    rise_stage[1] <= rise_stage[0];
    fall_stage[1] <= fall_stage[0];
    tx_rise <= rise_stage[1];
    tx_pending <= fall_stage[1];
  end

  always_ff @(negedge tx_clk)
    tx_fall <= tx_pending;

  assign tx_pin = tx_clk ? tx_rise : tx_fall;
  assign rgmii_txd = tx_pin[3:0];
  assign rgmii_tx_ctl = tx_pin[4];
  assign rgmii_txc = tx_clk90;

`endif

endmodule
