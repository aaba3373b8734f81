module corr_mask #(
  parameter bit BAND = 1'b0
) (
  input  logic        proc_clk,

  input  logic        mask_write,
  input  logic [1:0]  mask_write_slot,
  input  logic [3:0]  mask_write_channel,
  input  logic [1:0]  mask_write_word,
  input  logic [31:0] mask_write_data,

  input  logic [1:0]  slot,
  input  logic [2:0]  channel,
  input  logic [6:0]  bin,
  output logic        excluded
);

  // words of this band only, registered off the broadcast bus
  logic        write_1;
  logic [6:0]  write_address_1;
  logic [31:0] write_data_1;

  always_ff @(posedge proc_clk) begin
    write_1         <= mask_write && mask_write_channel[3] == BAND;
    write_address_1 <= {mask_write_slot, mask_write_channel[2:0], mask_write_word};
    write_data_1    <= mask_write_data;
  end

  // four slots of eight channels by four words, cleared at configuration only
  // writes go to the load slot, which no spectrum reads, so a write never meets a read of its
  // word and the collision logic is left out
  (* ram_style = "block", no_rw_check *) logic [31:0] words [128];
  logic [31:0] read_word_1;

  initial for (int i = 0; i < 128; i++) words[i] = '0;

  always_ff @(posedge proc_clk) begin
    if (write_1) words[write_address_1] <= write_data_1;
    read_word_1 <= words[{slot, channel, bin[6:5]}];
  end

  // bit of the bin, one register behind the block RAM output to keep its clock-to-output delay
  // out of the select
  logic [4:0]  position_1, position_2;
  logic [31:0] word_2;

  always_ff @(posedge proc_clk) begin
    position_1 <= bin[4:0];
    position_2 <= position_1;
    word_2     <= read_word_1;
    excluded   <= word_2[position_2];
  end

endmodule
