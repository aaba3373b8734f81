module pfb_engine #(
  parameter bit REMOTE      = 1'b0,
  parameter int INPUT_WIDTH = REMOTE ? 11 : 3
) (
  input  logic                          proc_clk,
  input  logic                          proc_rst,

  input  logic                          pfb_in_valid,
  input  logic [2:0]                    pfb_in_channel,
  input  logic                          pfb_in_frame_start,
  input  logic                          pfb_in_good,
  input  logic signed [INPUT_WIDTH-1:0] pfb_in_re,
  input  logic signed [INPUT_WIDTH-1:0] pfb_in_im,
  input  logic [31:0]                   pfb_in_tag,

  output logic                          pfb_out_valid,
  output logic [2:0]                    pfb_out_channel,
  output logic [6:0]                    pfb_out_bin,
  output logic signed [17:0]            pfb_out_re,
  output logic signed [17:0]            pfb_out_im,
  output logic                          pfb_out_spectrum_good,
  output logic [31:0]                   pfb_out_tag
);

  // input register
  logic                          valid_r;
  logic [2:0]                    channel_r;
  logic                          frame_start_r;
  logic                          good_r;
  logic signed [INPUT_WIDTH-1:0] re_r, im_r;
  logic [31:0]                   tag_r;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) valid_r <= 1'b0;
    else          valid_r <= pfb_in_valid;

  always_ff @(posedge proc_clk) begin
    channel_r     <= pfb_in_channel;
    frame_start_r <= pfb_in_frame_start;
    good_r        <= pfb_in_good;
    re_r          <= pfb_in_re;
    im_r          <= pfb_in_im;
    tag_r         <= pfb_in_tag;
  end

  // beats count from the first frame start after reset, and everything before it is dropped
  logic       started;
  logic       first_frame;
  logic [9:0] beat;
  logic       align;
  logic       accept;
  logic [9:0] beat_now;
  logic [6:0] sample_now;
  logic [2:0] channel_now;

  assign align       = frame_start_r && channel_r == 3'd0;
  assign accept      = valid_r && (started || align);
  assign beat_now    = align ? 10'd0 : beat;
  assign sample_now  = beat_now[9:3];
  assign channel_now = beat_now[2:0];

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      started     <= 1'b0;
      first_frame <= 1'b1;
      beat        <= 10'd0;
    end else if (accept) begin
      started <= 1'b1;
      beat    <= beat_now + 10'd1;
      if (beat_now == 10'd1023) first_frame <= 1'b0;
    end

  // filter bank input, and the decodes of the beat that the window bookkeeping uses as enables
  logic                          fir_valid;
  logic [9:0]                    fir_beat;
  logic                          fir_first;
  logic signed [INPUT_WIDTH-1:0] fir_re, fir_im;
  logic                          fir_good;
  logic [31:0]                   fir_tag;
  logic                          first_sample;
  logic [7:0]                    channel_enable;
  logic [7:0]                    last_enable;
  logic                          tag_enable;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      fir_valid      <= 1'b0;
      channel_enable <= '0;
      last_enable    <= '0;
      tag_enable     <= 1'b0;
    end else begin
      fir_valid  <= accept;
      tag_enable <= accept && beat_now == 10'd1016;
      for (int c = 0; c < 8; c++) begin
        channel_enable[c] <= accept && channel_now == 3'(c);
        last_enable[c]    <= accept && sample_now == 7'd127 && channel_now == 3'(c);
      end
    end

  always_ff @(posedge proc_clk) begin
    fir_beat     <= beat_now;
    fir_first    <= first_frame;
    fir_re       <= re_r;
    fir_im       <= im_r;
    fir_good     <= good_r;
    fir_tag      <= tag_r;
    first_sample <= sample_now == 7'd0;
  end

  // window validity per channel: this frame so far, then the seven before.
  // it runs one cycle behind the beat count, so that every enable comes straight from a register
  logic [7:0]  frame_good;
  logic [6:0]  earlier_good [8];
  logic [7:0]  spectrum_good;
  logic [31:0] spectrum_tag;

  for (genvar c = 0; c < 8; c++) begin : window
    logic good_so_far;

    assign good_so_far = fir_good && (first_sample || frame_good[c]);

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        frame_good[c]    <= 1'b0;
        spectrum_good[c] <= 1'b0;
        earlier_good[c]  <= '0;
      end else begin
        if (channel_enable[c]) frame_good[c] <= good_so_far;
        if (last_enable[c]) begin
          spectrum_good[c] <= good_so_far && &earlier_good[c];
          earlier_good[c]  <= {earlier_good[c][5:0], good_so_far};
        end
      end
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)        spectrum_tag <= '0;
    else if (tag_enable) spectrum_tag <= fir_tag;

  logic               fft_in_valid;
  logic signed [17:0] fft_in_re, fft_in_im;

  pfb_fir #(.REMOTE(REMOTE), .INPUT_WIDTH(INPUT_WIDTH)) fir (
    .proc_clk, .proc_rst,
    .in_valid(fir_valid), .in_beat(fir_beat), .in_first_frame(fir_first),
    .in_re(fir_re), .in_im(fir_im),
    .out_valid(fft_in_valid), .out_re(fft_in_re), .out_im(fft_in_im));

  logic               fft_valid;
  logic signed [17:0] fft_re, fft_im;

  pfb_fft fft (
    .proc_clk, .proc_rst,
    .in_valid(fft_in_valid), .in_re(fft_in_re), .in_im(fft_in_im),
    .out_valid(fft_valid), .out_re(fft_re), .out_im(fft_im));

  // output beats run 1,016 behind the input, so the count starts at 8 and the
  // first bin of the first frame comes out at count 0
  logic [9:0] out_count;
  logic       out_started;
  logic [6:0] position;
  logic [2:0] out_channel;
  logic [7:0] held_good;
  logic       count_zero;
  logic       position_zero;

  assign position    = out_count[9:3];
  assign out_channel = out_count[2:0];

  // count 0 and position 0 are decoded from the count before it steps
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      count_zero    <= 1'b0;
      position_zero <= 1'b0;
    end else if (fft_valid) begin
      count_zero    <= out_count == 10'd1023;
      position_zero <= out_count == 10'd1023 || out_count < 10'd7;
    end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      out_count             <= 10'd8;
      out_started           <= 1'b0;
      held_good             <= '0;
      pfb_out_valid         <= 1'b0;
      pfb_out_spectrum_good <= 1'b0;
      pfb_out_tag           <= '0;
    end else begin
      pfb_out_valid <= fft_valid && (out_started || count_zero);
      if (fft_valid) begin
        out_count <= out_count + 10'd1;
        if (count_zero) begin
          out_started <= 1'b1;
          pfb_out_tag <= spectrum_tag;
        end
        if (position_zero) begin
          held_good[out_channel] <= spectrum_good[out_channel];
          pfb_out_spectrum_good  <= spectrum_good[out_channel];
        end else begin
          pfb_out_spectrum_good  <= held_good[out_channel];
        end
      end
    end

  always_ff @(posedge proc_clk) begin
    pfb_out_channel <= out_channel;
    for (int i = 0; i < 7; i++) pfb_out_bin[i] <= position[6 - i];
    pfb_out_re      <= fft_re;
    pfb_out_im      <= fft_im;
  end

endmodule
