module timebase #(
  parameter int CYCLES_PER_SECOND = 80_000_000
) (
  input  logic        proc_clk,
  input  logic        proc_rst,
  input  logic        pps_level,
  input  logic        start,
  input  logic [29:0] start_second,

  output logic        running,
  output logic [29:0] second,
  output logic [26:0] cycle_in_second,
  output logic [31:0] cycle,
  output logic        second_start,
  output logic        strobe,
  output logic [22:0] sample_in_second,
  output logic        pps_accept,
  output logic        pps_off,
  output logic        pps_missing
);

  localparam int SAMPLES_PER_SECOND = CYCLES_PER_SECOND / 10;
  localparam logic [26:0] LAST_CYCLE = 27'(CYCLES_PER_SECOND - 1);

  // The PPS register sits in its I/O cell at the die edge, far from the counters. Every decision
  // on pps_level therefore takes only registered conditions besides the level itself, and the
  // compares of the count are made a cycle ahead.

  // edge detector
  logic edge_ready;
  logic pps_edge;

  // history taken from the level itself in the first cycle after release, so a high PPS is no edge
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) edge_ready <= 1'b0;
    else          edge_ready <= !pps_level;

  assign pps_edge = edge_ready && pps_level;

  // start request
  logic armed;
  logic start_ready;
  logic start_now;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      armed       <= 1'b0;
      start_ready <= 1'b0;
    end else begin
      if (start)         armed <= 1'b1;
      else if (pps_edge) armed <= 1'b0;
      start_ready <= !pps_level && (start || armed);
    end

  assign start_now = start_ready && pps_level;

  // count flags, each for the cycle_in_second of the cycle it is read in
  logic [26:0] next_count;
  logic        last_cycle;
  logic        window_open;
  logic        window_closing;
  logic        last_cycle_next;
  logic        window_open_next;
  logic        window_closing_next;

  // taken from the count and from second_start (count 0), not from next_count, which passes the start select
  assign next_count          = last_cycle ? 27'd0 : cycle_in_second + 27'd1;
  assign last_cycle_next     = cycle_in_second == LAST_CYCLE - 27'd1;
  assign window_open_next    = (cycle_in_second == LAST_CYCLE - 27'd2) || last_cycle_next || last_cycle;
  assign window_closing_next = second_start;

  // counters
  logic [3:0] phase10;
  logic       seen_this_second;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      running          <= 1'b0;
      cycle_in_second  <= '0;
      cycle            <= '0;
      phase10          <= '0;
      second_start     <= 1'b0;
      strobe           <= 1'b0;
      last_cycle       <= 1'b0;
      window_open      <= 1'b1;
      window_closing   <= 1'b0;
      seen_this_second <= 1'b0;
    end else if (start_now) begin
      running          <= 1'b1;
      cycle_in_second  <= '0;
      cycle            <= '0;
      phase10          <= '0;
      second_start     <= 1'b1;
      strobe           <= 1'b0;
      last_cycle       <= 1'b0;
      window_open      <= 1'b1;
      window_closing   <= 1'b0;
      seen_this_second <= 1'b1;
    end else if (running) begin
      cycle           <= cycle + 32'd1;
      cycle_in_second <= next_count;
      second_start    <= last_cycle;
      phase10         <= (phase10 == 4'd9) ? 4'd0 : phase10 + 4'd1;
      strobe          <= (phase10 == 4'd8);
      last_cycle      <= last_cycle_next;
      window_open     <= window_open_next;
      window_closing  <= window_closing_next;

      if (window_closing)                seen_this_second <= 1'b0;
      else if (pps_edge && window_open)  seen_this_second <= 1'b1;
    end

  // strobe and last_cycle are only ever set while running
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      second           <= '0;
      sample_in_second <= '0;
    end else if (start_now) begin
      second           <= start_second;
      sample_in_second <= '0;
    end else begin
      if (last_cycle) second <= second + 30'd1;
      if (strobe)
        sample_in_second <= (sample_in_second == 23'(SAMPLES_PER_SECOND - 1)) ? 23'd0 : sample_in_second + 23'd1;
    end

  // pps flags
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      pps_accept  <= 1'b0;
      pps_off     <= 1'b0;
      pps_missing <= 1'b0;
    end else begin
      pps_accept  <= start_now || (running && pps_edge && window_open);
      pps_off     <= !start_now && running && pps_edge && !window_open;
      pps_missing <= !start_now && running && window_closing && !seen_this_second && !(pps_edge && window_open);
    end

endmodule
