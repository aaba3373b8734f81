module pll_a (
  input  logic ref_clk,
  output logic proc_clk,
  output logic sram_clk,
  output logic sram_fwd_clk,
  output logic locked
);

`ifdef SYNTHESIS
  logic feedback;
  logic sram_clk_pll;
  logic sram_fwd_clk_pll;

  (* BEL="X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI="10", FREQUENCY_PIN_CLKOP="80", FREQUENCY_PIN_CLKOS="100", FREQUENCY_PIN_CLKOS2="100",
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
    .CLKI_DIV(1),
    .CLKFB_DIV(8),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(9),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(7),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(0)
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
    .CLKOP(proc_clk),
    .CLKOS(sram_clk_pll),
    .CLKOS2(sram_fwd_clk_pll),
    .CLKOS3(),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  assign feedback = proc_clk;

  // The two SRAM clocks drive only flip-flops, LUT RAM write clocks and I/O registers. Each has its own
  // global buffer here, so that nextpnr 0.11 gives the eight fabric-capable globals to the clocks that
  // also drive block RAM clock pins (proc_clk among them) rather than running out of them.
  clock_buffer sram_buffer     (.clk_in(sram_clk_pll),     .clk_out(sram_clk));
  clock_buffer sram_fwd_buffer (.clk_in(sram_fwd_clk_pll), .clk_out(sram_fwd_clk));
`else
  // simulation: ideal outputs, lock after a few reference edges
  logic [3:0] ref_edges;

  initial ref_edges = '0;

  initial begin
    proc_clk = 1'b0;
    forever #6.25 proc_clk = ~proc_clk;
  end

  initial begin
    sram_clk = 1'b0;
    forever #5 sram_clk = ~sram_clk;
  end

  // sram_fwd_clk follows CLKOS2_CPHASE above in VCO periods (1.25 ns), 7 being in phase with sram_clk
  localparam int SRAM_FWD_CPHASE = 7;

  initial begin
    sram_fwd_clk = 1'b0;
    #(1.25 * (SRAM_FWD_CPHASE - 7));
    forever #5 sram_fwd_clk = ~sram_fwd_clk;
  end

  always @(posedge ref_clk)
    if (ref_edges != 4'hf) ref_edges <= ref_edges + 4'd1;

  assign locked = (ref_edges == 4'hf);
`endif

endmodule
