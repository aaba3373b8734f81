module frontend_band #(
  parameter int SAMPLES_PER_SECOND = 8_000_000,
  parameter int THRESHOLD_BLOCK    = 65_536
) (
  input  logic               proc_clk,
  input  logic               proc_rst,

  input  logic               tb_running,
  input  logic               tb_strobe,
  input  logic [22:0]        tb_sample_in_second,
  input  logic [29:0]        tb_second,

  input  logic [7:0][31:0]   freq_word,
  input  logic [7:0][31:0]   phase_word,
  input  logic [7:0][31:0]   pcal_word,
  input  logic [7:0][15:0]   thresh_init,

  input  logic               adc_valid,
  input  logic [11:0]        adc_sample,
  input  logic               adc_band_valid,

  output logic               chan_valid,
  output logic [31:0]        chan_word,
  output logic               chan_band_valid,
  output logic [22:0]        chan_sample_in_second,
  output logic [29:0]        chan_second,
  output logic [7:0][15:0]   threshold,

  input  logic [6:0]         pcal_rd_addr,
  output logic [31:0]        pcal_rd_data,
  output logic [29:0]        pcal_second,
  output logic               pcal_ready,
  output logic               pcal_invalid
);

  // the CIC and droop filters reach back over ADC samples 10k - 96 to 10k + 9
  localparam int SPAN = 106;
  localparam int BLOCK_WIDTH = $clog2(THRESHOLD_BLOCK);

  // input stage
  logic               clear;
  logic               running_previous;
  logic               nco_load;
  logic signed [11:0] x;
  logic signed [12:0] x_negated;

  // the oscillators hold their phase word until the first cycle after start
  assign clear    = !tb_running;
  assign nco_load = !running_previous;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) running_previous <= 1'b0;
    else          running_previous <= tb_running;

  always_ff @(posedge proc_clk) begin
    x         <= (adc_valid && adc_band_valid) ? adc_sample : 12'd0;
    x_negated <= (adc_valid && adc_band_valid) ? -13'(signed'(adc_sample)) : 13'd0;
  end

  // per-sample state at the strobe
  logic [6:0]             run;
  logic [6:0]             run_next;
  logic [BLOCK_WIDTH-1:0] block_count;

  assign run_next = (adc_valid && adc_band_valid) ? ((run == 7'(SPAN)) ? run : run + 7'd1) : 7'd0;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      run         <= 7'(SPAN);
      block_count <= '0;
    end else if (clear) begin
      run         <= 7'(SPAN);
      block_count <= '0;
    end else begin
      run <= run_next;
      if (tb_strobe) block_count <= block_count + 1'b1;
    end

  typedef struct packed {
    logic        sample_valid;
    logic [22:0] sample_in_second;
    logic [29:0] second;
  } sample_meta_t;

  sample_meta_t meta_in;
  sample_meta_t meta_strobe;
  sample_meta_t meta_early;
  sample_meta_t meta_droop;
  sample_meta_t meta_word;
  logic [2:0]   block_end;

  assign meta_in.sample_valid     = run_next == 7'(SPAN);
  assign meta_in.sample_in_second = tb_sample_in_second;
  assign meta_in.second           = tb_second;

  // strobe delay line; metadata hops every eight cycles and stays put for ten
  logic [23:0] strobe_delay;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) strobe_delay <= '0;
    else          strobe_delay <= {strobe_delay[22:0], tb_strobe && tb_running};

  always_ff @(posedge proc_clk) begin
    if (tb_strobe)        meta_strobe  <= meta_in;
    if (tb_strobe)        block_end[0] <= block_count == BLOCK_WIDTH'(THRESHOLD_BLOCK - 1);
    if (strobe_delay[7])  meta_early   <= meta_strobe;
    if (strobe_delay[7])  block_end[1] <= block_end[0];
    if (strobe_delay[15]) meta_droop   <= meta_early;
    if (strobe_delay[15]) block_end[2] <= block_end[1];
    if (strobe_delay[23]) meta_word   <= meta_droop;
  end

  // down-converters
  logic [7:0][15:0] d_re;
  logic [7:0][15:0] d_im;

  for (genvar channel = 0; channel < 8; channel++) begin : channels
    ddc_channel ddc (
      .proc_clk(proc_clk),
      .clear(clear),
      .nco_load(nco_load),
      .freq_word(freq_word[channel]),
      .phase_word(phase_word[channel]),
      .x(x),
      .x_negated(x_negated),
      .comb_first(strobe_delay[9]),
      .comb_step(|strobe_delay[13:9]),
      .comb_done(strobe_delay[14]),
      .d_re(d_re[channel]),
      .d_im(d_im[channel])
    );
  end

  // droop compensator
  localparam int TAG_WIDTH = 8;

  logic [TAG_WIDTH-1:0] droop_tag;
  logic                 y_valid;
  logic [2:0]           y_channel;
  logic [TAG_WIDTH-1:0] y_tag;
  logic signed [15:0]   y_re;
  logic signed [15:0]   y_im;

  // tag: block end, sample valid, bank, last of second, first pass of a bin, bin
  logic [22:0] droop_sample_in_second;
  logic        droop_bank;

  assign droop_sample_in_second = meta_droop.sample_in_second;
  assign droop_bank             = meta_droop.second[0];
  assign droop_tag = {block_end[2],
                      meta_droop.sample_valid,
                      droop_bank,
                      droop_sample_in_second == 23'(SAMPLES_PER_SECOND - 1),
                      droop_sample_in_second < 23'd8,
                      droop_sample_in_second[2:0]};

  droop_band #(.TAG_WIDTH(TAG_WIDTH)) droop (
    .proc_clk(proc_clk),
    .clear(clear),
    .start(strobe_delay[15]),
    .d_re(d_re),
    .d_im(d_im),
    .tag_in(droop_tag),
    .y_valid(y_valid),
    .y_channel(y_channel),
    .y_tag(y_tag),
    .y_re(y_re),
    .y_im(y_im)
  );

  // quantizer
  logic                 code_valid;
  logic [2:0]           code_channel;
  logic [1:0]           code_re;
  logic [1:0]           code_im;
  logic [6:0]           code_tag;

  quantizer #(.THRESHOLD_BLOCK(THRESHOLD_BLOCK)) quantize (
    .proc_clk(proc_clk),
    .clear(clear),
    .thresh_init(thresh_init),
    .y_valid(y_valid),
    .y_channel(y_channel),
    .y_sample_valid(y_tag[6]),
    .y_block_end(y_tag[7]),
    .y_re(y_re),
    .y_im(y_im),
    .code_valid(code_valid),
    .code_channel(code_channel),
    .code_re(code_re),
    .code_im(code_im),
    .threshold(threshold)
  );

  always_ff @(posedge proc_clk) code_tag <= y_tag[6:0];

  // channel word, channel 0 in the low nibble
  logic [27:0] word_partial;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) chan_valid <= 1'b0;
    else          chan_valid <= !clear && code_valid && code_channel == 3'd7;

  always_ff @(posedge proc_clk)
    if (code_valid) begin
      word_partial <= {code_im, code_re, word_partial[27:4]};
      if (code_channel == 3'd7) begin
        chan_word             <= {code_im, code_re, word_partial};
        chan_band_valid       <= meta_word.sample_valid;
        chan_sample_in_second <= meta_word.sample_in_second;
        chan_second           <= meta_word.second;
      end
    end

  // phase calibration
  logic bins_done;
  logic second_bad;
  logic pending_invalid;
  logic [29:0] pending_second;

  pcal_extractor pcal (
    .proc_clk(proc_clk),
    .clear(clear),
    .pcal_word(pcal_word),
    .code_valid(code_valid),
    .code_channel(code_channel),
    .code_re(code_re),
    .code_im(code_im),
    .code_bin(code_tag[2:0]),
    .code_fresh(code_tag[3]),
    .code_last(code_tag[4]),
    .code_bank(code_tag[5]),
    .code_sample_valid(code_tag[6]),
    .bins_done(bins_done),
    .read_bank(pcal_second[0]),
    .read_address(pcal_rd_addr),
    .read_data(pcal_rd_data)
  );

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      second_bad      <= 1'b0;
      pending_invalid <= 1'b0;
      pending_second  <= '0;
      pcal_second     <= '0;
      pcal_ready      <= 1'b0;
      pcal_invalid    <= 1'b0;
    end else begin
      pcal_ready <= 1'b0;
      if (chan_valid) begin
        second_bad <= (chan_sample_in_second != 23'd0 && second_bad) || !chan_band_valid;
        if (chan_sample_in_second == 23'(SAMPLES_PER_SECOND - 1)) begin
          pending_second  <= chan_second;
          pending_invalid <= (chan_sample_in_second != 23'd0 && second_bad) || !chan_band_valid;
        end
      end
      if (bins_done) begin
        pcal_ready   <= 1'b1;
        pcal_second  <= pending_second;
        pcal_invalid <= pending_invalid;
      end
    end

endmodule
