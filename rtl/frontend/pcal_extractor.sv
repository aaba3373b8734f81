module pcal_extractor (
  input  logic             proc_clk,
  input  logic             clear,
  input  logic [7:0][31:0] pcal_word,

  input  logic             code_valid,
  input  logic [2:0]       code_channel,
  input  logic [1:0]       code_re,
  input  logic [1:0]       code_im,
  input  logic [2:0]       code_bin,
  input  logic             code_fresh,
  input  logic             code_last,
  input  logic             code_bank,
  input  logic             code_sample_valid,

  output logic             bins_done,

  input  logic             read_bank,
  input  logic [6:0]       read_address,
  output logic [31:0]      read_data
);

  import ddor_tables_pkg::*;

  // rotation table indexed by step, I code and Q code
  function automatic logic [21:0] rotation_entry(input int index);
    logic [4:0]         step;
    int                 i_value;
    int                 q_value;
    logic signed [10:0] re;
    logic signed [10:0] im;
    step    = 5'(index >> 4);
    i_value = 2 * ((index >> 2) & 3) - 3;
    q_value = 2 * (index & 3) - 3;
    re = 11'(i_value * int'(ROT_COS(step)) + q_value * int'(ROT_SIN(step)));
    im = 11'(q_value * int'(ROT_COS(step)) - i_value * int'(ROT_SIN(step)));
    return {im, re};
  endfunction

  logic [21:0] rotation [512];

  initial
    for (int index = 0; index < 512; index++) rotation[index] = rotation_entry(index);

  // rotation phase ring, G k per channel
  logic [7:0][31:0] theta;
  logic [4:0]       rotation_step;

  // the ring takes the channels in turn, so the word of the next code is selected by a
  // counter and registered a cycle ahead, keeping the select off the adder
  logic [2:0]  turn;
  logic [2:0]  turn_next;
  logic [31:0] increment;

  assign turn_next = turn + 3'(code_valid);

  always_ff @(posedge proc_clk) begin
    turn      <= clear ? 3'd0 : turn_next;
    increment <= pcal_word[turn_next];
  end

  always_ff @(posedge proc_clk)
    if (clear) theta <= '0;
    else if (code_valid) theta <= {theta[0] + increment, theta[7:1]};

  assign rotation_step = 5'((theta[0] + 32'h0400_0000) >> 27);

  // read stage
  logic [8:0]  rotation_address;
  logic [5:0]  bin_address;
  logic [21:0] rotation_read;

  assign rotation_address = {rotation_step, code_re, code_im};
  assign bin_address      = {code_channel, code_bin};

  always_ff @(posedge proc_clk)
    rotation_read <= rotation[rotation_address];

  // bins, one RAM per bank and component; the bank not in use serves the read port.
  // No read that is used meets a write to its word: a bin is written three cycles after
  // its read while the next code of that bin comes ten later, and the read port takes a
  // bank only after its second has ended and its last write has landed. The bypass that
  // synthesis would add for such a collision is therefore left out.
  (* no_rw_check *) logic [31:0] bins_re_0 [64];
  (* no_rw_check *) logic [31:0] bins_re_1 [64];
  (* no_rw_check *) logic [31:0] bins_im_0 [64];
  (* no_rw_check *) logic [31:0] bins_im_1 [64];
  logic [5:0]  address_0;
  logic [5:0]  address_1;
  logic [31:0] read_re_0;
  logic [31:0] read_re_1;
  logic [31:0] read_im_0;
  logic [31:0] read_im_1;

  assign address_0 = (code_valid && !code_bank) ? bin_address : read_address[6:1];
  assign address_1 = (code_valid &&  code_bank) ? bin_address : read_address[6:1];

  always_ff @(posedge proc_clk) begin
    read_re_0 <= bins_re_0[address_0];
    read_im_0 <= bins_im_0[address_0];
    read_re_1 <= bins_re_1[address_1];
    read_im_1 <= bins_im_1[address_1];
  end

  // accumulate
  logic [3:1]       stage_valid;
  logic [3:1][5:0]  stage_address;
  logic [2:1]       stage_fresh;
  logic             read_sample_valid;
  logic [3:1]       stage_last;
  logic [3:1]       stage_bank;
  logic signed [10:0] rotated_re;
  logic signed [10:0] rotated_im;
  logic [31:0]      old_re;
  logic [31:0]      old_im;
  logic [31:0]      sum_re;
  logic [31:0]      sum_im;

  always_ff @(posedge proc_clk)
    if (clear) begin
      stage_valid <= '0;
      bins_done   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], code_valid};
      bins_done   <= stage_valid[3] && stage_last[3] && stage_address[3][5:3] == 3'd7;
    end

  always_ff @(posedge proc_clk) begin
    stage_address <= {stage_address[2:1], bin_address};
    stage_fresh   <= {stage_fresh[1], code_fresh};
    read_sample_valid <= code_sample_valid;
    stage_last    <= {stage_last[2:1], code_last};
    stage_bank    <= {stage_bank[2:1], code_bank};

    // an invalid sample still starts its bin afresh but adds nothing
    rotated_re <= read_sample_valid ? rotation_read[10:0] : 11'd0;
    rotated_im <= read_sample_valid ? rotation_read[21:11] : 11'd0;
    old_re     <= stage_bank[1] ? read_re_1 : read_re_0;
    old_im     <= stage_bank[1] ? read_im_1 : read_im_0;

    sum_re <= (stage_fresh[2] ? 32'd0 : old_re) + 32'(rotated_re);
    sum_im <= (stage_fresh[2] ? 32'd0 : old_im) + 32'(rotated_im);
  end

  always_ff @(posedge proc_clk)
    if (stage_valid[3]) begin
      if (stage_bank[3]) begin
        bins_re_1[stage_address[3]] <= sum_re;
        bins_im_1[stage_address[3]] <= sum_im;
      end else begin
        bins_re_0[stage_address[3]] <= sum_re;
        bins_im_0[stage_address[3]] <= sum_im;
      end
    end

  // read port, two cycles
  logic read_bank_delayed;
  logic read_imaginary;

  always_ff @(posedge proc_clk) begin
    read_bank_delayed <= read_bank;
    read_imaginary    <= read_address[0];
    case ({read_bank_delayed, read_imaginary})
      2'b00:   read_data <= read_re_0;
      2'b01:   read_data <= read_im_0;
      2'b10:   read_data <= read_re_1;
      default: read_data <= read_im_1;
    endcase
  end

endmodule
