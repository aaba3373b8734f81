module fit_cordic (
  input  logic        proc_clk,
  input  logic        proc_rst,
  input  logic        start,
  input  logic        vectoring,
  input  logic [31:0] x_in,
  input  logic [31:0] y_in,
  input  logic [31:0] z_in,
  output logic        busy,
  output logic [31:0] x_out,
  output logic [31:0] y_out,
  output logic [31:0] z_out
);

  function automatic logic [31:0] arctan(input logic [4:0] step);
    case (step)
      5'd0:    arctan = 32'd536870912;
      5'd1:    arctan = 32'd316933406;
      5'd2:    arctan = 32'd167458907;
      5'd3:    arctan = 32'd85004756;
      5'd4:    arctan = 32'd42667331;
      5'd5:    arctan = 32'd21354465;
      5'd6:    arctan = 32'd10679838;
      5'd7:    arctan = 32'd5340245;
      5'd8:    arctan = 32'd2670163;
      5'd9:    arctan = 32'd1335087;
      5'd10:   arctan = 32'd667544;
      5'd11:   arctan = 32'd333772;
      5'd12:   arctan = 32'd166886;
      5'd13:   arctan = 32'd83443;
      5'd14:   arctan = 32'd41722;
      5'd15:   arctan = 32'd20861;
      5'd16:   arctan = 32'd10430;
      5'd17:   arctan = 32'd5215;
      5'd18:   arctan = 32'd2608;
      5'd19:   arctan = 32'd1304;
      5'd20:   arctan = 32'd652;
      5'd21:   arctan = 32'd326;
      5'd22:   arctan = 32'd163;
      5'd23:   arctan = 32'd81;
      default: arctan = 32'd0;
    endcase
  endfunction

  logic [4:0]         step;
  logic               mode;
  logic               loading;
  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [31:0] z;
  logic signed [31:0] x_load;
  logic signed [31:0] y_load;
  logic signed [31:0] z_load;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic               turn_up;
  logic               fold;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // vectoring drives y to zero, rotation drives z to zero
  assign turn_up = mode ? y[31] : !z[31];

  // Fold the half plane that the 24 steps cannot reach. The operands wait in their own
  // registers for this, so the step registers see one multiplexer after their adders.
  assign fold = mode ? x_load[31] : z_load[31] != z_load[30];

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      busy    <= 1'b0;
      loading <= 1'b0;
      step    <= '0;
      mode    <= 1'b0;
      x       <= '0;
      y       <= '0;
      z       <= '0;
    end else if (start) begin
      busy    <= 1'b1;
      loading <= 1'b1;
      step    <= '0;
      mode    <= vectoring;
    end else if (loading) begin
      loading <= 1'b0;
      x       <= fold ? -x_load : x_load;
      y       <= fold ? -y_load : y_load;
      z       <= fold ? z_load - 32'h8000_0000 : z_load;
    end else if (busy) begin
      if (turn_up) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctan(step);
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctan(step);
      end
      step <= step + 1'b1;
      if (step == 5'd23) busy <= 1'b0;
    end

  // The load registers follow their inputs while the unit is idle, so their enable is the busy
  // register and not the sequencer's start decode. A start therefore must never come while busy.
  always_ff @(posedge proc_clk)
    if (!busy) begin
      x_load <= x_in;
      y_load <= y_in;
      z_load <= vectoring ? 32'd0 : z_in;
    end

`ifndef SYNTHESIS
  always_ff @(posedge proc_clk)
    if (start && busy) $fatal(1, "fit_cordic: start while busy");
`endif

  assign x_out = x;
  assign y_out = y;
  assign z_out = z;

endmodule
