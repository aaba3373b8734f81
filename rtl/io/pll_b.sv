module pll_b (
  input  logic ref_clk,
  output logic eth_tx_clk,
  output logic eth_txc_clk,
  output logic locked
);

`ifdef SYNTHESIS
  logic feedback;
  logic eth_txc_clk_pll;

  (* BEL="X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI="10", FREQUENCY_PIN_CLKOP="125", FREQUENCY_PIN_CLKOS="125",
     ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(2),
    .CLKFB_DIV(25),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(1)
  ) pll (
    .CLKI(ref_clk),
    .CLKFB(feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk),
    .CLKOS(eth_txc_clk_pll),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  assign feedback = eth_tx_clk;

  // the transmit clock output drives only the two TXC output registers: a global buffer of its own
  // keeps it off the eight fabric-capable globals (see pll_a)
  clock_buffer txc_buffer (.clk_in(eth_txc_clk_pll), .clk_out(eth_txc_clk));
`else
  logic [3:0] ref_edges;

  initial ref_edges = '0;

  initial begin
    eth_tx_clk = 1'b0;
    forever #4 eth_tx_clk = ~eth_tx_clk;
  end

  initial begin
    eth_txc_clk = 1'b0;
    #1.8;
    forever #4 eth_txc_clk = ~eth_txc_clk;
  end

  always @(posedge ref_clk)
    if (ref_edges != 4'hf) ref_edges <= ref_edges + 4'd1;

  assign locked = (ref_edges == 4'hf);
`endif

endmodule
