module top_speed;

  tb_top #(
    .CYCLES_PER_SECOND(80_000_000), .LOCAL_RING_WORDS(2_031_616), .REMOTE_RING_SAMPLES(65_536),
    .THRESHOLD_BLOCK(65_536)
  ) top ();

  longint cycles = 0;
  longint limit;

  initial if (!$value$plusargs("speed_cycles=%d", limit)) limit = 4_000_000;

  // progress every 250,000 proc cycles, stamped with wall time by the script
  always @(posedge top.unit_[0].station.dut.proc_clk) begin
    cycles++;
    if (cycles % 250_000 == 0) begin
      $display("proc cycle %0d running %0d", cycles, top.unit_[0].station.dut.tb_running);
      $fflush();
    end
    if (cycles == limit) $finish;
  end

endmodule
