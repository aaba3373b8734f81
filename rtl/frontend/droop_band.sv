module droop_band #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  proc_clk,
  input  logic                  clear,
  input  logic                  start,
  input  logic [7:0][15:0]      d_re,
  input  logic [7:0][15:0]      d_im,
  input  logic [TAG_WIDTH-1:0]  tag_in,
  output logic                  y_valid,
  output logic [2:0]            y_channel,
  output logic [TAG_WIDTH-1:0]  y_tag,
  output logic signed [15:0]    y_re,
  output logic signed [15:0]    y_im
);

  localparam int LATENCY = 5;

  // fetch, channel 0 in the start cycle; the words come from eight channels spread
  // over the die, so the select is a counter and the fetched word is registered
  logic                 busy;
  logic                 fetching;
  logic [2:0]           fetch_channel;
  logic                 started;
  logic                 active;
  logic [2:0]           channel;
  logic [TAG_WIDTH-1:0] tag;

  assign fetching = start || busy;

  always_ff @(posedge proc_clk)
    if (clear) begin
      busy          <= 1'b0;
      fetch_channel <= '0;
      started       <= 1'b0;
      active        <= 1'b0;
    end else begin
      busy          <= fetching && fetch_channel != 3'd7;
      fetch_channel <= fetch_channel + 3'(fetching);
      started       <= start;
      active        <= fetching;
    end

  // the channel also steps the history rings through their words while clear is held
  always_ff @(posedge proc_clk) begin
    channel <= clear ? channel + 3'd1 : fetch_channel;
    if (started) tag <= tag_in;
  end

  // lanes: 0 is re, 1 is im
  logic signed [15:0] limited [2];

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    // history rings in LUT RAM, one word per channel and tap. A clear writes zeros through
    // them, tap after tap, so it must be held for 50 cycles to empty all six.
    logic [15:0]      newest;
    logic [6:0][15:0] tap;

    assign tap[0] = newest;

    always_ff @(posedge proc_clk)
      if (clear) newest <= '0;
      else       newest <= (lane == 0) ? d_re[fetch_channel] : d_im[fetch_channel];

    for (genvar delay = 1; delay <= 6; delay++) begin : delays
      logic [15:0] ring [8];

      initial
        for (int word = 0; word < 8; word++) ring[word] = '0;

      assign tap[delay] = ring[channel];

      always_ff @(posedge proc_clk)
        if (active || clear) ring[channel] <= tap[delay-1];
    end

    // h = (-287, 1102, -3306, 9004, -3306, 1102, -287) as
    // -287 a + 1102 (b - 3 c + 8 d) + 188 d, in shifts and adds
    logic signed [16:0] sum_a;
    logic signed [16:0] sum_b;
    logic signed [16:0] sum_c;
    logic signed [15:0] centre;
    logic signed [22:0] inner;
    logic signed [26:0] outer_a;
    logic signed [24:0] outer_d;
    logic signed [32:0] scaled_inner;
    logic signed [27:0] outer;
    logic signed [33:0] total;
    logic signed [21:0] rounded;

    always_ff @(posedge proc_clk) begin
      sum_a  <= 17'($signed(newest)) + 17'($signed(tap[6]));
      sum_b  <= 17'($signed(tap[1])) + 17'($signed(tap[5]));
      sum_c  <= 17'($signed(tap[2])) + 17'($signed(tap[4]));
      centre <= $signed(tap[3]);

      inner   <= 23'(sum_b) - 23'(sum_c) - (23'(sum_c) <<< 1) + (23'(centre) <<< 3);
      outer_a <= (27'(sum_a) <<< 8) + (27'(sum_a) <<< 5) - 27'(sum_a);
      outer_d <= (25'(centre) <<< 8) - (25'(centre) <<< 6) - (25'(centre) <<< 2);

      scaled_inner <= (33'(inner) <<< 10) + (33'(inner) <<< 6) + (33'(inner) <<< 4) - (33'(inner) <<< 1);
      outer        <= 28'(outer_d) - 28'(outer_a);

      total <= 34'(scaled_inner) + 34'(outer);
    end

    // y = sat(rnd(total, 12), 16)
    assign rounded = 22'((total + 34'sd2048) >>> 12);
    assign limited[lane] = (rounded > 22'sd32767) ? 16'sd32767
                         : (rounded < -22'sd32768) ? -16'sd32768
                         : rounded[15:0];
  end

  // output stage and its channel tag
  logic [LATENCY-2:0]      valid_pipe;
  logic [LATENCY-2:0][2:0] channel_pipe;

  always_ff @(posedge proc_clk)
    if (clear) begin
      valid_pipe <= '0;
      y_valid    <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-3:0], active};
      y_valid    <= valid_pipe[LATENCY-2];
    end

  always_ff @(posedge proc_clk) begin
    channel_pipe <= {channel_pipe[LATENCY-3:0], channel};
    y_channel    <= channel_pipe[LATENCY-2];
    y_re         <= limited[0];
    y_im         <= limited[1];
    if (valid_pipe[LATENCY-2] && channel_pipe[LATENCY-2] == 3'd0) y_tag <= tag;
  end

endmodule
