module fit_unit #(
  parameter int PCAL_LATENCY = 2
) (
  input  logic                proc_clk,
  input  logic                proc_rst,

  input  logic                fit_tap_valid,
  input  logic                fit_tap_band,
  input  logic [2:0]          fit_tap_channel,
  input  logic [6:0]          fit_tap_bin,
  input  logic [1:0]          fit_tap_word,
  input  logic [39:0]         fit_tap_data,
  input  logic                fit_tap_excluded,

  input  logic                fit_start,
  input  logic [29:0]         fit_period_last_second,
  output logic                fit_done,
  input  logic [9:0]          fit_rd_addr,
  output logic [31:0]         fit_rd_data,

  input  logic [15:0]         fit_enable,
  input  logic                fit_setting_write,
  input  logic [7:0]          fit_setting_address,
  input  logic [31:0]         fit_setting_value,
  input  logic [31:0]         fit_grid_step,
  input  logic [9:0]          fit_grid_half,
  input  logic [1:0][4:0]     fit_shift_sum,

  input  logic [1:0][6:0]     pcal_rd_addr,
  input  logic [1:0][31:0]    pcal_rd_data,
  input  logic [1:0]          pcal_ready,
  input  logic [1:0][29:0]    pcal_second,
  input  logic [1:0]          pcal_invalid,

  output logic [8:0]          rpcal_rd_addr,
  input  logic [31:0]         rpcal_rd_data,
  input  logic [1:0]          rpcal_present,
  input  logic [1:0]          rpcal_valid,
  input  logic [29:0]         rpcal_second0,
  input  logic [29:0]         rpcal_second1
);

  // leading one of a nibble, and of the highest nonzero nibble
  function automatic logic [1:0] nibble_top(input logic [3:1] value);
    nibble_top = value[3] ? 2'd3 : value[2] ? 2'd2 : value[1] ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [6:0] bit_count(input logic [13:0] any, input logic [27:0] position);
    bit_count = '0;
    for (int n = 0; n < 14; n++)
      if (any[n]) bit_count = 7'(4 * n) + 7'(position[2 * n +: 2]) + 7'd1;
  endfunction

  // word of the per-channel part of the results block: channel in bits 6:3, field in bits 2:0
  function automatic logic [6:0] result_place(input logic [6:0] word);
    case (word)
      7'd8: result_place = {4'd0, 3'd0};
      7'd9: result_place = {4'd0, 3'd1};
      7'd10: result_place = {4'd0, 3'd2};
      7'd11: result_place = {4'd0, 3'd3};
      7'd12: result_place = {4'd0, 3'd4};
      7'd13: result_place = {4'd1, 3'd0};
      7'd14: result_place = {4'd1, 3'd1};
      7'd15: result_place = {4'd1, 3'd2};
      7'd16: result_place = {4'd1, 3'd3};
      7'd17: result_place = {4'd1, 3'd4};
      7'd18: result_place = {4'd2, 3'd0};
      7'd19: result_place = {4'd2, 3'd1};
      7'd20: result_place = {4'd2, 3'd2};
      7'd21: result_place = {4'd2, 3'd3};
      7'd22: result_place = {4'd2, 3'd4};
      7'd23: result_place = {4'd3, 3'd0};
      7'd24: result_place = {4'd3, 3'd1};
      7'd25: result_place = {4'd3, 3'd2};
      7'd26: result_place = {4'd3, 3'd3};
      7'd27: result_place = {4'd3, 3'd4};
      7'd28: result_place = {4'd4, 3'd0};
      7'd29: result_place = {4'd4, 3'd1};
      7'd30: result_place = {4'd4, 3'd2};
      7'd31: result_place = {4'd4, 3'd3};
      7'd32: result_place = {4'd4, 3'd4};
      7'd33: result_place = {4'd5, 3'd0};
      7'd34: result_place = {4'd5, 3'd1};
      7'd35: result_place = {4'd5, 3'd2};
      7'd36: result_place = {4'd5, 3'd3};
      7'd37: result_place = {4'd5, 3'd4};
      7'd38: result_place = {4'd6, 3'd0};
      7'd39: result_place = {4'd6, 3'd1};
      7'd40: result_place = {4'd6, 3'd2};
      7'd41: result_place = {4'd6, 3'd3};
      7'd42: result_place = {4'd6, 3'd4};
      7'd43: result_place = {4'd7, 3'd0};
      7'd44: result_place = {4'd7, 3'd1};
      7'd45: result_place = {4'd7, 3'd2};
      7'd46: result_place = {4'd7, 3'd3};
      7'd47: result_place = {4'd7, 3'd4};
      7'd48: result_place = {4'd8, 3'd0};
      7'd49: result_place = {4'd8, 3'd1};
      7'd50: result_place = {4'd8, 3'd2};
      7'd51: result_place = {4'd8, 3'd3};
      7'd52: result_place = {4'd8, 3'd4};
      7'd53: result_place = {4'd9, 3'd0};
      7'd54: result_place = {4'd9, 3'd1};
      7'd55: result_place = {4'd9, 3'd2};
      7'd56: result_place = {4'd9, 3'd3};
      7'd57: result_place = {4'd9, 3'd4};
      7'd58: result_place = {4'd10, 3'd0};
      7'd59: result_place = {4'd10, 3'd1};
      7'd60: result_place = {4'd10, 3'd2};
      7'd61: result_place = {4'd10, 3'd3};
      7'd62: result_place = {4'd10, 3'd4};
      7'd63: result_place = {4'd11, 3'd0};
      7'd64: result_place = {4'd11, 3'd1};
      7'd65: result_place = {4'd11, 3'd2};
      7'd66: result_place = {4'd11, 3'd3};
      7'd67: result_place = {4'd11, 3'd4};
      7'd68: result_place = {4'd12, 3'd0};
      7'd69: result_place = {4'd12, 3'd1};
      7'd70: result_place = {4'd12, 3'd2};
      7'd71: result_place = {4'd12, 3'd3};
      7'd72: result_place = {4'd12, 3'd4};
      7'd73: result_place = {4'd13, 3'd0};
      7'd74: result_place = {4'd13, 3'd1};
      7'd75: result_place = {4'd13, 3'd2};
      7'd76: result_place = {4'd13, 3'd3};
      7'd77: result_place = {4'd13, 3'd4};
      7'd78: result_place = {4'd14, 3'd0};
      7'd79: result_place = {4'd14, 3'd1};
      7'd80: result_place = {4'd14, 3'd2};
      7'd81: result_place = {4'd14, 3'd3};
      7'd82: result_place = {4'd14, 3'd4};
      7'd83: result_place = {4'd15, 3'd0};
      7'd84: result_place = {4'd15, 3'd1};
      7'd85: result_place = {4'd15, 3'd2};
      7'd86: result_place = {4'd15, 3'd3};
      7'd87: result_place = {4'd15, 3'd4};
      default: result_place = 7'd0;
    endcase
  endfunction

  function automatic logic [55:0] magnitude(input logic [55:0] value);
    magnitude = value[55] ? -value : value;
  endfunction

  function automatic logic [16:0] dft_coefficient(input logic [2:0] index);
    case (index)
      3'd0:    dft_coefficient = 17'sd32768;
      3'd1:    dft_coefficient = 17'sd23170;
      3'd3:    dft_coefficient = -17'sd23170;
      3'd4:    dft_coefficient = -17'sd32768;
      3'd5:    dft_coefficient = -17'sd23170;
      3'd7:    dft_coefficient = 17'sd23170;
      default: dft_coefficient = 17'sd0;
    endcase
  endfunction

  logic [2*5-1:0] shift_flat;

  assign shift_flat = fit_shift_sum;

  // frequency and tone of each channel, written as the host writes the registers
  logic [23:0] freq_ram [16];
  logic [2:0]  tone_ram [16];

  initial
    for (int i = 0; i < 16; i++) begin
      freq_ram[i] = '0;
      tone_ram[i] = '0;
    end

  always_ff @(posedge proc_clk)
    if (fit_setting_write) begin
      if (fit_setting_address[7:4] == 4'd0) freq_ram[fit_setting_address[3:0]] <= fit_setting_value[23:0];
      if (fit_setting_address[7:4] == 4'd4) tone_ram[fit_setting_address[3:0]] <= fit_setting_value[2:0];
    end

  // calibration records
  logic        cal_present;
  logic [29:0] cal_second;
  logic        cal_stale;
  logic        cal_invalid;
  logic [8:0]  record_address;
  logic [31:0] record_data;
  logic [8:0]  engine_record_address;
  logic        busy;

  fit_records #(.PCAL_LATENCY(PCAL_LATENCY)) records (
    .proc_clk, .proc_rst,
    .pcal_rd_addr, .pcal_rd_data, .pcal_ready, .pcal_second, .pcal_invalid,
    .rpcal_rd_addr, .rpcal_rd_data, .rpcal_present, .rpcal_valid, .rpcal_second0, .rpcal_second1,
    .take(fit_start && !busy), .last_second(fit_period_last_second),
    .cal_present, .cal_second, .cal_stale, .cal_invalid,
    .read_address(record_address), .read_data(record_data)
  );

  assign record_address = busy ? engine_record_address : fit_rd_addr[8:0];

  // the block RAM output is registered once more before it meets the multiplier operands
  logic [31:0] record_held;

  always_ff @(posedge proc_clk) record_held <= record_data;

  // channel sums from the tap
  logic        sum_write;
  logic [3:0]  sum_channel;
  logic [54:0] sum_re;
  logic [54:0] sum_im;
  logic [21:0] sum_centroid;
  logic [14:0] sum_weight;
  logic [22:0] sum_square;
  logic [15:0] nonzero;
  logic        tap_pending;

  fit_tap tap (
    .proc_clk, .proc_rst,
    .fit_tap_valid, .fit_tap_band, .fit_tap_channel, .fit_tap_bin, .fit_tap_word, .fit_tap_data,
    .fit_tap_excluded, .fit_enable, .setting_write(fit_setting_write), .setting_address(fit_setting_address),
    .setting_value(fit_setting_value), .pending(tap_pending), .sum_write, .sum_channel, .sum_re, .sum_im, .sum_centroid, .sum_weight, .sum_square
  );

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)       nonzero <= '0;
    else if (sum_write) nonzero[sum_channel] <= sum_weight != '0;

  // per-channel values in distributed RAM
  logic [54:0] channel_re [16];
  logic [54:0] channel_im [16];
  logic [21:0] channel_centroid [16];
  logic [14:0] channel_weight [16];
  logic [22:0] channel_square [16];
  logic [31:0] calibrated_re [16];
  logic [31:0] calibrated_im [16];
  logic [24:0] frequency [16];
  logic [31:0] residual [16];
  logic [52:0] strength [16];
  logic [15:0] weight [16];

  logic [3:0]  channel;
  logic [3:0]  read_channel;
  logic [3:0]  result_channel;

  assign read_channel = busy ? channel : result_channel;

  always_ff @(posedge proc_clk)
    if (sum_write) begin
      channel_re[sum_channel]       <= sum_re;
      channel_im[sum_channel]       <= sum_im;
      channel_centroid[sum_channel] <= sum_centroid;
      channel_weight[sum_channel]   <= sum_weight;
      channel_square[sum_channel]   <= sum_square;
    end

  logic signed [54:0] read_re;
  logic signed [54:0] read_im;
  logic signed [21:0] read_centroid;
  logic [14:0]        read_weight;
  logic [22:0]        read_square;
  logic signed [31:0] read_calibrated_re;
  logic signed [31:0] read_calibrated_im;
  logic signed [24:0] read_frequency;
  logic signed [31:0] read_residual;
  logic [52:0]        read_strength;
  logic [15:0]        read_weight_final;

  // registered reads, one cycle behind the channel
  logic [3:0] channel_held;
  logic       busy_held;
  logic       settled;

  always_ff @(posedge proc_clk) begin
    read_re            <= channel_re[read_channel];
    read_im            <= channel_im[read_channel];
    read_centroid      <= channel_centroid[read_channel];
    read_weight        <= channel_weight[read_channel];
    read_square        <= channel_square[read_channel];
    read_calibrated_re <= calibrated_re[read_channel];
    read_calibrated_im <= calibrated_im[read_channel];
    read_frequency     <= frequency[read_channel];
    read_residual      <= residual[read_channel];
    read_strength      <= strength[read_channel];
    read_weight_final  <= weight[read_channel];
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      channel_held <= '0;
      busy_held    <= 1'b0;
    end else begin
      channel_held <= channel;
      busy_held    <= busy;
    end

  assign settled = busy_held && channel_held == channel;

  // shared units
  logic         mac_start;
  logic         mac_clear;
  logic         mac_negate;
  logic [99:0]  mac_a;
  logic [47:0]  mac_b;
  logic [5:0]   mac_bits;
  logic         mac_busy;
  logic [99:0]  accumulator;

  fit_mac mac (
    .proc_clk, .proc_rst, .start(mac_start), .clear(mac_clear), .negate(mac_negate),
    .a_in(mac_a), .b_in(mac_b), .b_bits(mac_bits), .busy(mac_busy), .accumulator
  );

  logic         cordic_start;
  logic         cordic_vectoring;
  logic [31:0]  cordic_x;
  logic [31:0]  cordic_y;
  logic [31:0]  cordic_z;
  logic         cordic_busy;
  logic [31:0]  cordic_x_out;
  logic [31:0]  cordic_y_out;
  logic [31:0]  cordic_z_out;

  fit_cordic cordic (
    .proc_clk, .proc_rst, .start(cordic_start), .vectoring(cordic_vectoring),
    .x_in(cordic_x), .y_in(cordic_y), .z_in(cordic_z), .busy(cordic_busy),
    .x_out(cordic_x_out), .y_out(cordic_y_out), .z_out(cordic_z_out)
  );

  logic         divider_start;
  logic [115:0] divider_numerator;
  logic [90:0]  divider_denominator;
  logic         divider_busy;
  logic [63:0]  quotient;

  fit_divider divider (
    .proc_clk, .proc_rst, .start(divider_start), .twice_numerator(divider_numerator),
    .denominator(divider_denominator), .busy(divider_busy), .quotient
  );

  // sequencer
  typedef enum logic [5:0] {
    IDLE, DRAIN, SETUP, PEAK_READ, PEAK_ABS, PEAK_BITS, PEAK_CHECK,
    CHANNEL, TONE_READ, TONE_HOLD, TONE_MULTIPLY, TONE_WAIT, TONE_ABS, TONE_BITS, TONE_SHIFT, TONE_VECTOR,
    SCALE, SCALE_SHIFT, SCALE_ROTATE, SCALE_DIVIDE,
    GRID_START, GRID_START_WAIT, GRID_POINT, GRID_CHANNEL, GRID_PHASE, GRID_ROTATE, GRID_POWER, GRID_POWER_WAIT,
    GRID_COMPARE, GRID_PEAK, GRID_PEAK_WAIT,
    RESIDUAL, RESIDUAL_PHASE, RESIDUAL_ROTATE, RESIDUAL_VECTOR, RESIDUAL_SQUARE, RESIDUAL_DIVIDE, RESIDUAL_ABS,
    RESIDUAL_BITS, WEIGHT, WEIGHT_SHIFT,
    SUMS, SUMS_WAIT, SOLVE, SOLVE_WAIT, QUOTIENT, QUOTIENT_WAIT, FINISH
  } state_t;

  state_t       state;
  logic [15:0]  active;
  logic [4:0]   base_shift;
  logic [6:0]   peak_bits;
  logic [6:0]   shift;
  logic         last_channel;
  logic [4:0]   channel_shift;
  logic         results_valid;
  logic         fit_invalid;
  logic         grid_edge;
  logic         early;

  // normalizer
  logic signed [55:0] wide_re;
  logic signed [55:0] wide_im;
  logic [55:0]        wide_or;
  logic [13:0]        nibble_any;
  logic [27:0]        nibble_position;
  logic [6:0]         wide_bits;
  logic [1:0]         settle;
  logic [6:0]         count;
  logic               shift_left;

  // tone
  logic         remote;
  logic         tone_im;
  logic [3:0]   tone_term;
  logic [31:0]  local_phase;
  logic [31:0]  calibration_removal;
  logic [2:0]   tone_index;

  // grid
  logic signed [10:0]  grid_index;
  logic signed [42:0]  tau;
  logic signed [34:0]  sum_x;
  logic signed [34:0]  sum_y;
  logic                power_im;
  logic                best_valid;
  logic signed [10:0]  best_index;
  logic signed [42:0]  best_tau;
  logic [49:0]         best_power;
  logic signed [34:0]  best_x;
  logic signed [34:0]  best_y;
  logic [31:0]         peak_phase;
  logic [6:0]          strength_bits;

  // least squares
  logic [2:0]          pass;
  logic                pass_first;
  logic [1:0]          solve_step;
  logic [20:0]         weight_sum;
  logic signed [45:0]  sum_s1;
  logic signed [69:0]  sum_s2;
  logic signed [53:0]  sum_t0;
  logic signed [77:0]  sum_t1;
  logic signed [99:0]  numerator;
  logic signed [63:0]  delay;

  localparam logic [2:0] PASS_PRODUCT = 3'd0;
  localparam logic [2:0] PASS_S1 = 3'd1;
  localparam logic [2:0] PASS_S2 = 3'd2;
  localparam logic [2:0] PASS_T0 = 3'd3;
  localparam logic [2:0] PASS_T1 = 3'd4;

  assign last_channel  = channel == 4'd15;

  // taking part, registered with the reads, valid while settled
  logic channel_active;

  always_ff @(posedge proc_clk) channel_active <= active[channel];

  // settings of the channel, registered like the reads
  logic [23:0] channel_freq;
  logic [2:0]  tone;

  always_ff @(posedge proc_clk) begin
    channel_shift <= shift_flat[5 * channel[3] +: 5] - base_shift;
    channel_freq  <= freq_ram[channel];
    tone          <= tone_ram[channel];
  end
  // tone times bin, modulo 8
  assign tone_index = (tone_term[1] ? tone : 3'd0) + (tone_term[2] ? {tone[1:0], 1'b0} : 3'd0)
                      + (tone_term[3] ? {tone[0], 2'b00} : 3'd0);
  assign engine_record_address = {remote, channel, tone_term[3:1], tone_term[0]};

  logic         write_calibrated;
  logic         write_frequency;
  logic         write_residual;
  logic         write_strength;
  logic         write_weight;
  logic [52:0]  strength_value;
  logic         pass_end;

  assign pass_end = last_channel && ((state == SUMS && settled && !channel_active) || (state == SUMS_WAIT && !mac_busy));

  always_ff @(posedge proc_clk) begin
    if (write_calibrated) begin
      calibrated_re[channel] <= {cordic_x_out[31], cordic_x_out[31:1]};
      calibrated_im[channel] <= {cordic_y_out[31], cordic_y_out[31:1]};
    end
    if (write_frequency) frequency[channel] <= 25'($signed(channel_freq)) + quotient[24:0];
    if (write_residual)  residual[channel]  <= cordic_z_out;
    if (write_strength)  strength[channel]  <= strength_value;
    if (write_weight)    weight[channel]    <= wide_re[15:0];
  end

  assign write_calibrated = state == SCALE_ROTATE && !cordic_busy;
  assign write_frequency  = state == SCALE_DIVIDE && !divider_busy;
  assign write_residual   = state == RESIDUAL_VECTOR && !cordic_busy;
  assign write_strength   = (state == RESIDUAL_DIVIDE && !divider_busy) || (state == SUMS_WAIT && !mac_busy && pass == PASS_PRODUCT);
  assign strength_value   = state == SUMS_WAIT ? accumulator[52:0] : quotient[52:0];
  assign write_weight     = state == WEIGHT_SHIFT && count == '0;

  // operands of the shared units
  always_comb begin
    mac_start        = 1'b0;
    mac_clear        = 1'b1;
    mac_negate       = 1'b0;
    mac_a            = '0;
    mac_b            = '0;
    mac_bits         = 6'd25;
    cordic_start     = 1'b0;
    cordic_vectoring = 1'b0;
    cordic_x         = '0;
    cordic_y         = '0;
    cordic_z         = '0;
    divider_start    = 1'b0;
    divider_numerator   = '0;
    divider_denominator = '0;

    case (state)
      TONE_MULTIPLY: begin
        mac_start = 1'b1;
        mac_clear = tone_term == 4'd0;
        mac_a     = 100'($signed(record_held));
        mac_bits  = 6'd17;
        case ({tone_im, tone_term[0]})
          2'b00:   mac_b = 48'($signed(dft_coefficient(tone_index)));
          2'b01:   mac_b = 48'($signed(dft_coefficient(tone_index - 3'd2)));
          2'b10:   mac_b = 48'($signed(dft_coefficient(tone_index + 3'd2)));
          default: mac_b = 48'($signed(dft_coefficient(tone_index)));
        endcase
      end
      TONE_SHIFT: begin
        cordic_start     = count == '0;
        cordic_vectoring = 1'b1;
        cordic_x         = wide_re[31:0];
        cordic_y         = wide_im[31:0];
      end
      SCALE_SHIFT: begin
        cordic_start = count == '0;
        cordic_x     = wide_re[31:0];
        cordic_y     = wide_im[31:0];
        cordic_z     = calibration_removal;
      end
      SCALE_ROTATE: begin
        divider_start       = !cordic_busy;
        divider_numerator   = 116'($signed({read_centroid, 9'd0}));
        divider_denominator = 91'(read_weight);
      end
      GRID_START: begin
        mac_start = 1'b1;
        mac_a     = 100'(fit_grid_step);
        mac_b     = 48'($signed(-{1'b0, fit_grid_half}));
        mac_bits  = 6'd11;
      end
      GRID_CHANNEL: begin
        mac_start = channel_active && settled;
        mac_a     = 100'(tau);
        mac_b     = 48'(read_frequency);
      end
      GRID_PHASE: begin
        cordic_start = !mac_busy;
        cordic_x     = read_calibrated_re;
        cordic_y     = read_calibrated_im;
        cordic_z     = accumulator[46:15];
      end
      GRID_POWER: begin
        mac_start = 1'b1;
        mac_clear = !power_im;
        mac_a     = power_im ? 100'(sum_y >>> 10) : 100'(sum_x >>> 10);
        mac_b     = power_im ? 48'(sum_y >>> 10) : 48'(sum_x >>> 10);
      end
      GRID_PEAK: begin
        cordic_start     = 1'b1;
        cordic_vectoring = 1'b1;
        cordic_x         = 32'(best_x >>> 4);
        cordic_y         = 32'(best_y >>> 4);
      end
      RESIDUAL: begin
        mac_start = channel_active && settled;
        mac_a     = 100'(best_tau);
        mac_b     = 48'(read_frequency);
      end
      RESIDUAL_PHASE: begin
        cordic_start = !mac_busy;
        cordic_x     = read_calibrated_re;
        cordic_y     = read_calibrated_im;
        cordic_z     = accumulator[46:15] - peak_phase;
      end
      RESIDUAL_ROTATE: begin
        cordic_start     = !cordic_busy;
        cordic_vectoring = 1'b1;
        cordic_x         = cordic_x_out;
        cordic_y         = cordic_y_out;
      end
      RESIDUAL_VECTOR: begin
        mac_start = !cordic_busy;
        mac_a     = 100'(cordic_x_out[31:14]);
        mac_b     = 48'(cordic_x_out[31:14]);
        mac_bits  = 6'd19;
      end
      RESIDUAL_SQUARE: begin
        divider_start       = !mac_busy;
        divider_numerator   = 116'({accumulator[49:0], 17'd0});
        divider_denominator = 91'(read_square);
      end
      SUMS: begin
        mac_start = channel_active && settled;
        mac_clear = pass == PASS_PRODUCT || pass_first;
        case (pass)
          PASS_PRODUCT, PASS_S1: begin
            mac_a    = 100'(read_frequency);
            mac_b    = 48'(read_weight_final);
            mac_bits = 6'd17;
          end
          PASS_S2: begin
            mac_a    = 100'($signed(read_strength[40:0]));
            mac_b    = 48'(read_frequency);
          end
          PASS_T0: begin
            mac_a    = 100'(read_residual);
            mac_b    = 48'(read_weight_final);
            mac_bits = 6'd17;
          end
          default: begin
            mac_a    = 100'($signed(read_strength[40:0]));
            mac_b    = 48'(read_residual);
            mac_bits = 6'd32;
          end
        endcase
      end
      SOLVE: begin
        mac_start  = 1'b1;
        mac_clear  = !solve_step[0];
        mac_negate = solve_step == 2'd0 || solve_step == 2'd3;
        case (solve_step)
          2'd0: begin
            mac_a    = 100'(sum_t1);
            mac_b    = 48'(weight_sum);
            mac_bits = 6'd22;
          end
          2'd1: begin
            mac_a    = 100'(sum_t0);
            mac_b    = 48'(sum_s1);
            mac_bits = 6'd46;
          end
          2'd2: begin
            mac_a    = 100'(sum_s2);
            mac_b    = 48'(weight_sum);
            mac_bits = 6'd22;
          end
          default: begin
            mac_a    = 100'(sum_s1);
            mac_b    = 48'(sum_s1);
            mac_bits = 6'd46;
          end
        endcase
      end
      QUOTIENT: begin
        divider_start       = 1'b1;
        divider_numerator   = {numerator, 16'd0};
        divider_denominator = accumulator[90:0];
      end
      default: ;
    endcase
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      fit_done      <= 1'b0;
      active        <= '0;
      base_shift    <= '0;
      peak_bits     <= '0;
      shift         <= '0;
      channel       <= '0;
      results_valid <= 1'b0;
      fit_invalid   <= 1'b0;
      grid_edge     <= 1'b0;
      early         <= 1'b0;
      wide_re       <= '0;
      wide_im       <= '0;
      wide_or       <= '0;
      nibble_any    <= '0;
      nibble_position <= '0;
      wide_bits     <= '0;
      settle        <= '0;
      count         <= '0;
      shift_left    <= 1'b0;
      remote        <= 1'b0;
      tone_im       <= 1'b0;
      tone_term     <= '0;
      local_phase   <= '0;
      calibration_removal <= '0;
      grid_index    <= '0;
      tau           <= '0;
      sum_x         <= '0;
      sum_y         <= '0;
      power_im      <= 1'b0;
      best_valid    <= 1'b0;
      best_index    <= '0;
      best_tau      <= '0;
      best_power    <= '0;
      best_x        <= '0;
      best_y        <= '0;
      peak_phase    <= '0;
      strength_bits <= '0;
      pass          <= '0;
      pass_first    <= 1'b0;
      solve_step    <= '0;
      weight_sum    <= '0;
      sum_s1        <= '0;
      sum_s2        <= '0;
      sum_t0        <= '0;
      sum_t1        <= '0;
      numerator     <= '0;
      delay         <= '0;
    end else begin
      fit_done <= 1'b0;
      wide_or   <= magnitude(wide_re) | magnitude(wide_im);
      wide_bits <= bit_count(nibble_any, nibble_position);
      for (int n = 0; n < 14; n++) begin
        nibble_any[n]               <= wide_or[4 * n +: 4] != 4'd0;
        nibble_position[2 * n +: 2] <= nibble_top(wide_or[4 * n + 1 +: 3]);
      end

      case (state)
        IDLE:
          if (fit_start) begin
            busy          <= 1'b1;
            results_valid <= 1'b0;
            fit_invalid   <= 1'b0;
            grid_edge     <= 1'b0;
            early         <= 1'b0;
            weight_sum    <= '0;
            state         <= DRAIN;
          end

        // The dump raises fit_start two cycles after its last word, while the last channel
        // sum is still in the tap, so the taking-part bits wait for the tap to empty.
        DRAIN:
          if (!tap_pending) begin
            active <= nonzero & fit_enable;
            state  <= SETUP;
          end

        // common scale of the channel sums
        SETUP: begin
          channel   <= '0;
          peak_bits <= '0;
          if (active == '0) begin
            early <= 1'b1;
            state <= FINISH;
          end else begin
            if (active[7:0] == '0)       base_shift <= fit_shift_sum[1];
            else if (active[15:8] == '0) base_shift <= fit_shift_sum[0];
            else base_shift <= fit_shift_sum[0] < fit_shift_sum[1] ? fit_shift_sum[0] : fit_shift_sum[1];
            state <= PEAK_READ;
          end
        end
        PEAK_READ:
          if (settled) begin
            wide_re <= 56'(read_re);
            wide_im <= 56'(read_im);
            settle  <= 2'd2;
            state   <= PEAK_ABS;
          end
        PEAK_ABS:
          if (settle != '0) settle <= settle - 1'b1;
          else              state  <= PEAK_BITS;
        PEAK_BITS: begin
          if (channel_active && wide_bits != '0 && wide_bits + 7'(channel_shift) > peak_bits)
            peak_bits <= wide_bits + 7'(channel_shift);
          channel <= channel + 1'b1;
          if (last_channel) state <= PEAK_CHECK;
          else              state <= PEAK_READ;
        end
        PEAK_CHECK: begin
          shift <= peak_bits > 7'd28 ? peak_bits - 7'd28 : '0;
          if (peak_bits == '0) begin
            early <= 1'b1;
            state <= FINISH;
          end else begin
            state <= CHANNEL;
          end
        end

        // calibration phase, calibrated sum and centroid of each channel
        CHANNEL:
          if (!settled) begin
            state <= CHANNEL;
          end else if (!channel_active) begin
            channel <= channel + 1'b1;
            if (last_channel) state <= GRID_START;
          end else if (cal_present) begin
            remote    <= 1'b0;
            tone_im   <= 1'b0;
            tone_term <= '0;
            state     <= TONE_READ;
          end else begin
            calibration_removal <= '0;
            state               <= SCALE;
          end
        TONE_READ: state <= TONE_HOLD;
        TONE_HOLD: state <= TONE_MULTIPLY;
        TONE_MULTIPLY: state <= TONE_WAIT;
        TONE_WAIT:
          if (!mac_busy) begin
            tone_term <= tone_term + 1'b1;
            if (tone_term != 4'd15) begin
              state <= TONE_READ;
            end else if (!tone_im) begin
              wide_re <= accumulator[55:0];
              tone_im <= 1'b1;
              state   <= TONE_READ;
            end else begin
              wide_im <= accumulator[55:0];
              settle  <= 2'd2;
              state   <= TONE_ABS;
            end
          end
        TONE_ABS:
          if (settle != '0) settle <= settle - 1'b1;
          else              state  <= TONE_BITS;
        TONE_BITS: begin
          count <= wide_bits > 7'd28 ? wide_bits - 7'd28 : '0;
          state <= TONE_SHIFT;
        end
        TONE_SHIFT:
          if (count != '0) begin
            wide_re <= wide_re >>> 1;
            wide_im <= wide_im >>> 1;
            count   <= count - 1'b1;
          end else begin
            state <= TONE_VECTOR;
          end
        TONE_VECTOR:
          if (!cordic_busy) begin
            if (!remote) begin
              local_phase <= cordic_z_out;
              remote      <= 1'b1;
              tone_im     <= 1'b0;
              tone_term   <= '0;
              state       <= TONE_READ;
            end else begin
              // kept negated, so the rotation operand needs no adder of its own that synthesis
              // would share with the residual phase behind a state multiplexer
              calibration_removal <= cordic_z_out - local_phase;
              state               <= SCALE;
            end
          end

        SCALE: begin
          wide_re <= 56'(read_re);
          wide_im <= 56'(read_im);
          if ($signed({2'b00, channel_shift}) >= $signed(shift)) begin
            shift_left <= 1'b1;
            count      <= 7'(channel_shift) - shift;
          end else begin
            shift_left <= 1'b0;
            count      <= shift - 7'(channel_shift);
          end
          state <= SCALE_SHIFT;
        end
        SCALE_SHIFT:
          if (count != '0) begin
            wide_re <= shift_left ? wide_re <<< 1 : wide_re >>> 1;
            wide_im <= shift_left ? wide_im <<< 1 : wide_im >>> 1;
            count   <= count - 1'b1;
          end else begin
            state <= SCALE_ROTATE;
          end
        SCALE_ROTATE:
          if (!cordic_busy) state <= SCALE_DIVIDE;
        SCALE_DIVIDE:
          if (!divider_busy) begin
            channel <= channel + 1'b1;
            if (last_channel) state <= GRID_START;
            else              state <= CHANNEL;
          end

        // delay grid
        GRID_START: state <= GRID_START_WAIT;
        GRID_START_WAIT:
          if (!mac_busy) begin
            tau        <= 43'(accumulator);
            grid_index <= -$signed({1'b0, fit_grid_half});
            best_valid <= 1'b0;
            state      <= GRID_POINT;
          end
        GRID_POINT: begin
          sum_x   <= '0;
          sum_y   <= '0;
          channel <= '0;
          state   <= GRID_CHANNEL;
        end
        GRID_CHANNEL:
          if (!settled) begin
            state <= GRID_CHANNEL;
          end else if (channel_active) begin
            state <= GRID_PHASE;
          end else begin
            channel <= channel + 1'b1;
            if (last_channel) begin
              power_im <= 1'b0;
              state    <= GRID_POWER;
            end
          end
        GRID_PHASE:
          if (!mac_busy) state <= GRID_ROTATE;
        GRID_ROTATE:
          if (!cordic_busy) begin
            sum_x   <= sum_x + 35'($signed(cordic_x_out));
            sum_y   <= sum_y + 35'($signed(cordic_y_out));
            channel <= channel + 1'b1;
            if (last_channel) begin
              power_im <= 1'b0;
              state    <= GRID_POWER;
            end else begin
              state <= GRID_CHANNEL;
            end
          end
        GRID_POWER: state <= GRID_POWER_WAIT;
        GRID_POWER_WAIT:
          if (!mac_busy) begin
            power_im <= 1'b1;
            if (power_im) state <= GRID_COMPARE;
            else          state <= GRID_POWER;
          end
        GRID_COMPARE: begin
          if (!best_valid || accumulator[49:0] > best_power) begin
            best_valid <= 1'b1;
            best_index <= grid_index;
            best_tau   <= tau;
            best_power <= accumulator[49:0];
            best_x     <= sum_x;
            best_y     <= sum_y;
          end
          if (grid_index == $signed({1'b0, fit_grid_half})) begin
            state <= GRID_PEAK;
          end else begin
            grid_index <= grid_index + 1'b1;
            tau        <= tau + 43'(fit_grid_step);
            state      <= GRID_POINT;
          end
        end
        GRID_PEAK: state <= GRID_PEAK_WAIT;
        GRID_PEAK_WAIT:
          if (!cordic_busy) begin
            peak_phase    <= cordic_z_out;
            grid_edge     <= fit_grid_half != '0 && (best_index == $signed({1'b0, fit_grid_half})
                                                     || best_index == -$signed({1'b0, fit_grid_half}));
            channel       <= '0;
            strength_bits <= '0;
            state         <= RESIDUAL;
          end

        // residual phases and weights
        RESIDUAL:
          if (!settled) begin
            state <= RESIDUAL;
          end else if (channel_active) begin
            state <= RESIDUAL_PHASE;
          end else begin
            channel <= channel + 1'b1;
            if (last_channel) state <= WEIGHT;
          end
        RESIDUAL_PHASE:
          if (!mac_busy) state <= RESIDUAL_ROTATE;
        RESIDUAL_ROTATE:
          if (!cordic_busy) state <= RESIDUAL_VECTOR;
        RESIDUAL_VECTOR:
          if (!cordic_busy) state <= RESIDUAL_SQUARE;
        RESIDUAL_SQUARE:
          if (!mac_busy) state <= RESIDUAL_DIVIDE;
        RESIDUAL_DIVIDE:
          if (!divider_busy) begin
            wide_re <= 56'(quotient[52:0]);
            wide_im <= '0;
            settle  <= 2'd2;
            state   <= RESIDUAL_ABS;
          end
        RESIDUAL_ABS:
          if (settle != '0) settle <= settle - 1'b1;
          else              state  <= RESIDUAL_BITS;
        RESIDUAL_BITS: begin
          if (wide_bits > strength_bits) strength_bits <= wide_bits;
          channel <= channel + 1'b1;
          if (last_channel) begin
            channel <= '0;
            state   <= WEIGHT;
          end else begin
            state <= RESIDUAL;
          end
        end

        WEIGHT: begin
          if (!settled) begin
            state <= WEIGHT;
          end else if (channel_active) begin
            wide_re <= 56'(read_strength);
            count   <= strength_bits > 7'd16 ? strength_bits - 7'd16 : '0;
            state   <= WEIGHT_SHIFT;
          end else begin
            channel <= channel + 1'b1;
            if (last_channel) begin
              pass       <= PASS_PRODUCT;
              pass_first <= 1'b1;
              state      <= SUMS;
            end
          end
        end
        WEIGHT_SHIFT:
          if (count != '0) begin
            wide_re <= wide_re >>> 1;
            count   <= count - 1'b1;
          end else begin
            weight_sum <= weight_sum + 21'(wide_re[15:0]);
            channel    <= channel + 1'b1;
            if (last_channel) begin
              pass       <= PASS_PRODUCT;
              pass_first <= 1'b1;
              state      <= SUMS;
            end else begin
              state <= WEIGHT;
            end
          end

        // weighted least squares
        SUMS:
          if (!settled) begin
            state <= SUMS;
          end else if (channel_active) begin
            pass_first <= 1'b0;
            state      <= SUMS_WAIT;
          end else if (!last_channel) begin
            channel <= channel + 1'b1;
          end
        SUMS_WAIT:
          if (!mac_busy && !last_channel) begin
            channel <= channel + 1'b1;
            state   <= SUMS;
          end
        SOLVE: state <= SOLVE_WAIT;
        SOLVE_WAIT:
          if (!mac_busy) begin
            solve_step <= solve_step + 1'b1;
            if (solve_step == 2'd1) numerator <= accumulator;
            if (solve_step != 2'd3) begin
              state <= SOLVE;
            end else if (accumulator[99] || accumulator == '0) begin
              fit_invalid <= 1'b1;
              delay       <= 64'(best_tau);
              state       <= FINISH;
            end else begin
              state <= QUOTIENT;
            end
          end
        QUOTIENT: state <= QUOTIENT_WAIT;
        QUOTIENT_WAIT:
          if (!divider_busy) begin
            delay <= 64'(best_tau) + quotient[63:0];
            state <= FINISH;
          end

        FINISH: begin
          busy          <= 1'b0;
          fit_done      <= 1'b1;
          results_valid <= !early;
          if (early) fit_invalid <= 1'b1;
          state         <= IDLE;
        end
        default: state <= IDLE;
      endcase

      if (pass_end) begin
        channel    <= '0;
        pass_first <= 1'b1;
        pass       <= pass + 1'b1;
        case (pass)
          PASS_S1: sum_s1 <= 46'(accumulator);
          PASS_S2: sum_s2 <= 70'(accumulator);
          PASS_T0: sum_t0 <= 54'(accumulator);
          PASS_T1: sum_t1 <= 78'(accumulator);
          default: ;
        endcase
        solve_step <= '0;
        if (pass == PASS_T1) state <= SOLVE;
        else                 state <= SUMS;
      end
    end

  // read port; the per-channel fields come from the registered reads
  logic [6:0]  result_word;
  logic [6:0]  place;
  logic [2:0]  result_field;
  logic [31:0] field_data;
  logic [2:0]  field_held;
  logic [31:0] scalar_held;
  logic        record_selected;
  logic        field_selected;

  assign result_word    = fit_rd_addr[6:0];
  assign place          = result_place(result_word);
  assign result_channel = place[6:3];
  assign result_field   = place[2:0];

  always_comb
    case (field_held)
      3'd0:    field_data = read_calibrated_re;
      3'd1:    field_data = read_calibrated_im;
      3'd2:    field_data = 32'(read_frequency);
      3'd3:    field_data = read_residual;
      default: field_data = 32'(read_weight_final);
    endcase

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      field_held      <= '0;
      scalar_held     <= '0;
      record_selected <= 1'b0;
      field_selected  <= 1'b0;
    end else begin
      record_selected <= !fit_rd_addr[9];
      field_selected  <= fit_rd_addr[9:7] == 3'b100 && result_word >= 7'd8 && result_word < 7'd88
                         && results_valid && active[result_channel];
      field_held      <= result_field;
      scalar_held     <= '0;
      if (fit_rd_addr == 10'd600) begin
        scalar_held <= {21'd0, grid_edge, fit_invalid, cal_invalid, !cal_present, cal_stale, 6'd0};
      end else if (fit_rd_addr == 10'd601) begin
        scalar_held <= {2'd0, cal_second};
      end else if (fit_rd_addr[9:3] == 7'b1000000 && results_valid) begin
        case (result_word[2:0])
          3'd0: scalar_held <= delay[31:0];
          3'd1: scalar_held <= delay[63:32];
          3'd2: scalar_held <= best_power[31:0];
          3'd3: scalar_held <= 32'(best_power[49:32]);
          3'd4: scalar_held <= 32'(best_index);
          3'd5: scalar_held <= peak_phase;
          3'd6: scalar_held <= 32'(weight_sum);
          default: scalar_held <= {16'd0, active};
        endcase
      end
    end

  assign fit_rd_data = record_selected ? record_data : field_selected ? field_data : scalar_held;

endmodule
