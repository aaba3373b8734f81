module control_mask (
  input  logic        proc_clk,
  input  logic        proc_rst,

  // register writes in the cycle in which they are executed
  input  logic        load_write,
  input  logic [5:0]  load_word,
  input  logic [31:0] load_value,
  input  logic        commit,
  input  logic [15:0] commit_generation,

  // deciding cycle of an opening spectrum
  input  logic        open,

  output logic [15:0] active_generation,
  output logic        pending,
  output logic [15:0] pending_generation,
  output logic [15:0] finished_generation,

  // write bus to the correlators
  output logic        mask_write,
  output logic [1:0]  mask_write_slot,
  output logic [3:0]  mask_write_channel,
  output logic [1:0]  mask_write_word,
  output logic [31:0] mask_write_data,
  output logic [1:0]  mask_active_slot,

  // finished mask, word 4i + w, data in the next cycle
  input  logic [5:0]  read_word,
  output logic [31:0] read_data
);

  // slot roles
  logic [1:0] load_slot;
  logic [1:0] pending_slot;
  logic [1:0] active_slot;
  logic [1:0] finished_slot;

  // lowest slot that holds no role
  function automatic logic [1:0] free_slot(input logic [1:0] load, input logic [1:0] active,
                                           input logic [1:0] finished);
    free_slot = 2'd3;
    for (int s = 2; s >= 0; s--)
      if (2'(s) != load && 2'(s) != active && 2'(s) != finished) free_slot = 2'(s);
  endfunction

  // An opening in the cycle of a commit is taken first, so the commit waits for the next one.
  logic [1:0]  opened_active;
  logic [1:0]  opened_finished;
  logic        opened_pending;
  logic [15:0] opened_generation;

  always_comb begin
    opened_active     = active_slot;
    opened_finished   = finished_slot;
    opened_pending    = pending;
    opened_generation = active_generation;
    if (open) begin
      opened_finished = active_slot;
      if (pending) begin
        opened_active     = pending_slot;
        opened_pending    = 1'b0;
        opened_generation = pending_generation;
      end
    end
  end

  // Roles and generations are configuration and survive a proc reset, which only drops the pending commit.
  initial begin
    load_slot           = 2'd0;
    pending_slot        = 2'd3;
    active_slot         = 2'd1;
    finished_slot       = 2'd2;
    active_generation   = '0;
    pending_generation  = '0;
    finished_generation = '0;
  end

  always_ff @(posedge proc_clk) begin
    active_slot       <= opened_active;
    finished_slot     <= opened_finished;
    active_generation <= opened_generation;
    if (open) finished_generation <= active_generation;
    if (commit) begin
      pending_slot       <= load_slot;
      pending_generation <= commit_generation;
      load_slot          <= opened_pending ? pending_slot : free_slot(load_slot, opened_active, opened_finished);
    end
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) pending <= 1'b0;
    else          pending <= opened_pending || commit;

  assign mask_active_slot = active_slot;

  // A word on the bus is never cut by a proc reset, so every copy takes it or none does. Command
  // words arrive at least four cycles apart, so a word is in every copy before a commit that
  // follows it is executed.
  initial mask_write = 1'b0;

  always_ff @(posedge proc_clk) begin
    mask_write         <= load_write;
    mask_write_slot    <= load_slot;
    mask_write_channel <= load_word[5:2];
    mask_write_word    <= load_word[1:0];
    mask_write_data    <= load_value;
  end

  // own copy of the four slots
  logic [31:0] copy [256];

  initial for (int i = 0; i < 256; i++) copy[i] = '0;

  always_ff @(posedge proc_clk) begin
    if (mask_write) copy[{mask_write_slot, mask_write_channel, mask_write_word}] <= mask_write_data;
    read_data <= copy[{finished_slot, read_word}];
  end

endmodule
