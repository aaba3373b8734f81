module pps_io (
  input  logic proc_clk,
  input  logic pps_in,
  output logic pps_level
);

  // The PPS edge arrives within about a nanosecond of a rising edge of proc_clk, because both follow
  // the station reference. It is taken on the falling edge (Q1), which the IDDRX1F passes on at the
  // next rising edge, so the edge lands mid-period whichever side of the clock edge it comes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rise_sample;
  /* verilator lint_on UNUSEDSIGNAL */

  IDDRX1F capture (.D(pps_in), .SCLK(proc_clk), .RST(1'b0), .Q0(rise_sample), .Q1(pps_level));

endmodule
